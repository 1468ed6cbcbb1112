source [file join [file dirname [info script]] open.tcl]
set_thread_count 8
# A trial run keeps its databases and reports in a folder of its own.
if {[info exists ::env(MUD_RUN_DIR)]} {
    set build_dir [file normalize $::env(MUD_RUN_DIR)]
    set report_dir $build_dir/reports
}
file mkdir $report_dir

read_db $build_dir/5_route.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_flow_sdc
set_flow_rc
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
source [file join $root flow rule_padding.tcl]
set diode_master sky130_fd_sc_hd__diode_2

# PARASITICS
# Extraction drops the router's patches, so the ECO reads the route stage's SPEF, or sign-off's when
# ECO_PARASITICS names its folder, and never extracts in this session.
foreach corner $corners {
    if {[info exists ::env(ECO_PARASITICS)]} {
        read_spef -corner $corner $::env(ECO_PARASITICS)/$corner.spef
    } else {
        read_spef -corner $corner $build_dir/5_route_$corner.spef
    }
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: setup slack %.3f ns, hold slack %.3f ns before" $setup_slack $hold_slack]

# CELLS AND NETS BEFORE
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# REPAIR
global_route -start_incremental -allow_congestion

# ANTENNAS
# The route stage leaves the nets still over the antenna ratio to this stage, so that their diodes are
# legalized and routed with the repair's cells in one pass of the detailed router.
repair_antennas $diode_master -iterations 1 -ratio_margin 10

# TEST MODE INPUT
# Case analysis holds test_mode, so repair skips its port, and the port alone drove the net to its two
# distant loads at 2.4 ns of slew. A strong buffer at the pin takes the wire over.
if {[$block findInst test_mode_buffer] eq "NULL"} {
    set box [[$block findBTerm test_mode] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -net [get_nets test_mode] -buffer_name test_mode_buffer \
        -location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.02

# The placer may move unchanged cells as well. With them locked, new and resized cells were legalized
# against padded registers as if these had no padding, and 441 cells failed the padding check (a trial
# on run 44's database). Nets of moved cells are routed again below like those of new ones.
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires, so that the router takes them up again.
set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name]
        || [dict get $pins_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set key [$inst getName]
        if {$changed || ![dict exists $placed_before $key]
                || [dict get $placed_before $key] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            set changed 1
            break
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched $changed
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
stage_done repair

# DETAILED ROUTE
# Even a small change costs a full pass of the detailed router, so it runs only when a net changed.
if {$touched > 0} {
    set route_args [list -output_drc $report_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1]
    # The routing layers come from set_routing_layers above (the router's own layer options are withdrawn).
    detailed_route {*}$route_args

    # Rerouted long nets can break the antenna rule again. Each round costs another run of the detailed
    # router, so the stage allows one.
    set round 0
    while {[check_antennas] > 0 && $round < 1} {
        repair_antennas $diode_master -iterations 1 -ratio_margin 10
        detailed_route {*}$route_args
        incr round
    }
}
check_antennas -report_file $report_dir/eco_antennas.txt
global_connect
write_db $build_dir/5_eco.odb
stage_done eco
