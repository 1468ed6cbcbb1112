source [file join [file dirname [info script]] open.tcl]
# Detailed routing takes most of the run and scales with threads, global routing hardly does.
set_thread_count [expr {$::env(ROUTE_STEP) eq "global" ? 8 : 12}]
# A trial run keeps its databases and reports in a folder of its own.
if {[info exists ::env(MUD_RUN_DIR)]} {
    set build_dir [file normalize $::env(MUD_RUN_DIR)]
    set report_dir $build_dir/reports
}
file mkdir $report_dir
set step $::env(ROUTE_STEP)
# The route stage runs in three sessions: the global route, the trunk nets alone, and the full detailed route.
# The detailed router reads the design once in a session and keeps it: a second detailed_route in the trunk's
# session still saw every other net as special, stopped on their guides (DRT-0218, run 100), and found pin
# access for the trunk's pins only.
set inputs {global 4_cts.odb trunk 5_1_grt.odb detailed 5_2_trunk.odb}
if {![dict exists $inputs $step]} {
    error "route: ROUTE_STEP must be global, trunk or detailed, not $step"
}
read_db $build_dir/[dict get $inputs $step]
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file join $root flow rule_padding.tcl]
set diode_master sky130_fd_sc_hd__diode_2

proc report_timing_summary {summary} {
    global setup_corner hold_corner
    report_checks -path_delay max -scenes $setup_corner -format end -group_path_count 1 > $summary
    report_tns -max >> $summary
    report_checks -path_delay min -scenes $hold_corner -format end -group_path_count 1 >> $summary
    report_tns -min >> $summary
    report_clock_latency -scenes $setup_corner >> $summary
    set handle [open $summary a]
    foreach clock {clk ring_clk} {
        set arrivals [lsort -real [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]]
        puts $handle [format "%s: insertion %.3f to %.3f ns, skew %.3f ns" $clock [lindex $arrivals 0] \
            [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    close $handle
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
}

if {$step eq "global"} {
    # LAYER ADJUSTMENTS
    # The global router counts met1 as free wherever the rails leave it, but the flops and wide buffers have
    # met1 of their own. At 0.2 on met1 it carried 3.39 of 7.15 m of wire, and the detailed router's first pass
    # left 134,254 violations, 87,158 of them met1 shorts; its second pass left 102,504 (run 41). At 0.5 on met1
    # and 0.35 on met2 the first pass left 70,223 and the route was clean after 25 passes (run 44). Higher
    # values (met1 0.6, met2 0.45, met3 0.2, met4 0.15) left 10,353 overflow after 30 rounds (run 42).
    set_global_routing_layer_adjustment met1 0.5
    set_global_routing_layer_adjustment met2 0.35
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1

    # The router treats the trunk rule as soft: on each congested trunk net it drops the rule and starts its
    # overflow rounds again, which ran for over an hour without an end. The trunk nets are routed globally at
    # the default rule and get it back before detailed routing.
    set trunk_nets {}
    set clock_nets {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend trunk_nets [$net getName]
            $net setNonDefaultRule NULL
        }
        if {[$net getSigType] eq "CLOCK"} {
            lappend clock_nets $net
        }
    }

    # No repair in this stage. On routes without overflow rounds the incremental route after repair_design
    # sat in its search for nets near the overflow for over 30 minutes (run 45); on routes after the rounds the
    # clock trunks are detoured (run 43), and repair would answer a clk skew of 2.17 ns with hold buffers
    # that the final clock routes (below) don't need. The tree stage repairs on placement estimates, and the
    # ECO stage repairs on the extracted parasitics of the routed database.

    # GLOBAL ROUTE
    # The overflow rounds detour nets through the crowded tiles, critical ones too. On run 102 the south edge
    # under the K-best logic (x 1,200 to 1,500 um, y 100 to 300 um) held most of the overflow, and the route
    # stage's worst path ran through a net of 318 um between its pins that was routed with 0.684 pF of wire
    # (setup -2.665 ns). Given the 10% of nets with the worst slack first, the same tree database routed
    # to a slack of -2.81 ns on the global route's parasitics, against -3.89 ns without (record 020).
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report_dir/grt_congestion.rpt -verbose \
        -critical_nets_percentage 10
    write_db $build_dir/5_0_global_route.odb
    # Slack on the global route's own parasitics, detours included, before any net is routed again.
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3 > $report_dir/grt_routed_slack.txt
    report_tns -max -digits 3 >> $report_dir/grt_routed_slack.txt
    report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -format end >> $report_dir/grt_routed_slack.txt
    stage_done global_route

    # ANTENNAS
    # The SRAM inputs carry a gate area in the run-time LEF only, so the diodes cover their nets too.
    # Every net still over the ratio after detailed routing costs another full pass of the detailed router
    # (after a repair of 968 nets, the first pass left 34,392 violations, run 44), so the margin is wide here.
    # The repair routes the nets that it changes again, and without -allow_congestion it keeps routing them while
    # any overflow is left: 40 minutes into its first iteration after a global route that ended at 312 overflow
    # (run 102), it was still routing.
    repair_antennas $diode_master -iterations 5 -ratio_margin 30 -allow_congestion
    # The diodes are placed beside the gates they protect without regard to the rule padding (run 37:
    # a diode against a padded register failed check_placement), so they are legalized again.
    global_route -start_incremental -allow_congestion -congestion_iterations 3
    detailed_placement
    global_route -end_incremental -allow_congestion -congestion_iterations 3 \
        -congestion_report_file $report_dir/grt_congestion_antennas.rpt
    check_placement -verbose
    global_connect

    # CLOCK NETS
    # The overflow rounds rip up whatever crosses a full tile, the clock trunks too: clknet_0_clk_regs grew from
    # about 1 mm of guides to 6.5 mm (run 43). The clock nets alone are routed again, which replaces their guides
    # and leaves those of the other nets as they are; the detailed router fits them with the real geometry.
    foreach net $clock_nets {
        grt::add_net_to_route $net
    }
    global_route -allow_congestion
    puts "clock nets: [llength $clock_nets] routed again on their own"

    # NETS ACROSS AN SRAM OR INTO THE NOTCH
    source [file join $root flow routed_faults.tcl]
    # No guide may cross an SRAM or enter the notch: a net that the overflow rounds took there is routed again
    # on its own.
    set across [nets_across_macros $block]
    set still_across [route_nets_again $block $across $report_dir/grt_across_congestion.rpt]
    puts "nets across an SRAM or into the notch: [llength $across] routed again, [llength $still_across] still across: $still_across"
    if {[llength $still_across] > 0} {
        error "route: nets with guides across an SRAM or into the notch after global routing: $still_across"
    }

    set trunk_rule [$block findNonDefaultRule clock_trunk]
    foreach name $trunk_nets {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setNonDefaultRule $trunk_rule
        }
    }
    puts "clock_trunk: rule restored on [llength $trunk_nets] nets"
    write_db $build_dir/5_1_grt.odb

    # REPORTS
    # The router now holds the clock routes only, so the report estimates every net from placement, as the
    # tree stage does.
    estimate_parasitics -placement
    report_timing_summary $report_dir/grt_summary.txt
    report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $report_dir/grt_worst_paths.txt
    # The image is drawn without a display.
    set ::env(QT_QPA_PLATFORM) offscreen
    save_image -width 1200 $report_dir/grt.png
    stage_done grt
} elseif {$step eq "trunk"} {
    # TRUNK FIRST
    # Passes stop at 16: on run 81's database the trunk-only route was clean after eight passes (run 93).
    source [file join $root flow clock_trunk.tcl]
    lassign [clock_network $block {clk ring_clk}] clock_nets trunk_nets
    route_trunk_first $block $trunk_nets 16 $report_dir/trunk_drc.rpt
    write_db $build_dir/5_2_trunk.odb
    stage_done trunk_route
} else {

    # DETAILED ROUTE
    set route_args [list -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1]
    # The routing layers come from set_routing_layers above (the router's own layer options are withdrawn).
    detailed_route {*}$route_args
    stage_done detailed_route

    # TRUNK NETS LEFT BY THE TRUNK ROUTE
    source [file join $root flow clock_trunk.tcl]
    lassign [clock_network $block {clk ring_clk}] clock_nets trunk_nets
    lassign [fix_trunk_nets $block $trunk_nets $report_dir/route_drc.rpt] fixed left
    puts [format "trunk_full: %d trunk nets fixed after the full route (%s), %d still named by the router (%s)" \
        [llength $fixed] [join [lmap net $fixed {$net getName}] { }] [llength $left] [join $left { }]]

    # Antennas left after routing are repaired in the ECO stage, whose detailed route takes the diodes'
    # nets with its own changes: each round here would cost another full pass of the detailed router.
    set antenna_nets [check_antennas -report_file $report_dir/route_antennas.txt]
    global_connect

    # The database is written before extraction, which drops the router's patches.
    write_db $build_dir/5_route.odb

    # PARASITICS
    define_process_corner -ext_model_index 0 X
    foreach corner $corners {
        extract_parasitics -ext_model_file $rc_rules($corner)
        write_spef $build_dir/5_route_$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner $build_dir/5_route_$corner.spef
    }

    # REPORTS
    set summary $report_dir/route_summary.txt
    report_timing_summary $summary
    set handle [open $report_dir/route_drc.rpt r]
    set markers [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    set handle [open $summary a]
    puts $handle "router violations $markers, nets over the antenna ratio $antenna_nets (repaired in the ECO stage)"
    close $handle
    report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $report_dir/route_worst_paths.txt
    # The image is drawn without a display.
    set ::env(QT_QPA_PLATFORM) offscreen
    save_image -width 1200 $report_dir/route.png
    stage_done route
}
