# CHANNEL BLOCKAGES
# The placer filled the channels between the SRAMs and along the core edge with logic, and global
# routing overflowed at their mouths, where the macro pins escape. A soft blockage covers each
# macro with its surrounding channel, out to the core edge or halfway to the next macro. Global
# placement keeps out of them; legalization and repair may still put buffers there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel_blockage 60.0
set reach [expr {round($channel_blockage * $dbu)}]
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $reach)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $reach)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $reach)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $reach)}]
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    incr count
}
puts "channel_blockages: $count soft blockages reaching $channel_blockage um beyond the macros"

# STRIP UNDER THE NOTCH
# Between the north factor banks and the notch edge, the placer put about 7,600 logic cells in run 21,
# among them registers of lanes 1 and 3 and of the engine's write queues. Their nets ran west through the
# strip beside the port-0 data of banks 1 and 3, the router detoured over bank 1 and through the notch,
# and 3,590 of overflow were left.
# The strip above the banks' soft channel is a hard blockage during global placement, so that it carries
# only the banks' data and address nets west. The place stage makes it soft after global placement, so
# that repair buffers can be legalized there: with the strip hard, 13 of the buffers that repair_design
# inserted found no legal site within the legalizer's reach (DPL-0036).
set bank_x0 {}
set bank_y1 {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *factor_bank* [$inst getName]]} {
        set box [$inst getBBox]
        lappend bank_x0 [$box xMin]
        lappend bank_y1 [$box yMax]
    }
}
if {[llength $bank_x0] == 0} {
    error "channel_blockages: no factor bank found"
}
set bank_x0 [tcl::mathfunc::min {*}$bank_x0]
set bank_y1 [tcl::mathfunc::max {*}$bank_y1]
set strip_y1 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $bank_x0 && [$box yMax] > $strip_y1} {
        set strip_y1 [$box yMax]
    }
}
set strip_y0 [expr {$bank_y1 + $reach}]
if {$strip_y1 <= $strip_y0} {
    error "channel_blockages: no strip between the factor banks and the notch"
}
set strip_blockage [odb::dbBlockage_create $block $bank_x0 $strip_y0 [$core xMax] $strip_y1]
puts [format "channel_blockages: hard blockage over the strip (%.2f %.2f) to (%.2f %.2f)" \
    [expr {$bank_x0 / double($dbu)}] [expr {$strip_y0 / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {$strip_y1 / double($dbu)}]]
