# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Its loads are split by location into groups of at most
# leaf_fanout, each group gets a buffer at its centre, and the buffers are grouped again under the port,
# so that the repair step only sizes a tree that already follows the placement.
set block [ord::get_db_block]
set leaf_fanout 32
set trunk_fanout 16
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]

proc split_by_location {items limit {vertical 1}} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set items [lsort -integer -index [expr {$vertical ? 1 : 2}] $items]
    set half [expr {[llength $items] / 2}]
    return [concat \
        [split_by_location [lrange $items 0 [expr {$half - 1}]] $limit [expr {!$vertical}]] \
        [split_by_location [lrange $items $half end] $limit [expr {!$vertical}]]]
}

proc build_level {loads limit master prefix} {
    global block
    set drivers {}
    set index 0
    foreach group [split_by_location $loads $limit] {
        lassign [centre_of $group 1 2] x y
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        set net [odb::dbNet_create $block ${prefix}_net_$index]
        [$buffer findITerm X] connect $net
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $net
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr index
    }
    return $drivers
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_enable getITerms] {
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves [build_level $loads $leaf_fanout $leaf_master scan_enable_leaf]
set trunks [build_level $leaves $trunk_fanout $trunk_master scan_enable_trunk]
foreach item $trunks {
    [lindex $item 0] connect $scan_enable
}
puts "scan_enable: [llength $loads] loads under [llength $leaves] leaf and [llength $trunks] trunk buffers"
