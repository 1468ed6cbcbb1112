# CLOCK NETWORK
# The clock is followed from each clock port through buffers, inverters and clock gates. A net that reaches
# a register or SRAM clock pin is a leaf net, every other one a trunk net. Returns the clock nets as a dict
# from net to port, and the trunk nets.
proc clock_network {block ports} {
    set clock_nets {}
    set trunk_nets {}
    foreach port $ports {
        set queue [list [[$block findBTerm $port] getNet]]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {[dict exists $clock_nets $net]} {
                continue
            }
            dict set clock_nets $net $port
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                set outputs {}
                set signal_pins 0
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal]} {
                        lappend outputs $other
                    }
                    if {[[$other getMTerm] getSigType] ni {POWER GROUND}} {
                        incr signal_pins
                    }
                }
                if {[$master isBlock]} {
                    set leaf 1
                } elseif {[regexp {__s?dlclkp_} [$master getName]] && $pin eq "CLK"} {
                    set next [[$inst findITerm GCLK] getNet]
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                } elseif {$signal_pins == 2 && [llength $outputs] == 1} {
                    set next [[lindex $outputs 0] getNet]
                    if {$next ne "NULL"} {
                        lappend queue $next
                    }
                } elseif {$pin in {CLK CLK_N GATE GATE_N}} {
                    set leaf 1
                }
            }
            if {!$leaf} {
                lappend trunk_nets $net
            }
        }
    }
    return [list $clock_nets $trunk_nets]
}

# WIRE SHAPES
# Every routed shape of a net as {layer x0 y0 x1 y1 kind}, kind being wire, via (each of a via's boxes, on
# its cut layer and on both metal layers) or patch. The wire is decoded by hand because the path iterator
# of this OpenROAD build crashes on routed nets.
proc via_shapes {via x y} {
    set shapes {}
    foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
    }
    return $shapes
}

proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set ndr [$net getNonDefaultRule]
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer {}
    set previous {}
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $opcode \
            $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set previous {}
            } $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                } else {
                    lassign [$decoder getPoint_ext] x y
                }
                if {$previous ne {} && $previous ne [list $x $y]} {
                    set width [$layer getWidth]
                    if {$ndr ne "NULL" && [$ndr getLayerRule $layer] ne "NULL"} {
                        set width [[$ndr getLayerRule $layer] getWidth]
                    }
                    set half [expr {$width / 2}]
                    lassign $previous px py
                    lappend shapes [list [$layer getName] [expr {min($px, $x) - $half}] [expr {min($py, $y) - $half}] \
                        [expr {max($px, $x) + $half}] [expr {max($py, $y) + $half}] wire]
                }
                set previous [list $x $y]
            } $odb::dbWireDecoder_VIA - $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $previous x y
                lappend shapes {*}[via_shapes $via $x $y]
                set layer [expr {[$via getBottomLayer] eq $layer ? [$via getTopLayer] : [$via getBottomLayer]}]
            } $odb::dbWireDecoder_RECT {
                # The decoder's rectangle is not readable from Tcl: its four offsets from the last point follow
                # the opcode.
                set index [$decoder getJunctionId]
                lassign [lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}] dx0 dy0 dx1 dy1
                lassign $previous x y
                lappend shapes [list [[$decoder getLayer] getName] [expr {$x + min($dx0, $dx1)}] [expr {$y + min($dy0, $dy1)}] \
                    [expr {$x + max($dx0, $dx1)}] [expr {$y + max($dy0, $dy1)}] patch]
            }
    }
    return $shapes
}

# TRUNK HALOS
# The detailed router keeps only a layer's own spacing from a FIXED wire, whatever the wire's rule: in run 97,
# 375 shapes of other nets stood 0.37 to 0.55 um from the fixed trunk's met3 and met4 shapes. Once the trunk
# is fixed, obstructions cover its met3 and met4 shapes (wires, via pads and patches), wider on each side by
# the rule's spacing less the layer's own, so that every later route keeps off. The finish stage removes
# them before the views.
proc wire_is_fixed {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
            return [expr {[$decoder getWireType] eq "FIXED"}]
        }
    }
    return 0
}

proc trunk_halo_boxes {block trunk_nets} {
    set tech [$block getTech]
    set boxes {}
    foreach net $trunk_nets {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || ![wire_is_fixed $net]} {
            continue
        }
        foreach shape [wire_shapes $net] {
            lassign $shape name x0 y0 x1 y1
            set layer [$tech findLayer $name]
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule eq "NULL"} {
                continue
            }
            set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
            # The rule lists every layer, and widens the spacing on met3 and met4 only.
            if {$extra <= 0} {
                continue
            }
            lappend boxes [list $name [expr {$x0 - $extra}] [expr {$y0 - $extra}] [expr {$x1 + $extra}] [expr {$y1 + $extra}]]
        }
    }
    return [lsort -unique $boxes]
}

proc add_trunk_halos {block trunk_nets} {
    set tech [$block getTech]
    set count 0
    foreach box [trunk_halo_boxes $block $trunk_nets] {
        lassign $box name x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
        incr count
    }
    puts "trunk_halos: $count obstructions over the fixed trunk's met3 and met4 shapes"
    return $count
}

proc remove_trunk_halos {block trunk_nets} {
    set wanted {}
    foreach box [trunk_halo_boxes $block $trunk_nets] {
        dict set wanted $box 1
    }
    set count 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[dict exists $wanted $key]} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    puts "trunk_halos: $count of [dict size $wanted] removed"
    if {$count != [dict size $wanted]} {
        error "trunk_halos: [expr {[dict size $wanted] - $count}] halos not found"
    }
    return $count
}

# HALOS IN THE LATER STAGES
# The ECO, patch and reroute stages take the trunk halos off when they open the routed database, and put them
# back on every trunk net that is still fixed before their detailed route. A net that such a stage routes
# again has lost its fixed wire, and the halos of that wire stood in the way of its own new route: each of
# run 106's 38 router spacing faults lay between a clk_level0 trunk net that a later stage had routed again
# and an obstruction. On run 107's ECO database 376 of the 526 trunk nets that the route stage had fixed
# kept their wires; the drop of changed wires took 19 of the others, the clock balance's cell changes most of
# the rest, so the halos cannot follow the wires net by net.
proc lift_trunk_halos {block} {
    lassign [clock_network $block {clk ring_clk}] clock_nets trunk_nets
    return [remove_trunk_halos $block $trunk_nets]
}

proc lay_trunk_halos {block} {
    lassign [clock_network $block {clk ring_clk}] clock_nets trunk_nets
    return [add_trunk_halos $block $trunk_nets]
}

# WIRE TYPE
# Writes a net's wire again with every path of the given type. The detailed router neither routes nor
# rewrites a net whose wire starts with a FIXED path, and keeps its shapes as blockages.
proc set_wire_type {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch $op \
            $odb::dbWireDecoder_PATH {
                lappend ops [list path [$decoder getLayer]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction [$decoder getJunctionValue]]
            } $odb::dbWireDecoder_SHORT {
                lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer]]
            } $odb::dbWireDecoder_VWIRE {
                lappend ops [list vwire [$decoder getJunctionValue] [$decoder getLayer]]
            } $odb::dbWireDecoder_POINT {
                lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
            } $odb::dbWireDecoder_POINT_EXT {
                lappend ops [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
            } $odb::dbWireDecoder_VIA {
                lappend ops [list via [$decoder getJunctionId] [$decoder getVia]]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend ops [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
            } $odb::dbWireDecoder_RECT {
                # The decoder's rectangle is not readable from Tcl: its four offsets follow the opcode.
                set index [$decoder getJunctionId]
                lappend ops [list rect {*}[lmap k {0 1 2 3} {$wire getData [expr {$index + $k}]}]]
            } $odb::dbWireDecoder_ITERM {
                lappend ops [list iterm [$decoder getITerm]]
            } $odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [$decoder getBTerm]]
            } $odb::dbWireDecoder_RULE {
                lappend ops [list rule [$decoder getRule]]
            } default {
                error "set_wire_type: opcode $op in [$net getName] is not handled"
            }
    }

    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set ids {}
    set count [llength $ops]
    for {set i 0} {$i < $count} {incr i} {
        set op [lindex $ops $i]
        set rule {}
        if {[lindex $ops [expr {$i + 1}] 0] eq "rule"} {
            set rule [lindex $ops [expr {$i + 1}] 1]
        }
        switch [lindex $op 0] {
            path {
                $encoder newPath [lindex $op 1] $type {*}$rule
            }
            junction {
                $encoder newPath [dict get $ids [lindex $op 1]] $type {*}$rule
            }
            short {
                $encoder newPathShort [dict get $ids [lindex $op 1]] [lindex $op 2] $type {*}$rule
            }
            vwire {
                $encoder newPathVirtualWire [dict get $ids [lindex $op 1]] [lindex $op 2] $type {*}$rule
            }
            point {
                lassign $op - old x y
                dict set ids $old [$encoder addPoint $x $y]
            }
            point_ext {
                lassign $op - old x y extension
                dict set ids $old [$encoder addPoint $x $y $extension]
            }
            via {
                dict set ids [lindex $op 1] [$encoder addVia [lindex $op 2]]
            }
            tech_via {
                dict set ids [lindex $op 1] [$encoder addTechVia [lindex $op 2]]
            }
            rect {
                $encoder addRect {*}[lrange $op 1 4]
            }
            iterm {
                $encoder addITerm [lindex $op 1]
            }
            bterm {
                $encoder addBTerm [lindex $op 1]
            }
        }
    }
    $encoder end
    return 1
}

# TRUNK FIRST
# Rule 1 keeps the trunk nets on met3 and met4. The detailed router has no layer range per net, and routing
# every net at once it reached the trunk's pins by met2 legs of up to 38 um from met3 segments elsewhere in
# the tile row (run 81: 4,811 departures on 198 trunk nets). The trunk nets are therefore routed first and
# alone with met3 as the lowest routing layer, so that only via stacks come down to their pins, and are then
# fixed. Every other net is made special for that route, which hides it from the router, and its guides are
# set aside, since the router stops on the guides of a net that it does not route (DRT-0218). A trunk net
# that the report still names keeps a routed wire, so that the full route can mend it.
set trunk_sram_band 4.0                  ;# the trunk route keeps this far outside each SRAM, um

proc route_trunk_first {block trunk_nets iterations drc_report} {
    global signal_layers clock_layers trunk_sram_band
    set trunk {}
    foreach net $trunk_nets {
        dict set trunk $net 1
    }
    set hidden {}
    set saved_guides {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunk $net]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            error "route_trunk_first: [$net getName] is routed already"
        }
        $net setSpecial
        lappend hidden $net
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] \
                [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        }
        if {[llength $guides] > 0} {
            dict set saved_guides $net $guides
            $net clearGuides
        }
    }

    # The SRAMs' pins escape on met3 and met4 just outside their edges. A trunk wire along an edge, with its
    # halo, left the pin nets no room there (run 97 at 05fc1e5: 15 met4 spacing markers under sm_buffer1, by a
    # trunk wire 1.7 um below its pins), so the trunk route keeps out of a band round each SRAM.
    set tech [$block getTech]
    set band [expr {round($trunk_sram_band * [$block getDbUnitsPerMicron])}]
    set bands {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            foreach name $clock_layers {
                lappend bands [odb::dbObstruction_create $block [$tech findLayer $name] [expr {[$box xMin] - $band}] \
                    [expr {[$box yMin] - $band}] [expr {[$box xMax] + $band}] [expr {[$box yMax] + $band}]]
            }
        }
    }

    set_routing_layers -signal [join $clock_layers -] -clock [join $clock_layers -]
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach obstruction $bands {
        odb::dbObstruction_destroy $obstruction
    }

    foreach net $hidden {
        $net clearSpecial
    }
    # The trunk route leaves access points found for met3 as the lowest layer. A second route on them
    # crashed in its write-back in a trial (signal 11 in setAccessPoint), so the full route finds them again.
    foreach inst [$block getInsts] {
        $inst setPinAccessIdx -1
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    dict for {net guides} $saved_guides {
        # The database lists a net's guides newest first.
        foreach guide [lreverse $guides] {
            lassign $guide layer via_layer x0 y0 x1 y1 congested to_term jumper
            set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
            $restored setIsConnectedToTerm $to_term
            $restored setIsJumper $jumper
        }
    }

    set unrouted 0
    foreach net $trunk_nets {
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    lassign [fix_trunk_nets $block $trunk_nets $drc_report] fixed left
    puts [format "trunk_first: %d trunk nets, %d fixed, %d left to the full route (%s), %d without a wire" \
        [llength $trunk_nets] [llength $fixed] [llength $left] [join $left { }] $unrouted]
    return [llength $fixed]
}

# FIXING
# A trunk net with a routed wire that is not fixed yet and that the router's report does not name is fixed
# and gets its halos. The route stage does this after the trunk route and again after the full route. A net
# that the trunk route left (run 97: clk_level0_194_net, six met3 spacing markers between its own via pads)
# is routed by the full route with the others, at its rule's spacing except in the router's taper box round
# each pin, and without halos. Fixed and covered once clean, it is kept by the ECO, patch and reroute
# stages, which then route every other net 0.6 um off it. Returns the nets fixed and the names of those left.
proc fix_trunk_nets {block trunk_nets drc_report} {
    set faulty {}
    set handle [open $drc_report r]
    foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
        if {[string match net:* $name]} {
            dict set faulty [string range $name 4 end] 1
        }
    }
    close $handle
    set fixed {}
    set left {}
    foreach net $trunk_nets {
        if {[$net getWire] eq "NULL" || [wire_is_fixed $net]} {
            continue
        }
        if {[dict exists $faulty [$net getName]]} {
            lappend left [$net getName]
        } else {
            set_wire_type $net FIXED
            lappend fixed $net
        }
    }
    add_trunk_halos $block $fixed
    return [list $fixed $left]
}
