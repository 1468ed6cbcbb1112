source [file join [file dirname [info script]] open.tcl]
set_thread_count 8
# A trial run keeps its databases and reports in a folder of its own.
if {[info exists ::env(MUD_RUN_DIR)]} {
    set build_dir [file normalize $::env(MUD_RUN_DIR)]
    set report_dir $build_dir/reports
}
file mkdir $report_dir

# PATCH STAGE
# The last routing faults of the ECO stage are mended here, in a session of its own. In the ECO stage's
# session the global router knows only the nets that its partial routes took up: a second partial route there
# routes every net ever added again, and the antenna repair after it crashed (run 53). In a new session the
# router loads every net's guides from the database.
# The stage runs in two rounds, each a session of its own: the first repairs from the ECO stage's database,
# the second from the first's, and writes the stage's database. Between them a third session extracts the
# first round's parasitics for the second's timing repair (PATCH_ROUND=parasitics).
set round [expr {[info exists ::env(PATCH_ROUND)] ? $::env(PATCH_ROUND) : 1}]
if {$round ni {1 parasitics 2}} {
    error "patch: PATCH_ROUND must be 1, parasitics or 2, not $round"
}
set input_db [expr {$round == 1 ? "5_eco.odb" : "5_patch_1.odb"}]
set output_db [expr {$round == 1 ? "5_patch_1.odb" : "5_patch.odb"}]
set router_report [expr {$round == 1 ? "eco_drc.rpt" : "patch_1_drc.rpt"}]
read_db $build_dir/$input_db
# Extraction drops the router's patches, so this session writes the parasitics only, never the database.
if {$round eq "parasitics"} {
    define_process_corner -ext_model_index 0 X
    foreach corner $corners {
        extract_parasitics -ext_model_file $rc_rules($corner)
        write_spef $build_dir/5_patch_1_$corner.spef
    }
    stage_done patch_parasitics
    exit
}
source [file join $root flow routed_stage.tcl]
routed_stage_settings
source [file join $root flow clock_trunk.tcl]
lift_trunk_halos $block
set diode_master sky130_fd_sc_hd__diode_2
proc patch_note {message} {
    puts "patch: round $::round: [expr {[clock seconds] - $::stage_start}] s: $message"
}

# NETS ACROSS AN SRAM
# An SRAM obstructs met1 to met4. The overflow rounds of the ECO stage's incremental routes may still leave a
# net's guides across one, and the detailed router then runs the wire straight over the macro (run 54: four
# met2 shorts of two nets with two SRAMs). Such nets are taken from the router's report and from the guides
# (flow/routed_faults.tcl). Guides to an SRAM's own pins reach into it (124 nets of run 54's database, with
# the address and clock nets), so only those into an SRAM that the net has no pin on count.
source [file join $root flow routed_faults.tcl]
lassign [router_report_faults $report_dir/$router_report $block] violations report_nets macro_short_nets
set across_names [lsort -unique [concat $macro_short_nets [nets_across_macros $block]]]
patch_note "$violations router violations in $router_report, [llength $macro_short_nets]\
    nets shorted with an SRAM, [llength $across_names] nets across an SRAM in all: $across_names"

# ANTENNAS
# The ECO stage repairs antennas before its detailed route only, and the detailed route leaves some nets over
# the ratio (43 in run 54). Here the repair reads the routed wires; its diodes are legalized against the rule
# padding and their nets routed with those across an SRAM.
set antenna_before [check_antennas -report_file $report_dir/patch_${round}_antennas_before.txt]
patch_note "$antenna_before nets over the antenna ratio before"
source [file join $root flow changed_nets.tcl]
set snapshot [layout_snapshot $block]
global_route -start_incremental -allow_congestion -congestion_iterations 3

# TIMING REPAIR
# The ECO stage repairs on the route stage's parasitics, which have none for the nets that its own repair
# makes: it put a clkbuf_1 (wire14720) on a 614 um net, the worst of 97 slew pins at ss in run 60. The second
# round repairs again on the extracted parasitics of the first round's result. New nets have no parasitics
# here either: with every buffer allowed, the repair put two more clkbuf_1 on that net, and setup after
# routing and extraction fell from -0.62 to -0.88 ns (run 62). Without the 1x and 2x buffers it reached
# +0.03 ns, and the slew pins at ss fell from 97 to 44 (run 63, the flow's own report).
if {$round == 2} {
    foreach corner $corners {
        read_spef -corner $corner $build_dir/5_patch_1_$corner.spef
    }
    patch_note [format "setup slack %.3f ns, hold slack %.3f ns before the repair" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    # New buffers have no parasitics here, so the repair would size them as if they drove nothing.
    set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
    repair_design
    # On extracted parasitics, repair_design finds the nets over the slew limit, but it places its buffers by
    # its own wire estimate, which saw no need on most of them: 44 pins stayed over 0.75 ns at ss at the same
    # slews before and after it (run 63; worst 1.03 ns on a 13-diode test-mode net driven by a buf_16). With
    # a 30% margin for every net it resized 4,150 cells and changed 18,348 nets (run 64, stopped). Here only
    # the nets still over the SDC's limit at some corner are repaired again, each with that margin. A clock
    # net keeps the tree's cells and layers: the net repair puts signal buffers into it, and two buf_6 on
    # the trunk net clk_trunk1_307_net delayed the subtree behind it by about 1.2 ns (run 112).
    set slew_limit [sdc_slew_limit [file join $root sdc mud.sdc]]
    set slow_nets [nets_over_slew_limit $slew_limit $corners $report_dir/patch_2_slew macro_pins]
    set clock_slow {}
    foreach name [lsort [dict keys $slow_nets]] {
        set sta_net [dict get $slow_nets $name]
        if {[[sta::sta_to_db_net $sta_net] getSigType] eq "CLOCK"} {
            lappend clock_slow $name
            continue
        }
        rsz::repair_net_cmd $sta_net 0 30 0
    }
    patch_note "[dict size $slow_nets] nets over the slew limit of $slew_limit ns, [llength $clock_slow] of them clock\
        nets left to the clock tree stage ($clock_slow), the rest repaired again with a 30% margin\
        ($macro_pins SRAM pin reports under it left): [lsort [dict keys $slow_nets]]"
    repair_timing -setup -setup_margin 0.02 -skip_buffering
    repair_timing -hold -hold_margin 0.02
    patch_note [format "setup slack %.3f ns, hold slack %.3f ns after the repair, new nets without parasitics" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# PORT BUFFERS
# Every digital port meets a buffer first. The flow inserted none, and 66 ports met logic straight away in
# run 55 (the reset inputs at their synchronizers, the soft output bus at its registers, ring_out_frame);
# the hold buffers at the other inputs serve. Those ports had 4.4 ns or more of setup slack and 0.24 ns or
# more of hold slack in run 54, so a buffer at the pin costs no repair. The first round puts one in, beside
# the pin; the clock ports have their root buffers from the clock tree stage.
proc buffer_like {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf_|clkbuf_|dlygate|dlymetal|clkdlybuf|diode_)} [[$inst getMaster] getName]]
}
set port_buffers 0
if {$round == 1} {
    set port_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set logic 0
        foreach iterm [$net getITerms] {
            incr logic [expr {![buffer_like [$iterm getInst]]}]
        }
        if {$logic == 0} {
            continue
        }
        if {[$bterm getIoType] ni {INPUT OUTPUT}} {
            error "patch: port [$bterm getName] is [$bterm getIoType]"
        }
        # The port keeps its net and that net's name; the cells on it move to a new net behind the buffer.
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set buffer [odb::dbInst_create $block $port_master port_buffer_$port_buffers]
        set inner [odb::dbNet_create $block port_buffer_net_$port_buffers]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
        }
        set box [$bterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        incr port_buffers
    }
    patch_note "$port_buffers port buffers"
}

# CLOCK LEAF SPLITS
# Registers far from their leaf buffer on a leaf net with a slow routed wire get a leaf buffer of their own
# (flow/clock_split.tcl). The thresholds come from run 63: the five leaf nets whose pins missed the clock-pin
# slew limit had routed wire RC products of 55 to 161 ps on the ECO stage's database, and the farthest pin of
# a leaf net that met it lay 150 um or less from its buffer on most nets. The limit of 40 ps leaves a margin
# under the lowest of the five; pins within 100 um of each other share a buffer.
set clock_splits 0
if {$round == 1} {
    source [file join $root flow clock_split.tcl]
    set clock_splits [split_far_clock_groups $block [far_clock_groups $block 40 150 100] sky130_fd_sc_hd__clkbuf_8]
    patch_note "$clock_splits clock leaf buffers for far registers"
}

if {$antenna_before > 0 && $round == 1} {
    repair_antennas $diode_master -iterations 1 -ratio_margin 30 -allow_congestion
} elseif {$antenna_before > 0} {
    # The router's repair passes over a net that has diodes already (GRT-0243: three of the four nets left
    # after the first round on run 54's database had them). The second round puts a diode beside each gate
    # that is still over the ratio; legalization places it next to the gate's cell.
    set count [diodes_beside_violating_gates $block $report_dir/patch_${round}_antennas_before.txt \
        $diode_master patch_diode]
    patch_note "$count diodes beside the gates still over the ratio"
}
detailed_placement
check_placement -verbose
# Nets that gained a buffer or a diode, or whose cells moved, lose their wires, so that the detailed router
# takes them up again, as in the ECO stage.
set touched [drop_changed_wires $block $snapshot]
patch_note "$touched nets changed"
global_route -end_incremental -allow_congestion -congestion_iterations 3
global_connect
patch_note "antenna repair done"

# The nets across an SRAM lose their wires and guides and are routed again on their own, with overflow
# rounds enough to take them round the macros. This is the session's only partial route.
set still_across [route_nets_again $block $across_names $report_dir/patch_congestion.rpt]
set routed [llength $across_names]
patch_note "$routed nets routed again, [llength $still_across] still with guides across an SRAM: $still_across"
stage_done repair

lay_trunk_halos $block

# DETAILED ROUTE
# With nothing changed and no router violation left, the round writes its input unchanged, and its router
# report is the previous one.
if {$touched + $routed + $violations > 0} {
    # At most 24 passes, as in the ECO stage: the second round after run 76 ran 61 passes, the last 40 of
    # them (30 minutes) at five violations. The reroute stage takes up what is left.
    set_thread_count 12
    detailed_route -output_drc $report_dir/patch_${round}_drc.rpt -droute_end_iter 24 -verbose 1
} else {
    file copy -force $report_dir/$router_report $report_dir/patch_${round}_drc.rpt
}
set antenna_after [check_antennas -report_file $report_dir/patch_${round}_antennas.txt]
patch_note "$antenna_after nets over the antenna ratio after"
global_connect
write_db $build_dir/$output_db
stage_done patch_$round
