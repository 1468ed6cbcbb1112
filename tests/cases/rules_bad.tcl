source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(MUD_RULES_DB)
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

proc draw {net args} {
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach {layer points} $args {
        $encoder newPath [[[ord::get_db_block] getTech] findLayer $layer] ROUTED
        foreach {x y} $points {
            $encoder addPoint $x $y
        }
    }
    $encoder end
}

# RULE 1
# A buffer ahead of a clock gate gives a trunk net without the clock rule, with a met2 wire far from its
# pins and a met3 wire 0.4 um from another net's wire. The met3 wire climbs to met4 on an ordinary track,
# and the met4 wire drops back to met3 twice, by a tech via and by a generated one. Other nets' met3 wires
# pass 0.35 um from the met3 pads of both drops and from a router patch at the climb, each more than
# 0.6 um from any trunk wire.
set gate {}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        set gate $inst
        break
    }
}
if {$gate eq {}} {
    error "no clock gate in $::env(MUD_RULES_DB)"
}
lassign [$gate getLocation] gate_x gate_y
set clock_pin [$gate findITerm CLK]
set clock_net [$clock_pin getNet]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] rules_bad_buffer]
$buffer setLocation [expr {$gate_x - 10 * $dbu}] $gate_y
$buffer setPlacementStatus PLACED
set trunk [odb::dbNet_create $block rules_bad_trunk]
$trunk setSigType CLOCK
[$buffer findITerm A] connect $clock_net
[$buffer findITerm X] connect $trunk
$clock_pin disconnect
$clock_pin connect $trunk
set tracks [[$block findTrackGrid [$tech findLayer met4]] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set step [expr {$reserved_track_step * $track_pitch}]
proc reserved_near {x} {
    global tracks step
    return [expr {[lindex $tracks 0] + round(double($x - [lindex $tracks 0]) / $step) * $step}]
}
set straps {}
foreach supply {VDD VSS} {
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "met4"} {
                lappend straps [list [$box xMin] [$box xMax]]
            }
        }
    }
}
set x [expr {$gate_x + 30 * $dbu}]
set y [expr {$gate_y + 30 * $dbu}]
set climb [expr {[reserved_near [expr {$x + 20 * $dbu}]] + $track_pitch}]
foreach strap $straps {
    if {[lindex $strap 0] - 3 * $dbu < $climb && [lindex $strap 1] + 3 * $dbu > $climb} {
        set climb [expr {$climb + 3 * $step}]
    }
}
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set tech_via [$tech findVia M3M4_PR]
set generated [odb::dbVia_create $block rules_bad_via]
set params [odb::dbViaParams]
$params setBottomLayer $met3
$params setCutLayer [$tech findLayer via3]
$params setTopLayer $met4
$params setXCutSize 200
$params setYCutSize 200
$params setXCutSpacing 200
$params setYCutSpacing 200
$params setNumCutRows 1
$params setNumCutCols 2
$params setXBottomEnclosure 90
$params setYBottomEnclosure 60
$params setXTopEnclosure 65
$params setYTopEnclosure 65
$generated setViaParams $params

set climb_y [expr {$y + 40 * $dbu}]
set tech_drop_y [expr {$y + 60 * $dbu}]
set generated_drop_y [expr {$y + 50 * $dbu}]
set patch_length [expr {3 * $dbu}]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $trunk]
$encoder newPath [$tech findLayer met2] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20 * $dbu}]
$encoder newPath $met3 ROUTED
$encoder addPoint $x $climb_y
$encoder addPoint $climb $climb_y
$encoder addRect -150 -$patch_length 150 0
$encoder addTechVia $tech_via
set branch [$encoder addPoint $climb $generated_drop_y]
$encoder addPoint $climb $tech_drop_y
$encoder addTechVia $tech_via
$encoder newPath $branch ROUTED
$encoder addVia $generated
$encoder end
set neighbour [odb::dbNet_create $block rules_bad_neighbour]
draw $neighbour met3 [list $x [expr {$climb_y + 700}] [expr {$x + 10 * $dbu}] [expr {$climb_y + 700}]]

# met3 pads of the two drops
proc met3_pad {via} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "met3"} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "rules_bad: [$via getName] has no met3 box"
}
set gap 350
set half_width [expr {[$met3 getWidth] / 2}]
set pad_top [lindex [met3_pad $tech_via] 3]
set line_y [expr {$tech_drop_y + $pad_top + $gap + $half_width}]
draw [odb::dbNet_create $block rules_bad_pad_neighbour] met3 \
    [list [expr {$climb - 3 * $dbu}] $line_y [expr {$climb + 3 * $dbu}] $line_y]
set pad_right [lindex [met3_pad $generated] 2]
set line_x [expr {$climb + $pad_right + $gap + $half_width}]
draw [odb::dbNet_create $block rules_bad_generated_neighbour] met3 \
    [list $line_x [expr {$generated_drop_y - 2 * $dbu}] $line_x [expr {$generated_drop_y + 2 * $dbu}]]
set line_x [expr {$climb + 150 + $gap + $half_width}]
draw [odb::dbNet_create $block rules_bad_patch_neighbour] met3 \
    [list $line_x [expr {$climb_y - $patch_length - 200}] $line_x [expr {$climb_y - 1500}]]

# RULE 2
# A small logic cell moved against the right side of a padded flop.
set flop {}
set filler {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$flop eq {} && [string match sky130_fd_sc_hd__sdfxtp_* $master]} {
        set flop $inst
    } elseif {$filler eq {} && [string match sky130_fd_sc_hd__inv_1 $master]} {
        set filler $inst
    }
}
set flop_box [$flop getBBox]
$filler setPlacementStatus PLACED
$filler setOrient [$flop getOrient]
$filler setLocation [$flop_box xMax] [$flop_box yMin]

# RULE 3
# A signal wire on the reserved met4 track nearest the clock gate.
set track [reserved_near $gate_x]
set crossing [odb::dbNet_create $block rules_bad_track]
draw $crossing met4 [list $track [expr {$gate_y - 20 * $dbu}] $track [expr {$gate_y - 5 * $dbu}]]

puts "rules_bad: [$buffer getName] ahead of [$gate getName], [$filler getName] against [$flop getName], met4 wire at x [expr {$track / double($dbu)}] um"
write_db [file join $root build checks rules_bad.odb]
