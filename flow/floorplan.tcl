source [file join [file dirname [info script]] open.tcl]
read_verilog $build_dir/1_synth.v
link_design $design
read_flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
source [file join $root flow scan_replace.tcl]

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set margin_x [expr {$core_margin_sites * 0.46}]
set margin_y [expr {$core_margin_rows * 2.72}]

# The outline was frozen with the RTL, when the L of 45% utilization measured 3,790.40 by 2,529.60 um. A
# later netlist keeps it, so the die stays within the specification's area.
set die_x1 3790.40
set die_y1 2529.60
set die_notch_x [expr {$die_x1 / 2.0}]
set die_notch_y [expr {$die_y1 / 2.0}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$die_x1 - $margin_x}]
set core_y1 [expr {$die_y1 - $margin_y}]
set notch_x [expr {$die_notch_x - $margin_x}]
set notch_y [expr {$die_notch_y - $margin_y}]
set die_polygon [list 0 0 $die_x1 0 $die_x1 $die_notch_y $die_notch_x $die_notch_y $die_notch_x $die_y1 0 $die_y1]
set core_polygon [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $notch_y $notch_x $notch_y $notch_x $core_y1 $core_x0 $core_y1]
set core_l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, L core %.0f um2, utilization %.4f" \
    $cell_area $macro_area $die_x1 $die_y1 $core_l_area [expr {($cell_area + $macro_area) / $core_l_area}]]

initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site unithd
make_tracks
$block setMinRoutingLayer [[[$block getTech] findLayer [lindex $signal_layers 0]] getRoutingLevel]
$block setMaxRoutingLayer [[[$block getTech] findLayer [lindex $signal_layers 1]] getRoutingLevel]

# MACROS AND PINS
source [file join $root flow macros.tcl]
source [file join $root flow pins.tcl]

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master

# POWER GRID AND RESERVED TRACKS
source [file join $root flow pdn.tcl]
source [file join $root flow rule_tracks.tcl]

# CHECKS
global_connect
check_supplies

write_db $build_dir/2_floorplan.odb
stage_done floorplan
