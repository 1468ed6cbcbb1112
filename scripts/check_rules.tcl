source [file join [file dirname [info script]] .. flow setup.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

set db_path [expr {[info exists ::env(MUD_RULES_DB)] ? $::env(MUD_RULES_DB) : "$build_dir/6_final.odb"}]
if {![file exists $db_path]} {
    puts "FAIL check_rules: $db_path is missing"
    exit 1
}
read_db $db_path
set report_path [file join $root build checks rules [file rootname [file tail $db_path]].txt]
file mkdir [file dirname $report_path]
set report [open $report_path w]
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format %.3f [expr {$value / double($dbu)}]]
}

proc box_text {box} {
    lassign $box x0 y0 x1 y1
    return "([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

proc gap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
    set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
    return [expr {hypot($dx, $dy)}]
}

proc contains {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

proc signal_pin_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr count
        }
    }
    return $count
}

# Routed shapes of a net (wire_shapes and via_shapes) come from flow/clock_trunk.tcl, which the route stage
# uses for the trunk's spacing.
source [file join $root flow clock_trunk.tcl]

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] strap]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lappend shapes {*}[via_shapes $via {*}[$box getViaXY]]
        }
    }
    return $shapes
}

# A shape's kind as a departure names it: a via's box is a pad on a metal layer and a cut on a cut layer.
proc shape_text {layer kind box} {
    global tech
    if {$kind eq "via"} {
        set kind [expr {[[$tech findLayer $layer] getType] eq "CUT" ? "cut" : "via pad"}]
    }
    return "$layer $kind [box_text $box]"
}

set shown 8
proc report_rule {title departures summary} {
    global shown failed report
    set count [llength $departures]
    puts [format "RULE %s: %s, %d departures (%s)" $title [expr {$count ? "FAIL" : "PASS"}] $count $summary]
    foreach departure $departures {
        puts $report "rule [lindex $title 0] [lindex $departure 0]: [lindex $departure 1]"
    }
    if {$count == 0} {
        return
    }
    set kinds {}
    foreach departure $departures {
        dict incr kinds [lindex $departure 0]
    }
    dict for {kind number} $kinds {
        puts [format "    %-10s %d" $kind $number]
    }
    foreach departure [lrange $departures 0 [expr {$shown - 1}]] {
        puts "    [lindex $departure 0]: [lindex $departure 1]"
    }
    if {$count > $shown} {
        puts "    ... [expr {$count - $shown}] more"
    }
    lappend failed [lindex $title 0]
}
set failed {}

# ROUTING
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$routed_nets == 0} {
    puts "FAIL the database has no signal routing, so rules 1 and 3 see only pins and straps"
    lappend failed routing
}

# RULE 1: CLOCK NETS ABOVE THE LEAF BUFFERS
# The clock network is followed from each clock port of the functional SDC through buffers, inverters and
# clock gates. A net that reaches a register or SRAM clock pin is a leaf net. Every other one is a trunk net.
set clock_ports {}
set handle [open [file join $root sdc mud.sdc] r]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?(\w+)\}?\]} $line -> port]} {
        lappend clock_ports $port
    }
}
close $handle
if {[llength $clock_ports] == 0} {
    puts "FAIL no create_clock on a port in sdc/mud.sdc"
    exit 1
}

foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL clock port $port has no net"
        exit 1
    }
}
lassign [clock_network $block $clock_ports] clock_nets trunk_nets

# Shapes on met1 and met2, and the vias below via3, serve pin access only: each such shape (wire, via or
# patch) must lie within pin_reach of a pin of its own net. Everything else is on met3, via3 and met4.
set pin_reach [expr {round(2.0 * $dbu)}]
set trunk_layers {met3 met4}
set near_pin_layers {li1 mcon met1 via met2 via2}
set required_spacing {}
foreach layer $trunk_layers {
    dict set required_spacing $layer [expr {2 * [[$tech findLayer $layer] getSpacing]}]
}

set departures {}
if {[llength $trunk_nets] == 0} {
    lappend departures [list tree "no clock net above the leaf buffers, so the database has no clock tree"]
}
set trunk_boxes {}
foreach net $trunk_nets {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        lappend departures [list rule "$name has no non-default rule"]
    } else {
        foreach layer $trunk_layers {
            set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
            set spacing [expr {$layer_rule eq "NULL" ? 0 : [$layer_rule getSpacing]}]
            if {$spacing < [dict get $required_spacing $layer]} {
                lappend departures [list rule "$name: rule [$rule getName] spaces $layer at [um $spacing] um, under [um [dict get $required_spacing $layer]]"]
            }
        }
    }

    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
            [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
            [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
    }
    foreach shape [wire_shapes $net] {
        lassign $shape layer x0 y0 x1 y1 kind
        set box [list $x0 $y0 $x1 $y1]
        if {$layer in $trunk_layers} {
            lappend trunk_boxes [list $net $layer $box $kind]
            continue
        }
        if {$layer eq "via3"} {
            continue
        }
        set near 0
        if {$layer in $near_pin_layers} {
            foreach pin $pins {
                if {[contains $pin $box]} {
                    set near 1
                    break
                }
            }
        }
        if {!$near} {
            lappend departures [list layer "$name: [shape_text $layer $kind $box]"]
        }
    }
}

# Spacing of every met3 and met4 shape of a trunk net (wires, via pads and patches) to every other shape
# on its layer: other nets' wires, vias and patches, straps, block pins and macro shapes. The trunk shapes
# are binned by location so that each other shape meets only its neighbours.
set bin [expr {10 * $dbu}]
set bins {}
set index 0
foreach trunk $trunk_boxes {
    lassign $trunk net layer box kind
    set reach [dict get $required_spacing $layer]
    lassign $box x0 y0 x1 y1
    for {set bx [expr {($x0 - $reach) / $bin}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
        for {set by [expr {($y0 - $reach) / $bin}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
            dict lappend bins $layer,$bx,$by $index
        }
    }
    incr index
}

set close {}
proc check_spacing {owner label layer box} {
    global bins bin trunk_boxes required_spacing close
    if {![dict exists $required_spacing $layer]} {
        return
    }
    lassign $box x0 y0 x1 y1
    set seen {}
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $bins $layer,$bx,$by]} {
                continue
            }
            foreach index [dict get $bins $layer,$bx,$by] {
                if {[dict exists $seen $index]} {
                    continue
                }
                dict set seen $index 1
                lassign [lindex $trunk_boxes $index] net trunk_layer trunk_box trunk_kind
                if {$net eq $owner} {
                    continue
                }
                set distance [gap $trunk_box $box]
                if {$distance < [dict get $required_spacing $layer]} {
                    dict set close $index,$box [list $net $layer $trunk_box $trunk_kind $label $distance]
                }
            }
        }
    }
}

# RULE 3 GEOMETRY
# The reserved tracks are every reserved_track_step-th met4 track from the first one of the block's grid.
# A met4 shape departs when it comes nearer to a reserved track's centre line than half the met4 width
# plus the met4 spacing, since a chip wire on that track would then break the spacing rule. Shapes that
# lie wholly over an SRAM, or in its pin escape band, belong to the SRAM.
set met4 [$tech findLayer met4]
set tracks [[$block findTrackGrid $met4] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
for {set i 1} {$i < [llength $tracks]} {incr i} {
    if {[lindex $tracks $i] - [lindex $tracks [expr {$i - 1}]] != $track_pitch} {
        puts "FAIL the met4 track grid is not uniform at [um [lindex $tracks $i]] um"
        exit 1
    }
}
set first_track [lindex $tracks 0]
set reserved_pitch [expr {$reserved_track_step * $track_pitch}]
set reserved_count [expr {([llength $tracks] - 1) / $reserved_track_step + 1}]
set keep_out [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
set escape [expr {round($reserved_escape * $dbu)}]
set sram_zones {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_zones [list [$box xMin] [expr {[$box yMin] - $escape}] [$box xMax] [expr {[$box yMax] + $escape}]]
    }
}

set track_departures {}
proc check_tracks {owner what box} {
    global first_track reserved_pitch reserved_count keep_out sram_zones track_departures
    lassign $box x0 y0 x1 y1
    set low [expr {int(ceil(double($x0 - $keep_out - $first_track) / $reserved_pitch))}]
    set high [expr {int(floor(double($x1 + $keep_out - $first_track) / $reserved_pitch))}]
    for {set k [expr {max($low, 0)}]} {$k <= min($high, $reserved_count - 1)} {incr k} {
        set track [expr {$first_track + $k * $reserved_pitch}]
        if {$x0 >= $track + $keep_out || $x1 <= $track - $keep_out} {
            continue
        }
        foreach zone $sram_zones {
            if {[contains $zone $box]} {
                return
            }
        }
        lappend track_departures [list $what "$owner [box_text $box] on the reserved track at x [um $track] um"]
        return
    }
}

# ALL SHAPES
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        set shapes [special_shapes $net]
    } else {
        set shapes [wire_shapes $net]
    }
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1 kind
        if {$layer ni {met3 met4}} {
            continue
        }
        set box [list $x0 $y0 $x1 $y1]
        check_spacing $net $name $layer $box
        if {$layer eq "met4"} {
            check_tracks $name $kind $box
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            check_spacing [$bterm getNet] "port [$bterm getName]" $layer $shape
            if {$layer eq "met4"} {
                check_tracks "port [$bterm getName]" pin $shape
            }
        }
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set placed [$inst getBBox]
    set origin_x [$placed xMin]
    set origin_y [$placed yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        puts "FAIL [$inst getName] is $orient, which the spacing search does not place"
        exit 1
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {met3 met4}} {
            continue
        }
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        set shape [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
        check_spacing {} "SRAM [$inst getName]" [$layer getName] $shape
    }
}

dict for {key entry} $close {
    lassign $entry net layer trunk_box trunk_kind label distance
    lappend departures [list spacing "[$net getName]: [shape_text $layer $trunk_kind $trunk_box] is [um $distance] um from $label"]
}
set kinds {wire 0 via 0 patch 0}
foreach trunk $trunk_boxes {
    dict incr kinds [lindex $trunk 3]
}
report_rule "1 clock routing" $departures [format "%d clock nets, %d above the leaf buffers, %d wires, %d via pads and %d patches of theirs on met3 and met4" \
    [dict size $clock_nets] [llength $trunk_nets] [dict get $kinds wire] [dict get $kinds via] [dict get $kinds patch]]

# RULE 2: PADDING
# A padded master has padding_pin_count or more signal pins in the cell LEF. Its neighbours count when
# they have a signal pin of their own: taps, decap and fill have none and may abut.
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE" && [string match sky130_fd_sc_hd__* [$master getName]] \
                && [signal_pin_count $master] >= $padding_pin_count} {
            dict set padded $master 1
        }
    }
}
set rows {}
set padded_instances 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [signal_pin_count $master] == 0} {
        continue
    }
    set box [$inst getBBox]
    set is_padded [dict exists $padded $master]
    incr padded_instances $is_padded
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst $is_padded]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set departures {}
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set i 1} {$i < [llength $cells]} {incr i} {
        lassign [lindex $cells [expr {$i - 1}]] left_x0 left_x1 left left_padded
        lassign [lindex $cells $i] right_x0 right_x1 right right_padded
        set space [expr {$right_x0 - $left_x1}]
        if {($left_padded || $right_padded) && $space < $site_width} {
            lappend departures [list abutment [format "%s (%s) and %s (%s) at y %s um are %s um apart" \
                [$left getName] [[$left getMaster] getName] [$right getName] [[$right getMaster] getName] [um $y] [um $space]]]
        }
    }
}
report_rule "2 padding" $departures "$padded_instances instances of [dict size $padded] padded masters, one site of [um $site_width] um each side"

# RULE 3: RESERVED MET4 TRACKS
report_rule "3 reserved tracks" $track_departures \
    "$reserved_count tracks every [um $reserved_pitch] um from x [um $first_track] um, [um $keep_out] um kept either side of each"

close $report
puts "every departure: $report_path"
if {[llength $failed] > 0} {
    puts "FAIL check_rules: [join $failed {, }] on [file tail $db_path]"
    exit 1
}
puts "PASS check_rules: [file tail $db_path]"
exit 0
