source [file join [file dirname [info script]] open.tcl]
set_thread_count 6
# A trial run keeps its databases and reports in a folder of its own.
if {[info exists ::env(MUD_RUN_DIR)]} {
    set build_dir [file normalize $::env(MUD_RUN_DIR)]
    set report_dir $build_dir/reports
}
file mkdir $report_dir

read_db $build_dir/3_place.odb
set_dont_use $dont_use
read_flow_sdc
set_flow_rc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file join $root flow rule_padding.tcl]

# CLOCK TREES
# flow/clock_tree.tcl builds both trees: leaf drivers (clock gate copies, clkbuf_4 and one clkbuf_2 at
# each SRAM clock pin), branch buffers, region taps and trunk, with the same number of stages from the
# port to every clock pin.
source [file join $root flow clock_tree.tcl]
foreach port {clk ring_clk} {
    build_clock_tree $port
}
stage_done clock_tree

source [file join $root flow clock_rules.tcl]

# create_ndr reads each layer:value pair of clock_rules.tcl as a layer range and leaves the default width and
# spacing, so the trunk rule gets its met3 and met4 values here.
foreach name $clock_layers {
    set layer [$tech findLayer $name]
    set layer_rule [$trunk_rule getLayerRule $layer]
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [expr {2 * [$layer getSpacing]}]
    puts [format "clock_trunk: %s width %.2f spacing %.2f" $name [expr {double([$layer_rule getWidth]) / $dbu}] \
        [expr {double([$layer_rule getSpacing]) / $dbu}]]
}
detailed_placement

# BALANCE
# Subtrees that arrive early get smaller buffers, on the legalized tree with propagated clocks.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement
foreach line [clock_tree_report] {
    puts $line
}
foreach port {clk ring_clk} {
    clock_balance $port $clock_balance_skew $clock_balance_rounds
}
estimate_parasitics -placement
foreach line [clock_tree_report] {
    puts $line
}
stage_done balance
write_db $build_dir/4_1_tree.odb

# REPAIR AFTER THE TREE
# Port budgets count from the built tree: the SDC was read again above, once the clocks were propagated.
report_worst_slack -max
report_worst_slack -min
# Long nets get buffers here, on placement, rather than on their routed wire later: a net longer than
# 1,000 um is split (run 76 buffered 49 such nets after routing, scan_out[5] to scan_out[8] among them).
repair_design -max_wire_length 1000
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_connect
stage_done repair

write_db $build_dir/4_cts.odb

# REPORTS
estimate_parasitics -placement
set summary $report_dir/cts_summary.txt
report_checks -path_delay max -scenes $setup_corner -format end -group_path_count 1 > $summary
report_tns -max >> $summary
report_checks -path_delay min -scenes $hold_corner -format end -group_path_count 1 >> $summary
report_tns -min >> $summary
report_clock_latency -scenes $setup_corner >> $summary

# Latest arrival over every register and SRAM clock pin, which is the slow corner's. Clock-pin slew is
# bounded at the typical corner, so the pins over the bound at the slow corner are read again there.
set handle [open $summary a]
foreach clock {clk ring_clk} {
    set arrivals {}
    set over 0
    set worst_slew 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
        if {[get_property $pin slew_max] > 0.15} {
            sta::redirect_string_begin
            report_slews -scenes tt_025C_1v80 $pin
            set slews [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [sta::redirect_string_end] "\n"] 0]]
            set slew [tcl::mathfunc::max {*}$slews]
            set worst_slew [expr {max($worst_slew, $slew)}]
            incr over [expr {$slew > 0.15}]
        }
    }
    set arrivals [lsort -real $arrivals]
    puts $handle [format "%s: %d clock pins, insertion %.3f to %.3f ns, skew %.3f ns, %d pins over 0.15 ns of typical slew (worst %.3f)" \
        $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $over $worst_slew]
}
foreach port {clk ring_clk} {
    foreach line [clock_stage_report $port] {
        puts $handle $line
    }
}
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $summary
# The image is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 $report_dir/cts.png
stage_done cts
