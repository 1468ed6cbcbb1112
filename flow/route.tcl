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

read_db $build_dir/[expr {$step eq "global" ? "4_cts.odb" : "5_1_grt.odb"}]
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
    # GLOBAL ROUTE
    # The reserved met4 tracks and the straps are obstructions, so their capacity is already gone, and
    # met3 is the only free horizontal layer above met1. Higher adjustments (met1 0.5, the rest 0.2 to 0.3)
    # left three times the overflow, mostly over the SRAMs, and the router did not clear it in 20 rounds.
    set_global_routing_layer_adjustment met1 0.2
    set_global_routing_layer_adjustment met2 0.2
    set_global_routing_layer_adjustment met3 0.1
    set_global_routing_layer_adjustment met4 0.1

    # The router treats the trunk rule as soft: on each congested trunk net it drops the rule and starts its
    # overflow rounds again, which ran for over an hour without an end. The trunk nets are routed globally at
    # the default rule and get it back before detailed routing. Without it, 30 rounds left an overflow of 1,020
    # on 3.6 million edges (661 of it at gcells of no capacity along the SRAMs and the notch), which the
    # detailed router resolves with the real geometry.
    set trunk_nets {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend trunk_nets [$net getName]
            $net setNonDefaultRule NULL
        }
    }
    global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report_dir/grt_congestion.rpt -verbose
    write_db $build_dir/5_0_global_route.odb
    stage_done global_route

    # REPAIR ON GLOBAL ROUTES
    # The incremental routes get three congestion rounds. On a route left with overflow, the first incremental
    # route after repair_design still had not ended after 55 minutes, so this stage needs a route without overflow.
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min
    repair_design
    global_route -start_incremental -allow_congestion -congestion_iterations 3
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt
    estimate_parasitics -global_routing
    # Without a bound, repair on global routes made no progress in 25 minutes at 2,145 failing endpoints;
    # the ECO stage repairs what is left on the extracted parasitics.
    repair_timing -setup -setup_margin 0.0 -max_iterations 1500
    repair_timing -hold -hold_margin 0.03
    global_route -start_incremental -allow_congestion -congestion_iterations 3
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt
    stage_done repair

    # ANTENNAS
    # The SRAM inputs carry a gate area in the run-time LEF only, so the diodes cover their nets too.
    repair_antennas $diode_master -iterations 3 -ratio_margin 10
    # The diodes are placed beside the gates they protect without regard to the rule padding (run 37:
    # a diode against a padded register failed check_placement), so they are legalized again.
    global_route -start_incremental -allow_congestion -congestion_iterations 3
    detailed_placement
    global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_antennas.rpt
    check_placement -verbose
    global_connect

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
    estimate_parasitics -global_routing
    report_timing_summary $report_dir/grt_summary.txt
    report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $report_dir/grt_worst_paths.txt
    # The image is drawn without a display.
    set ::env(QT_QPA_PLATFORM) offscreen
    save_image -width 1200 $report_dir/grt.png
    stage_done grt
} else {
    # DETAILED ROUTE
    set route_args [list -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1]
    # The routing layers come from set_routing_layers above (the router's own layer options are withdrawn).
    detailed_route {*}$route_args
    stage_done detailed_route

    # Each round of antenna repair reroutes only the nets that gained a diode.
    set round 0
    while {[check_antennas] > 0 && $round < 3} {
        repair_antennas $diode_master -iterations 1 -ratio_margin 10
        detailed_route {*}$route_args
        incr round
    }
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
    puts $handle "router violations $markers, antenna repair rounds $round, nets still over the antenna ratio $antenna_nets"
    close $handle
    report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 > $report_dir/route_worst_paths.txt
    # The image is drawn without a display.
    set ::env(QT_QPA_PLATFORM) offscreen
    save_image -width 1200 $report_dir/route.png
    stage_done route
}
