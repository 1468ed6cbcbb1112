set stage_corners ss_100C_1v60
source [file join [file dirname [info script]] open.tcl]
read_db $build_dir/3_1_global_place.odb
set_dont_use $dont_use
read_flow_sdc
set_flow_rc
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file join $root flow rule_padding.tcl]

# REPAIR
# The slew repair adds buffers where the nets are, and in run 102 it raised the cell area under the
# K-best logic at the south edge from 35% to 52 to 65% of each 100 um bin; 144 of the global route's
# 199 congested boxes lay there, and the detours around them cost 2.7 ns of setup after routing.
# The buffers of the slew repair are taken off their sites, and an incremental global placement
# places them and spreads the repaired netlist again at the first placement's density (with every
# cell placed, the placer skips its incremental mode). A second slew repair mends the nets that the
# move lengthened. The incremental placement moves every cell, so the pipeline registers go back to
# their anchors (flow/anchor_registers.tcl) before legalization.
estimate_parasitics -placement
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] 1
}
repair_design -verbose
set unplaced 0
foreach inst [$block getInsts] {
    if {![dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
        incr unplaced
    }
}
puts "spread: $unplaced repair cells taken off their sites"
global_placement -incremental -density 0.40 -max_phi_coef 1.03
source [file join $root flow anchor_registers.tcl]
stage_done spread
detailed_placement
estimate_parasitics -placement
repair_design -verbose
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
stage_done repair

write_db $build_dir/3_2_repaired.odb

# REPORTS
estimate_parasitics -placement
file mkdir $report_dir
report_worst_slack -max > $report_dir/place_slack.txt
report_tns -max >> $report_dir/place_slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/place_slack.txt
report_checks -path_delay max -corner $setup_corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $report_dir/place_worst_paths.txt
source [file join $root flow report_paths.tcl]
report_design_area

# CHECKS
if {![check_setup -verbose]} {
    error "check_setup reports unconstrained or unclocked paths after placement"
}
check_supplies

write_db $build_dir/3_place.odb
stage_done place
