source [file join [file dirname [info script]] open.tcl]
source [file join $root flow routed_stage.tcl]
set_thread_count 8
open_routed_stage 5_route.odb
source [file join $root flow clock_trunk.tcl]
lift_trunk_halos $block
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
proc eco_note {message} {
    puts "eco: [expr {[clock seconds] - $::stage_start}] s: $message"
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: setup slack %.3f ns, hold slack %.3f ns before" $setup_slack $hold_slack]

# CELLS AND NETS BEFORE
source [file join $root flow changed_nets.tcl]
set snapshot [layout_snapshot $block]

# DETOURED NETS
# The overflow rounds of the global route leave signal nets detoured (flow/routed_faults.tcl). They are
# counted here and keep their routes. Routed again, they slowed every detailed route that followed: in the
# global route stage (run 85: 1,533 violations after ten passes, where run 81 was clean after nine) and
# here (after run 88: 1,006 violations after ten passes, the later passes at 17 to 24 minutes each on one
# or two busy threads). The repair below reads the route stage's parasitics, detours included.
source [file join $root flow routed_faults.tcl]
set detoured_names [detoured_nets $block]
eco_note "[llength $detoured_names] detoured nets, kept"

# REPAIR
global_route -start_incremental -allow_congestion -congestion_iterations 3

# CLOCK BALANCE
# The tree stage balanced both trees on the placement estimate, whose one capacitance per micron overrated
# the long trunk nets of the sparse east arm (extracted at 0.58 to 0.67 of it in run 102, skew 0.955 ns at
# ss where the tree stage had estimated 0.479 ns). The same balance runs again here on the extracted
# parasitics (flow/clock_tree.tcl, BALANCE), inside the incremental route, so that the nets of swapped cells
# and new pads are routed below with the repair's.
source [file join $root flow clock_tree.tcl]
set clock_balance_routed 1
foreach line [clock_tree_report] {
    puts "eco: before balance: $line"
}
foreach port {clk ring_clk} {
    clock_balance $port $clock_balance_skew $clock_balance_rounds
}
foreach line [clock_tree_report] {
    puts "eco: after balance: $line"
}
eco_note "clock balance done"

# ANTENNAS
# The route stage leaves the nets still over the antenna ratio to this stage, so that their diodes are
# legalized and routed with the repair's cells in one pass of the detailed router.
# repair_antennas sets its own congestion flag: without -allow_congestion its incremental route stopped
# with GRT-0232 after three overflow rounds (run 52). At a ratio margin of 10, 35 nets were over the ratio
# after the detailed route (run 53); the margin is that of the global route stage.
repair_antennas $diode_master -iterations 1 -ratio_margin 30 -allow_congestion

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
eco_note "antennas and test_mode done"

# CLOCK-PIN SLEW
# The clock-pin slew misses at tt (34 pins on five clock nets in run 49) are not answered here. A clkbuf_8 at
# the centre of each net's slow sinks (run 54) left 54 pins over the limit (391 ps at ring_out_frame_reg/CLK,
# whose sinks lie too far apart for one buffer), lengthened the clock of the K-best leaves by about 0.5 ns at
# ss (clk skew 0.91 to 1.39 ns, port skew 0.80 ns against 0.5) and gave hold misses into the ring node's input
# registers (run 55). The clock tree stage has to build these nets.
repair_design
eco_note "repair_design done"
# On routed wires the repair sizes: in run 50 it inserted no buffer for setup, and its buffering moves
# failed over and over on the detoured nets (RSZ-0075) in a stage of 61 minutes.
repair_timing -setup -setup_margin 0.02 -skip_buffering
eco_note "setup repair done"
repair_timing -hold -hold_margin 0.02
eco_note "hold repair done"

# The placer may move unchanged cells as well. With them locked, new and resized cells were legalized
# against padded registers as if these had no padding, and 441 cells failed the padding check (a trial
# on run 44's database). Nets of moved cells are routed again below like those of new ones.
detailed_placement
check_placement -verbose
eco_note "legalized"

# Nets whose pins changed or moved lose their wires, so that the router takes them up again.
set touched [drop_changed_wires $block $snapshot]
puts "eco: $touched nets to route again"
eco_note "wires removed"
# Each global_route call sets its own overflow rounds, 50 unless given. In run 51 the incremental route of
# the 1,477 changed nets was still in those rounds after 25 minutes, and each round detours more of them
# (see DETOURED NETS), so the detailed router takes the overflow up instead.
global_route -end_incremental -allow_congestion -congestion_iterations 3 \
    -congestion_report_file $report_dir/eco_congestion.rpt

# Changed nets that the incremental route above took across an SRAM (one in run 53) are routed again on their
# own.
set across [nets_across_macros $block]
set still_across [route_nets_again $block $across $report_dir/eco_across_congestion.rpt]
# Any left are taken up by the patch stage, which routes them again from the router's report.
eco_note "[llength $across] nets with guides across an SRAM routed again, [llength $still_across] still across: $still_across"
incr touched [llength $across]
# The detailed route runs in a session of its own (flow/eco_route.tcl), which the stage repeats when the
# router finds a pin without access.
set handle [open $report_dir/eco_touched.txt w]
puts $handle $touched
close $handle
lay_trunk_halos $block
write_db $build_dir/5_eco_repaired.odb
stage_done repair
