source [file join [file dirname [info script]] open.tcl]
set_thread_count 8
# A trial run keeps its databases and reports in a folder of its own.
if {[info exists ::env(MUD_RUN_DIR)]} {
    set build_dir [file normalize $::env(MUD_RUN_DIR)]
    set report_dir $build_dir/reports
}
file mkdir $report_dir

# REROUTE STAGE
# The stage mends what the patch stage leaves on the routed database, in sessions of their own:
# - REROUTE_ROUND=parasitics extracts the patch stage's database for round 1, and REROUTE_ROUND=parasitics_2
#   extracts round 1's database for round 2.
# - Round 1 removes what the patch stage's clock leaf splits left on the old leaf nets (flow/clock_orphans.tcl),
#   repairs the nets over the slew or capacitance limit and repairs setup by sizing only, on those
#   parasitics; then, as round 2 does, it repairs antennas and routes again the nets with router faults or
#   across an SRAM.
# - Round 2 repairs, on round 1's parasitics, the nets still over the slew or capacitance limit and setup
#   and hold as round 1 does, then the antennas and router faults that round 1's route left, and writes the
#   stage's database. A net that round 1 routes again round an SRAM has a longer wire than round 1's repair
#   saw, so only round 2 sees its slew. With no net over a limit, no setup or hold miss, no router violation
#   and no net over the antenna ratio, round 2 writes its input unchanged.
# The antenna repair must come before any partial global route in a session: it crashes after one (run 53).
set round [expr {[info exists ::env(REROUTE_ROUND)] ? $::env(REROUTE_ROUND) : 1}]
if {$round ni {parasitics 1 parasitics_2 2}} {
    error "reroute: REROUTE_ROUND must be parasitics, 1, parasitics_2 or 2, not $round"
}
set input_db [expr {$round in {parasitics 1} ? "5_patch.odb" : "5_reroute_1.odb"}]
set spef_prefix [expr {$round in {parasitics 1} ? "5_patch" : "5_reroute_1"}]
set output_db [expr {$round == 1 ? "5_reroute_1.odb" : "5_reroute.odb"}]
set router_report [expr {$round in {parasitics 1} ? "patch_2_drc.rpt" : "reroute_1_drc.rpt"}]
read_db $build_dir/$input_db
# Extraction drops the router's patches, so this session writes the parasitics only, never the database.
if {$round in {parasitics parasitics_2}} {
    define_process_corner -ext_model_index 0 X
    foreach corner $corners {
        extract_parasitics -ext_model_file $rc_rules($corner)
        write_spef $build_dir/${spef_prefix}_$corner.spef
    }
    stage_done reroute_$round
    exit
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc reroute_note {message} {
    puts "reroute: round $::round: [expr {[clock seconds] - $::stage_start}] s: $message"
}
source [file join $root flow routed_faults.tcl]
source [file join $root flow changed_nets.tcl]
set diode_master sky130_fd_sc_hd__diode_2

lassign [router_report_nets $report_dir/$router_report] violations report_nets
reroute_note "$violations router violations in $router_report on [llength $report_nets] nets: $report_nets"
set antenna_before [check_antennas -report_file $report_dir/reroute_${round}_antennas_before.txt]
reroute_note "$antenna_before nets over the antenna ratio before"

set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file join $root flow rule_padding.tcl]
source [file join $root flow clock_trunk.tcl]
foreach corner $corners {
    read_spef -corner $corner $build_dir/${spef_prefix}_$corner.spef
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_limit [sdc_slew_limit [file join $root sdc mud.sdc]]
set slow_nets [nets_over_slew_limit $slew_limit $corners $report_dir/reroute_${round}_slew]
set heavy_nets [nets_over_cap_limit $corners $report_dir/reroute_${round}_cap]
reroute_note [format "setup slack %.3f ns, hold slack %.3f ns, %d nets over the slew limit of %s ns and %d over a\
    capacitance limit on the parasitics of %s" $setup_slack $hold_slack [dict size $slow_nets] $slew_limit \
    [dict size $heavy_nets] $input_db]

if {$round == 2 && $violations + $antenna_before + [dict size $slow_nets] + [dict size $heavy_nets] == 0
        && $setup_slack >= 0 && $hold_slack >= 0} {
    file copy -force $report_dir/$router_report $report_dir/reroute_2_drc.rpt
    reroute_note "nothing to mend: the input is written unchanged"
    write_db $build_dir/$output_db
    stage_done reroute_2
    exit
}

lift_trunk_halos $block
set snapshot [layout_snapshot $block]
global_route -start_incremental -allow_congestion -congestion_iterations 3

# ANTENNAS
# The router's repair reads the routed wires and comes first: after round 1's changes below, its own
# incremental route stopped on net9484 with a heap underflow in the maze router (GRT-0183), where run 69 had
# repaired the same database first. It passes over nets that have diodes already (GRT-0243).
# In round 2 the router's repair stopped with a segmentation fault inside its diode placement (run 76, four
# antenna nets of round 1's new wires), so round 2 puts a diode beside each gate still over the ratio, as the
# patch stage's second round does.
if {$antenna_before > 0 && $round == 1} {
    repair_antennas $diode_master -iterations 1 -ratio_margin 30 -allow_congestion
} elseif {$antenna_before > 0} {
    set count [diodes_beside_violating_gates $block $report_dir/reroute_${round}_antennas_before.txt \
        $diode_master reroute_${round}_antenna_diode]
    reroute_note "$count diodes beside the gates over the antenna ratio"
}

if {$round == 1} {
    # CLOCK LEAVES
    # A diode more than 30 um from every clock pin of its leaf net follows the nearest clock pin within that
    # distance; leaf buffers left with no clock pin go, with their diodes and load cells.
    source [file join $root flow clock_orphans.tcl]
    lassign [move_orphan_clock_diodes $block 30] moved removed
    set empty [remove_empty_clock_buffers $block]
    reroute_note "clock leaves: $moved diodes moved to the leaf net beside them, $removed removed,\
        [llength $empty] leaf buffers with no clock pin removed: $empty"
}

# SLEW AND CAPACITANCE
# The patch stage's repair of the nets over the slew limit left scan_out[6] at 0.759 ns at ss (run 70):
# a buf_16 drives 1,300 um of met1 along the die's south edge to the port, which the repair's wire
# estimate finds fast enough. scan_out[5] and scan_out[7] run the same way, and their slews move with the
# route round them: after run 71's route scan_out[5] read 0.843 ns in sign-off, and after run 74's, which
# split the nets within 10% of the limit, scan_out[7] and net9664 (1,060 um round u_sm_buffer1) 0.78 ns
# in the flow's report. So a net with a single load gets a buffer when its routed wire is 1,000 um or
# longer (48 nets on the patch stage's database), or when it is within 10% of the limit at some corner
# with its load 400 um or more from its driver. The buffer goes to the point of the routed wire that lies
# about as far from the driver as from the load, which is outside the SRAMs: the straight midpoint put
# buffers of run 74 inside an SRAM's outline, and one such net was routed across the SRAM. The other nets
# over the slew limit or a capacitance limit are repaired again with a 30% margin on slew and 20% on
# capacitance.
set slew_watch [expr {0.9 * $slew_limit}]
set_max_transition $slew_watch [current_design]
set near_nets [nets_over_slew_limit $slew_watch $corners $report_dir/reroute_${round}_slew_near]
set_max_transition $slew_limit [current_design]
set long_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND CLOCK}
            && [llength [$net getITerms]] + [llength [$net getBTerms]] == 2
            && [routed_wire_length $net] >= 1000 * $dbu} {
        lappend long_nets [$net getName]
    }
}
reroute_note "[dict size $slow_nets] nets over $slew_limit ns, [dict size $near_nets] over $slew_watch ns,\
    [dict size $heavy_nets] over a capacitance limit,\
    [llength $long_nets] nets with a single load and 1,000 um or more of routed wire"
# The timer's names escape no brackets; the database's do, so the nets are taken by their database names.
set over_nets {}
foreach sta_net [concat [dict values $slow_nets] [dict values $heavy_nets]] {
    dict set over_nets [[sta::sta_to_db_net $sta_net] getName] $sta_net
}
set candidates $long_nets
foreach sta_net [dict values $near_nets] {
    lappend candidates [[sta::sta_to_db_net $sta_net] getName]
}
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set splits 0
foreach name [lsort -unique $candidates] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "reroute: net $name is not in the database"
    }
    set over [dict exists $over_nets $name]
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            set box [[$iterm getInst] getBBox]
            lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    # A clock net keeps the tree's own cells and layers: run 107's round put a buf_8 on clk_root_buffer_3_net,
    # whose single load lies 2,081 um away, which would have taken part of the trunk off met3 and met4.
    set split 0
    if {$driver ne {} && [llength $loads] == 1 && [$net getSigType] ne "CLOCK"} {
        set box [[$driver getInst] getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [lindex $loads 0] lx ly
        set split [expr {$name in $long_nets || abs($lx - $dx) + abs($ly - $dy) >= 400 * $dbu}]
    }
    if {!$split} {
        if {$over && [$net getSigType] eq "CLOCK"} {
            reroute_note "$name: a clock net over the limit, left to the clock tree stage"
        } elseif {$over} {
            rsz::repair_net_cmd [dict get $over_nets $name] 0 30 20
            reroute_note "$name: repaired again with margins of 30% on slew and 20% on capacitance"
        }
        continue
    }
    lassign [wire_midpoint $net [list $dx $dy] [list $lx $ly]] x y
    # The net keeps its name, its load and any port; the driver moves to a new net into the buffer.
    set buffer [odb::dbInst_create $block $split_master slew_split_${round}_$splits]
    set inner [odb::dbNet_create $block slew_split_net_${round}_$splits]
    if {$buffer eq "NULL" || $inner eq "NULL"} {
        error "reroute: slew_split_${round}_$splits or its net exists already"
    }
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    reroute_note "$name: buffer slew_split_${round}_$splits at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um on the wire\
        from [[$driver getInst] getName], whose load lies [expr {(abs($lx - $dx) + abs($ly - $dy)) / $dbu}] um away"
    incr splits
}

# SETUP
# Setup by sizing only: a new buffer's net would have no parasitics here. The patch stage's second round
# read +0.033 ns before its route, and sign-off found -0.098 ns after the route of its changes (run 70).
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
repair_timing -setup -setup_margin 0.06 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.02
reroute_note [format "setup slack %.3f ns, hold slack %.3f ns after the repair, changed nets without parasitics" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# DIODES FOR THE NETS ROUTED AGAIN
# A net that the router's report names is routed again below, round the SRAMs, on a longer wire that no
# repair in this round sees (run 69: two such nets ended over the ratio): each gate on it gets a diode now,
# unless the net has diodes already.
set diode [[ord::get_db] findMaster $diode_master]
set guard_diodes 0
foreach name $report_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "reroute: net $name of $router_report is not in the database"
    }
    set gates {}
    set has_diode 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} {
            set has_diode 1
        } elseif {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]} {
            lappend gates $inst
        }
    }
    # A net whose pins lie on both sides of an SRAM gets no diode here. The diode would hand it to the
    # incremental global route below, whose maze search stays near the pins and cannot go round the SRAM:
    # run 107 stopped there with a heap underflow on net19092 (GRT-0183), from a buf_8 north of u_mf_buffer0
    # to a buf_6 south of it. The net is routed again on its own below, and the antenna check that follows
    # the detailed route, with round 2's diodes, covers its new wire.
    if {$has_diode || [pins_span_macro $net]} {
        continue
    }
    foreach gate $gates {
        set inst [odb::dbInst_create $block $diode reroute_${round}_diode_$guard_diodes]
        [$inst findITerm DIODE] connect $net
        $inst setLocation {*}[$gate getLocation]
        $inst setPlacementStatus PLACED
        incr guard_diodes
    }
}
reroute_note "$guard_diodes diodes beside the gates of the nets that are routed again"
detailed_placement
check_placement -verbose
set touched [drop_changed_wires $block $snapshot]
global_route -end_incremental -allow_congestion -congestion_iterations 3
global_connect
reroute_note "$touched nets changed"

# NETS ROUTED AGAIN
# The nets of the router's report, and every net whose guides now cross an SRAM: the incremental global route
# can take a changed net straight across one (run 69: net9484, after its antenna repair, over u_sm_buffer1).
set across [nets_across_macros $block]
set names [lsort -unique [concat $report_nets $across]]
reroute_note "[llength $across] nets with guides across an SRAM: $across"
set still [route_nets_again $block $names $report_dir/reroute_${round}_congestion.rpt]
reroute_note "[llength $names] nets routed again, [llength $still] still with guides across an SRAM: $still"
if {[llength $still] > 0} {
    error "reroute: nets still across an SRAM after the partial global route: $still"
}
stage_done reroute_${round}_global

lay_trunk_halos $block
set_thread_count 12
detailed_route -output_drc $report_dir/reroute_${round}_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count 8
lassign [router_report_nets $report_dir/reroute_${round}_drc.rpt] left left_nets
set antennas [check_antennas -report_file $report_dir/reroute_${round}_antennas.txt]
reroute_note "$left router violations on [llength $left_nets] nets ($left_nets) and $antennas nets over the\
    antenna ratio after"
global_connect
write_db $build_dir/$output_db
stage_done reroute_$round
