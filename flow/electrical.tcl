source [file join [file dirname [info script]] open.tcl]
set_thread_count 8
# A trial run keeps its databases and reports in a folder of its own.
if {[info exists ::env(MUD_RUN_DIR)]} {
    set build_dir [file normalize $::env(MUD_RUN_DIR)]
    set report_dir $build_dir/reports
}
file mkdir $report_dir

# ELECTRICAL STAGE
# The last ECO on the routed database, in sessions of their own:
# - ELECTRICAL_ROUND=parasitics extracts the reroute stage's database.
# - Round 1 reads those parasitics and mends every signal net with a pin over the slew limit
#   or a capacitance limit at some corner. The repair of the earlier stages estimates the wire from the
#   placement and finds these nets fast enough: the nets left are long routed wires behind strong buffers
#   (buf_16 and clkbuf_16 driving 2.4 to 2.7 mm to two to twelve loads reached 1.0 to 1.8 ns at ss) and
#   weak gates on short wires just over the limit. A net with 300 um or more of routed wire gets a buf_8
#   at the point of its wire that lies about as far from the driver as from its farthest load, and the
#   driver moves onto a new net into that buffer; from 1,500 um on, a second buffer goes between the first
#   and that load. A detoured wire gets its buffers on the straight way from the driver to that load. The
#   driver of a shorter net takes the next larger drive strength of its own function. A gate still over the
#   antenna ratio gets a diode beside it, as in the reroute stage's second round. Setup is repaired by
#   sizing only and hold as in the reroute stage, on the same parasitics. The changed nets are routed
#   again. With no net over a limit, none over the antenna ratio and no setup or hold miss it writes its
#   input unchanged.
# - Round 2 mends what round 1's route left: a diode beside each gate over the antenna ratio, and the nets
#   of the router's report routed again on their own, round the SRAMs (run 113: round 1's route took a split
#   net straight across u_mf_buffer0 on met1). It writes 5_electrical.odb, or its input unchanged when
#   round 1 left no router violation and no net over the antenna ratio.
set round [expr {[info exists ::env(ELECTRICAL_ROUND)] ? $::env(ELECTRICAL_ROUND) : 1}]
if {$round ni {parasitics 1 2}} {
    error "electrical: ELECTRICAL_ROUND must be parasitics, 1 or 2, not $round"
}
read_db $build_dir/[expr {$round == 2 ? "5_electrical_1.odb" : "5_reroute.odb"}]
# Extraction drops the router's patches, so this session writes the parasitics only, never the database.
if {$round eq "parasitics"} {
    define_process_corner -ext_model_index 0 X
    foreach corner $corners {
        extract_parasitics -ext_model_file $rc_rules($corner)
        write_spef $build_dir/5_reroute_$corner.spef
    }
    stage_done electrical_parasitics
    exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc electrical_note {message} {
    puts "electrical: round $::round: [expr {[clock seconds] - $::stage_start}] s: $message"
}
source [file join $root flow routed_faults.tcl]
source [file join $root flow changed_nets.tcl]

if {$round == 2} {
    lassign [router_report_nets $report_dir/electrical_1_drc.rpt] violations report_nets
    set antenna_before [check_antennas -report_file $report_dir/electrical_2_antennas_before.txt]
    electrical_note "$violations router violations in electrical_1_drc.rpt on [llength $report_nets] nets\
        ($report_nets), $antenna_before nets over the antenna ratio"
    if {$violations + $antenna_before == 0} {
        file copy -force $report_dir/electrical_1_drc.rpt $report_dir/electrical_2_drc.rpt
        electrical_note "nothing to mend: the input is written unchanged"
        write_db $build_dir/5_electrical.odb
        stage_done electrical_2
        exit
    }
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    source [file join $root flow rule_padding.tcl]
    source [file join $root flow clock_trunk.tcl]
    lift_trunk_halos $block
    set snapshot [layout_snapshot $block]
    global_route -start_incremental -allow_congestion -congestion_iterations 3
    if {$antenna_before > 0} {
        set count [diodes_beside_violating_gates $block $report_dir/electrical_2_antennas_before.txt \
            sky130_fd_sc_hd__diode_2 electrical_2_antenna_diode]
        electrical_note "$count diodes beside the gates over the antenna ratio"
    }
    detailed_placement
    check_placement -verbose
    set touched [drop_changed_wires $block $snapshot]
    global_route -end_incremental -allow_congestion -congestion_iterations 3
    global_connect
    set across [nets_across_macros $block]
    set names [lsort -unique [concat $report_nets $across]]
    set still [route_nets_again $block $names $report_dir/electrical_2_congestion.rpt]
    electrical_note "$touched nets changed; [llength $names] nets routed again ($names), [llength $still] still with\
        guides across an SRAM: $still"
    if {[llength $still] > 0} {
        error "electrical: nets still across an SRAM after the partial global route: $still"
    }
    lay_trunk_halos $block
    set_thread_count 12
    detailed_route -output_drc $report_dir/electrical_2_drc.rpt -droute_end_iter 64 -verbose 1
    set_thread_count 8
    lassign [router_report_nets $report_dir/electrical_2_drc.rpt] left left_nets
    set antennas [check_antennas -report_file $report_dir/electrical_2_antennas.txt]
    electrical_note "$left router violations on [llength $left_nets] nets ($left_nets) and $antennas nets over the\
        antenna ratio after"
    global_connect
    write_db $build_dir/5_electrical.odb
    stage_done electrical_2
    exit
}
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file join $root flow rule_padding.tcl]
source [file join $root flow clock_trunk.tcl]
foreach corner $corners {
    read_spef -corner $corner $build_dir/5_reroute_$corner.spef
}
set slew_limit [sdc_slew_limit [file join $root sdc mud.sdc]]
set slow_nets [nets_over_slew_limit $slew_limit $corners $report_dir/electrical_1_slew]
set heavy_nets [nets_over_cap_limit $corners $report_dir/electrical_1_cap]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
electrical_note [format "setup slack %.3f ns, hold slack %.3f ns, %d nets over the slew limit of %s ns and %d over a\
    capacitance limit on the reroute stage's parasitics" $setup_slack $hold_slack [dict size $slow_nets] $slew_limit \
    [dict size $heavy_nets]]
set antenna_before [check_antennas -report_file $report_dir/electrical_1_antennas_before.txt]
electrical_note "$antenna_before nets over the antenna ratio before"
if {[dict size $slow_nets] + [dict size $heavy_nets] + $antenna_before == 0 && $setup_slack >= 0 && $hold_slack >= 0} {
    file copy -force $report_dir/reroute_2_drc.rpt $report_dir/electrical_1_drc.rpt
    electrical_note "nothing to mend: the input is written unchanged"
    write_db $build_dir/5_electrical_1.odb
    stage_done electrical_1
    exit
}

# The timer's names escape no brackets; the database's do, so the nets are taken by their database names.
set names {}
foreach sta_net [concat [dict values $slow_nets] [dict values $heavy_nets]] {
    lappend names [[sta::sta_to_db_net $sta_net] getName]
}
set names [lsort -unique $names]

lift_trunk_halos $block
set snapshot [layout_snapshot $block]
global_route -start_incremental -allow_congestion -congestion_iterations 3
if {$antenna_before > 0} {
    set count [diodes_beside_violating_gates $block $report_dir/electrical_1_antennas_before.txt \
        sky130_fd_sc_hd__diode_2 electrical_1_antenna_diode]
    electrical_note "$count diodes beside the gates over the antenna ratio"
}

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# The next larger drive strength of a cell's own function that the flow may use, or {}.
proc larger_master {master} {
    if {![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} [$master getName] -> function strength]} {
        return {}
    }
    foreach larger {2 3 4 6 8 12 16} {
        if {$larger <= $strength || "${function}_$larger" in $::dont_use} {
            continue
        }
        set candidate [[ord::get_db] findMaster ${function}_$larger]
        if {$candidate ne "NULL"} {
            return $candidate
        }
    }
    return {}
}
set split_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set splits 0
set sized 0
set left {}
set trunk_again {}
lassign [clock_network $block {clk ring_clk}] clock_nets trunk_nets
set trunk_names [lmap net $trunk_nets {$net getName}]
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "electrical: net $name is not in the database"
    }
    # A trunk net over the limit has lost its met3 and met4 wire to a later stage's route with every other
    # net (run 114: clk_trunk1_307_net, a clkbuf_16 to three inverters up to 1.8 mm away, with 515 um of met1
    # and 357 um of met2 after the patch stage gave it an antenna diode, 1.095 ns at ss). It keeps its cells
    # and is routed again on its own on the clock layers, after the other changed nets (below).
    if {[$net getSigType] eq "CLOCK" && $name in $trunk_names} {
        lappend trunk_again $name
        electrical_note "$name: trunk net, routed again on its own on [join $clock_layers { and }]"
        continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    # Clock nets keep the tree's cells and layers, and a net driven by a port or an SRAM has no cell to size.
    if {[$net getSigType] eq "CLOCK" || $driver eq {} || [[[$driver getInst] getMaster] isBlock]} {
        lappend left $name
        electrical_note "$name: left ([$net getSigType] net[expr {$driver eq {} ? ", driven by a port" : ""}])"
        continue
    }
    lassign [centre [[$driver getInst] getBBox]] dx dy
    set far {}
    set far_distance -1
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver} {
            set point [centre [[$iterm getInst] getBBox]]
        } else {
            continue
        }
        set distance [expr {abs([lindex $point 0] - $dx) + abs([lindex $point 1] - $dy)}]
        if {$distance > $far_distance} {
            set far $point
            set far_distance $distance
        }
    }
    foreach bterm [$net getBTerms] {
        set point [centre [$bterm getBBox]]
        set distance [expr {abs([lindex $point 0] - $dx) + abs([lindex $point 1] - $dy)}]
        if {$distance > $far_distance} {
            set far $point
            set far_distance $distance
        }
    }
    set wire [routed_wire_length $net]
    if {$wire >= 300 * $dbu && $far ne {}} {
        # A wire of 1,500 um or more gets a second buffer, at the point of the wire between the first buffer and
        # the farthest load: in run 113 the halves of 2.4 mm wires behind one buffer still read 0.77 and 0.86 ns.
        # A detoured wire, longer than twice the way to the farthest load and 300 um more, gets its buffers
        # on the straight way there instead, as many as that way needs: run 114 put the buffers of four such
        # nets (2.4 to 2.7 mm of wire round u_mf_buffer0 to loads 358 to 681 um away) at the middle of the
        # detour, about 700 um north of driver and loads, and the worst setup path ran up and back through two.
        set from [list $dx $dy]
        # A net whose pins lie on both sides of an SRAM goes round it and keeps the split on its wire.
        set detour [expr {$wire > 2 * $far_distance + 300 * $dbu && ![pins_span_macro $net]}]
        set span [expr {$detour ? $far_distance : $wire}]
        set pieces [expr {$span >= 1500 * $dbu ? 2 : 1}]
        for {set piece 0} {$piece < $pieces} {incr piece} {
            if {$detour} {
                lassign $from fx fy
                lassign $far tx ty
                set share [expr {1.0 / ($pieces - $piece + 1)}]
                set x [expr {round($fx + ($tx - $fx) * $share)}]
                set y [expr {round($fy + ($ty - $fy) * $share)}]
            } else {
                lassign [wire_midpoint $net $from $far] x y
            }
            set buffer [odb::dbInst_create $block $split_master electrical_split_$splits]
            set inner [odb::dbNet_create $block electrical_split_net_$splits]
            if {$buffer eq "NULL" || $inner eq "NULL"} {
                error "electrical: electrical_split_$splits or its net exists already"
            }
            # The net keeps its name, its loads and any port; its driver moves to a new net into the buffer.
            $driver disconnect
            $driver connect $inner
            [$buffer findITerm A] connect $inner
            [$buffer findITerm X] connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            electrical_note "$name: buffer electrical_split_$splits at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um on\
                [expr {$wire / $dbu}] um of [expr {$detour ? "detoured " : ""}]wire from [[$driver getInst] getName],\
                farthest load [expr {$far_distance / $dbu}] um from the net's first driver"
            set driver [$buffer findITerm X]
            set from [list $x $y]
            incr splits
        }
        continue
    }
    set inst [$driver getInst]
    set larger [larger_master [$inst getMaster]]
    if {$larger eq {}} {
        lappend left $name
        electrical_note "$name: left ([[$inst getMaster] getName] has no larger drive strength)"
        continue
    }
    electrical_note "$name: [$inst getName] from [[$inst getMaster] getName] to [$larger getName]\
        ([expr {$wire / $dbu}] um of wire)"
    $inst swapMaster $larger
    incr sized
}
electrical_note "[llength $names] nets: $splits split, $sized drivers sized up, [llength $trunk_again] trunk nets to\
    route again, [llength $left] left: $left"

# SETUP AND HOLD
# Sizing only for setup, as in the reroute stage: a new buffer's net would have no parasitics here.
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
repair_timing -setup -setup_margin 0.06 -skip_buffering -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 0.02
electrical_note [format "setup slack %.3f ns, hold slack %.3f ns after the repair, changed nets without parasitics" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

detailed_placement
check_placement -verbose
set touched [drop_changed_wires $block $snapshot]
global_route -end_incremental -allow_congestion -congestion_iterations 3
global_connect
electrical_note "$touched nets changed"
set across [nets_across_macros $block]
set still [route_nets_again $block $across $report_dir/electrical_1_congestion.rpt]
electrical_note "[llength $across] nets with guides across an SRAM routed again, [llength $still] still across: $still"
if {[llength $still] > 0} {
    error "electrical: nets still across an SRAM after the partial global route: $still"
}
# The trunk nets over the limit get guides on the clock layers only; the detailed route below then takes
# them down to their pins by via stacks. Run 116: clk_trunk1_307_net with 1,875 of its 2,084 um on met3 and
# met4 and 0 router violations, but still 0.81 ns at ss at its far load (from 1.095 ns): its clkbuf_16
# drives about 0.48 pF, which the layers do not change.
if {[llength $trunk_again] > 0} {
    foreach name $trunk_again {
        [$block findNet $name] clearGuides
    }
    set_routing_layers -signal [join $clock_layers -] -clock [join $clock_layers -]
    route_nets_again $block $trunk_again $report_dir/electrical_1_trunk_congestion.rpt
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach name $trunk_again {
        set layers [dict create]
        foreach guide [[$block findNet $name] getGuides] {
            dict incr layers [[$guide getLayer] getName]
        }
        electrical_note "$name: guides by layer: $layers"
    }
}
stage_done electrical_1_global

lay_trunk_halos $block
set_thread_count 12
detailed_route -output_drc $report_dir/electrical_1_drc.rpt -droute_end_iter 64 -verbose 1
set_thread_count 8
lassign [router_report_nets $report_dir/electrical_1_drc.rpt] violations violation_nets
set antennas [check_antennas -report_file $report_dir/electrical_1_antennas.txt]
electrical_note "$violations router violations on [llength $violation_nets] nets ($violation_nets) and $antennas nets\
    over the antenna ratio after"
global_connect
write_db $build_dir/5_electrical_1.odb
stage_done electrical_1
