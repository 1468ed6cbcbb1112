source [file join [file dirname [info script]] open.tcl]
set_thread_count 6
# A trial run keeps its databases and reports in a folder of its own.
if {[info exists ::env(MUD_RUN_DIR)]} {
    set build_dir [file normalize $::env(MUD_RUN_DIR)]
    set report_dir $build_dir/reports
}
file mkdir $report_dir

read_db $build_dir/5_electrical.odb
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]

# TRUNK HALOS
# The obstructions that kept the routes off the fixed trunk (flow/clock_trunk.tcl) go before the views.
source [file join $root flow clock_trunk.tcl]
lassign [clock_network $block {clk ring_clk}] clock_nets trunk_nets
remove_trunk_halos $block $trunk_nets

# FILL
remove_fillers
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sky130_fd_sc_hd__fill_* [$master getName]] || [$master getName] eq $tap_master} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $build_dir/6_final.v
stage_done views

# PARASITICS
define_process_corner -ext_model_index 0 X
foreach corner $corners {
    extract_parasitics -ext_model_file $rc_rules($corner)
    write_spef $build_dir/6_final_$corner.spef
}
foreach corner $corners {
    read_spef -corner $corner $build_dir/6_final_$corner.spef
}
stage_done parasitics

# GDS
# The LEF paths in the flow's layer file count from the DEF's folder, so a run-time copy names them in full.
# Blockages are left out of the GDS, so the reserved tracks stay in the database and the DEF only.
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
    set flow_home $::env(FLOW_HOME)
}
set handle [open $flow_home/platforms/sky130hd/sky130hd.lyt r]
set layer_file [read $handle]
close $handle
set lef_files "<lef-files>$tech_lef</lef-files><lef-files>$cell_lef</lef-files><lef-files>$sram_lef</lef-files>"
set layer_file [string map [list <lef-files>merged.lef</lef-files> $lef_files \
    <produce-blockages>true</produce-blockages> <produce-blockages>false</produce-blockages> \
    <produce-placement-blockages>true</produce-placement-blockages> <produce-placement-blockages>false</produce-placement-blockages> \
    <produce-regions>true</produce-regions> <produce-regions>false</produce-regions>] $layer_file]
set handle [open $build_dir/klayout.lyt w]
puts -nonewline $handle $layer_file
close $handle
set cell_gds $cell_dir/gds/sky130_fd_sc_hd.gds
set sram_gds $pdk/libs.ref/sky130_sram_macros/gds/$sram_master.gds
exec klayout -zz -rd design_name=$design -rd in_def=$build_dir/6_final.def -rd "in_files=$cell_gds $sram_gds" \
    -rd seal_file= -rd layer_map= -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/klayout.lyt \
    -r $flow_home/util/def2stream.py > $build_dir/6_final_gds.log 2>@1
stage_done gds

# REPORTS
set summary $report_dir/final_summary.txt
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
report_checks -path_delay max -scenes $setup_corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/final_worst_paths.txt
report_checks -path_delay min -scenes $hold_corner -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/final_hold_paths.txt
report_design_area >> $summary
# The image is drawn without a display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1200 $report_dir/final.png
stage_done finish
