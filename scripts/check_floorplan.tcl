source [file join [file dirname [info script]] .. flow setup.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

set placed_path [expr {[info exists ::env(MUD_CHECK_DB)] ? $::env(MUD_CHECK_DB) : "$build_dir/3_place.odb"}]
set floorplan_path [expr {[info exists ::env(MUD_FLOORPLAN_DB)] ? $::env(MUD_FLOORPLAN_DB) : "$build_dir/2_floorplan.odb"}]
foreach path [list $placed_path $floorplan_path] {
    if {![file exists $path]} {
        puts "FAIL $path is missing"
        exit 1
    }
}
read_db $placed_path
set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc report {name problems} {
    global failures
    if {[llength $problems] == 0} {
        puts "CHECK $name: PASS"
        return
    }
    incr failures
    puts "CHECK $name: FAIL"
    foreach problem [lrange $problems 0 19] {
        puts "FAIL   $problem"
    }
    if {[llength $problems] > 20} {
        puts "FAIL   ... [expr {[llength $problems] - 20}] more"
    }
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# OUTLINE
# The die is the L: its bounding box and the notch corner, in um.
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set notch_die {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set x [um [$point getX]]
    set y [um [$point getY]]
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
        set notch_die [list $x $y]
    }
}
set problems {}
if {$notch_die eq {}} {
    lappend problems "the die is no L: it has no inner corner"
    set notch_die [list $die_x1 $die_y1]
}
lassign $notch_die die_notch_x die_notch_y
set notch_x [expr {$die_notch_x - ($core_x0 - $die_x0)}]
set notch_y [expr {$die_notch_y - ($core_y0 - $die_y0)}]
set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
if {abs($ratio - $aspect_ratio) > 0.005} {
    lappend problems [format "bounding box %.2f x %.2f um is %.4f:1, not %.2f:1" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio $aspect_ratio]
}
if {abs($die_notch_x - ($die_x0 + $die_x1) / 2.0) > 1.0 || abs($die_notch_y - ($die_y0 + $die_y1) / 2.0) > 1.0} {
    lappend problems "the notch corner ($die_notch_x, $die_notch_y) does not cut out the northeast quarter"
}
report outline $problems

# FROZEN OUTLINE
# RTL freeze fixes the floorplan to the outline of the frozen netlist (specification, RTL freeze): the die's
# bounding box and notch corner, in um.
set frozen [dict create x0 0.0 y0 0.0 x1 3790.40 y1 2529.60 notch_x 1895.20 notch_y 1264.80]
set measured [dict create x0 $die_x0 y0 $die_y0 x1 $die_x1 y1 $die_y1 notch_x $die_notch_x notch_y $die_notch_y]
set problems {}
dict for {name want} $frozen {
    set have [dict get $measured $name]
    if {abs($have - $want) > 0.001} {
        lappend problems [format "die %s is %.2f um, the frozen outline has %.2f um" $name $have $want]
    }
}
report frozen_outline $problems

proc in_core_l {x0 y0 x1 y1} {
    global core_x0 core_y0 core_x1 core_y1 notch_x notch_y
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        return 0
    }
    return [expr {!($x1 > $notch_x + 1e-6 && $y1 > $notch_y + 1e-6)}]
}

# UTILIZATION AT THE FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_l_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
set utilization [expr {($cell_area + $macro_area) / $core_l_area}]
puts [format "utilization: cells %.0f um2, macros %.0f um2, L core %.0f um2, %.2f%%" $cell_area $macro_area $core_l_area [expr {100 * $utilization}]]
set problems {}
if {abs($utilization - $target_utilization) > 0.005} {
    lappend problems [format "utilization %.2f%% is not %.0f%% within 0.5 points" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
report utilization $problems

# MACROS
# Every macro keeps channel_min to the core edge and to its neighbours, and channel_data where two
# data faces (north and south in every orientation used) meet.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set problems {}
if {[llength $macros] < 8} {
    lappend problems "[llength $macros] macros, expected at least 8"
}
foreach inst $macros {
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[[$inst getBBox] xMin] % 5 != 0 || [[$inst getBBox] yMin] % 5 != 0} {
        lappend problems "$name is off the manufacturing grid"
    }
    if {![in_core_l [expr {$x0 - $channel_min}] [expr {$y0 - $channel_min}] [expr {$x1 + $channel_min}] [expr {$y1 + $channel_min}]]} {
        lappend problems [format "%s at (%.2f %.2f) (%.2f %.2f) is nearer than %.0f um to the core edge" $name $x0 $y0 $x1 $y1 $channel_min]
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [lindex $macros $i]
        set b [lindex $macros $j]
        lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
        lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
        set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
        if {$gap_x < 0 && $gap_y < 0} {
            lappend problems "[$a getName] overlaps [$b getName]"
        } elseif {$gap_x < 0 && $gap_y < $channel_data - 1e-6} {
            lappend problems [format "%s and %s: data channel %.2f um, under %.0f" [$a getName] [$b getName] $gap_y $channel_data]
        } elseif {$gap_y < 0 && $gap_x < $channel_min - 1e-6} {
            lappend problems [format "%s and %s: channel %.2f um, under %.0f" [$a getName] [$b getName] $gap_x $channel_min]
        } elseif {$gap_x >= 0 && $gap_y >= 0 && max($gap_x, $gap_y) < $channel_min - 1e-6} {
            lappend problems [format "%s and %s: corner gap %.2f um, under %.0f" [$a getName] [$b getName] [expr {max($gap_x, $gap_y)}] $channel_min]
        }
    }
}
report macro_channels $problems

# KEEP-OUTS
set problems {}
foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] rx0 ry0 rx1 ry1
    if {$rx1 - $rx0 < $row_min_width - 1e-6} {
        lappend problems [format "row %s is %.2f um long, under %.0f" [$row getName] [expr {$rx1 - $rx0}] $row_min_width]
    }
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$rx1 > $x0 - $macro_halo + 1e-6 && $rx0 < $x1 + $macro_halo - 1e-6 && $ry1 > $y0 - $macro_halo + 1e-6 && $ry0 < $y1 + $macro_halo - 1e-6} {
            lappend problems "row [$row getName] enters the halo of [$inst getName]"
        }
    }
}
report keep_outs $problems

# ORIENTATIONS
set problems {}
set column {}
foreach inst $macros {
    if {[string match *_buffer* [$inst getName]]} {
        lappend column [list [um [[$inst getBBox] yMin]] $inst]
    }
}
set column [lsort -real -index 0 $column]
if {[llength $column] != [llength $buffer_column]} {
    lappend problems "[llength $column] input buffers, expected [llength $buffer_column]"
}
foreach entry $column role $buffer_column orient $buffer_orient {
    if {$entry eq {}} {
        continue
    }
    set inst [lindex $entry 1]
    if {![string match *$role* [$inst getName]]} {
        lappend problems "[$inst getName] stands where the column needs a $role"
    }
    if {[$inst getOrient] ne $orient} {
        lappend problems "[$inst getName] is [$inst getOrient], planned $orient"
    }
}
set banks {}
foreach inst $macros {
    if {[string match *factor_bank* [$inst getName]]} {
        lappend banks $inst
    }
}
set bank_xs [lsort -real -unique [lmap inst $banks {um [[$inst getBBox] xMin]}]]
set bank_ys [lsort -real -unique [lmap inst $banks {um [[$inst getBBox] yMin]}]]
if {[llength $bank_ys] != 2} {
    lappend problems "the factor banks stand in [llength $bank_ys] rows, planned 2"
}
foreach inst $banks {
    set bank_column [lsearch -real $bank_xs [um [[$inst getBBox] xMin]]]
    set bank_row [lsearch -real $bank_ys [um [[$inst getBBox] yMin]]]
    if {$bank_row > 1} {
        continue
    }
    set orient $bank_orient([expr {$bank_column % 2}],$bank_row)
    if {[$inst getOrient] ne $orient} {
        lappend problems "[$inst getName] is [$inst getOrient], planned $orient"
    }
}
report macro_orientation $problems

# PINS
set problems {}
set listed {}
set handle [open $pin_file r]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set edge [lindex $line 0]
    set placement [lindex $line 2]
    set names {}
    foreach word [lrange $line 3 end] {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> base first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set i $first} {$i != $last + $step} {incr i $step} {
                lappend names "$base\[$i\]"
            }
        } else {
            lappend names $word
        }
    }
    set previous {}
    foreach name $names {
        lappend listed $name
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            lappend problems "$name is in the pin file but is no port"
            continue
        }
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes $box
            }
        }
        if {[llength $boxes] != 1} {
            lappend problems "$name has [llength $boxes] pin shapes"
            continue
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        lassign [box_um $box] x0 y0 x1 y1
        switch $edge {
            west {set ok [expr {abs($x0 - $die_x0) < 1e-6 && $y1 <= $die_y1}]; set position $y0; set want $pin_layer_vertical_edge}
            south {set ok [expr {abs($y0 - $die_y0) < 1e-6 && $x1 <= $die_x1}]; set position $x0; set want $pin_layer_horizontal_edge}
            notch_west {set ok [expr {abs($x1 - $die_notch_x) < 1e-6 && $y0 >= $die_notch_y}]; set position $y0; set want $pin_layer_vertical_edge}
            notch_south {set ok [expr {abs($y1 - $die_notch_y) < 1e-6 && $x0 >= $die_notch_x}]; set position $x0; set want $pin_layer_horizontal_edge}
            default {set ok 0; set position 0; set want {}}
        }
        if {!$ok} {
            lappend problems [format "%s at (%.2f %.2f) is not on the %s edge" $name $x0 $y0 $edge]
        }
        if {$layer ne $want} {
            lappend problems "$name is on $layer, planned $want"
        }
        # Pins placed at their chains' ends are held to the chains in scan_pins below, not to the file's order.
        if {$placement ne "ends" && $previous ne {} && $position <= $previous} {
            lappend problems "$name is out of the pin file's order"
        }
        set previous $position
    }
}
close $handle
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
        lappend problems "port [$bterm getName] is not in the pin file"
    }
}
report pin_edges $problems

# ROUTING LAYERS
set problems {}
set lowest [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel]
set highest [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
if {[$block getMinRoutingLayer] != $lowest || [$block getMaxRoutingLayer] != $highest} {
    lappend problems "signal layers are levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], planned $lowest to $highest"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] ni {POWER GROUND} && ($level < $lowest || $level > $highest)} {
                lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach box [$wire getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
            lappend problems "net [$net getName] is routed on [$layer getName]"
            break
        }
    }
}
report routing_layers $problems

# RESERVED MET4 TRACKS
set problems {}
set met4 [$tech findLayer met4]
set pitch [expr {[[$block findTrackGrid $met4] getGridX] ne {} ? 0 : 0}]
set tracks [[$block findTrackGrid $met4] getGridX]
set reserved {}
for {set i 0} {$i < [llength $tracks]} {incr i $reserved_track_step} {
    lappend reserved [lindex $tracks $i]
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met4} {
        dict set obstructed [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set missing 0
foreach x $reserved {
    if {![dict exists $obstructed $x]} {
        incr missing
    }
}
if {$missing > 0} {
    lappend problems "$missing of [llength $reserved] reserved met4 tracks carry no obstruction"
}
set reserved_pitch [expr {$reserved_track_step * ([lindex $tracks 1] - [lindex $tracks 0])}]
set first [lindex $tracks 0]
set half_track [expr {[$met4 getWidth] / 2 + [$met4 getSpacing]}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $met4} {
                continue
            }
            set left [expr {int(floor(double([$wire xMin] - $first) / $reserved_pitch))}]
            set track [expr {$first + ($left + 1) * $reserved_pitch}]
            set low_track [expr {$first + $left * $reserved_pitch}]
            if {[$wire xMax] + $half_track > $track || [$wire xMin] - $half_track < $low_track} {
                lappend problems [format "%s strap at x %.2f um touches a reserved track" [$net getName] [um [$wire xMin]]]
            }
        }
    }
}
report reserved_tracks $problems

# SCAN
set problems {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sky130_fd_sc_hd__sdf* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^sky130_fd_sc_hd__(df|edf)} $master]} {
        lappend problems "[$inst getName] is a $master without scan"
    }
}
if {[llength $scan_flops] == 0} {
    lappend problems "no scan flops"
}
report scan_flops $problems

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

proc clock_port {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return {}
        }
    }
    return {}
}

foreach inst $scan_flops {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm CLK_N]
    }
    set domain($inst) [clock_port $pin]
}

# Repair buffers may sit between a flop and the next one's SCD, so nets are followed through them.
proc through_buffers {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            lappend ports $bterm
        }
        foreach iterm [$current getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend flops [$iterm getInst]
            } elseif {[$iterm isInputSignal] && [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)} [$master getName]]} {
                set output [[$iterm getInst] findITerm X]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return [list $flops $net $ports]
}

# A chain runs from scan_in[i] through SCD and Q to scan_out[i], on one clock, and never ends on
# a flop whose D comes from another clock, a port or a constant.
set problems {}
set visited {}
set chain_count [expr {[llength [lsearch -all [lmap b [$block getBTerms] {$b getName}] {scan_in*}]]}]
for {set index 0} {$index < $chain_count} {incr index} {
    set clock [expr {$index < $chain_count - 1 ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last {}
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        lassign [through_buffers $net] next net_end
        set net $net_end
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            lappend problems "chain $index forks at net [$net getName]"
            break
        }
        set flop [lindex $next 0]
        if {[dict exists $visited $flop]} {
            lappend problems "chain $index meets [$flop getName] a second time"
            break
        }
        dict set visited $flop 1
        if {$length == 0} {
            set chain_first($index) $flop
        }
        if {$domain($flop) ne $clock} {
            lappend problems "chain $index on $clock passes [$flop getName] on '$domain($flop)'"
        }
        incr length
        set last $flop
        set net [[$flop findITerm Q] getNet]
    }
    set ends 0
    if {$net ne "NULL"} {
        foreach bterm [lindex [through_buffers $net] 2] {
            if {[$bterm getName] eq "scan_out\[$index\]"} {
                set ends 1
            }
        }
    }
    if {!$ends} {
        lappend problems "chain $index does not reach scan_out\[$index\]"
    }
    if {$last ne {}} {
        set driver [net_driver [[$last findITerm D] getNet]]
        set first_stage [expr {$driver eq {}}]
        if {!$first_stage} {
            set source [$driver getInst]
            if {[string match sky130_fd_sc_hd__conb_* [[$source getMaster] getName]]} {
                set first_stage 1
            } elseif {[info exists domain($source)] && $domain($source) ne $domain($last)} {
                set first_stage 1
            }
        }
        if {$first_stage} {
            lappend problems "chain $index ends on [$last getName], a synchronizer's first stage"
        }
    }
    if {$last ne {}} {
        set chain_last($index) $last
    }
    puts "chain $index on $clock: $length flops"
}
if {[dict size $visited] != [llength $scan_flops]} {
    lappend problems "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are on no chain"
}
report scan_chains $problems

# Each scan pin stands on the south edge within scan_pin_reach of its chain's first or last flop in x. A pin
# yields to another group's pins: scan_in[7] stood 35 um from its flop beside the soft bits (run 78).
set scan_pin_reach 60.0
set problems {}
for {set index 0} {$index < $chain_count} {incr index} {
    foreach {name ends} [list "scan_in\[$index\]" chain_first "scan_out\[$index\]" chain_last] {
        if {![info exists ${ends}($index)]} {
            lappend problems "chain $index has no flops"
            continue
        }
        set flop [set ${ends}($index)]
        set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
        set flop_box [$flop getBBox]
        set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]]
        set flop_x [um [expr {([$flop_box xMin] + [$flop_box xMax]) / 2.0}]]
        if {[$pin_box yMin] != 0 || abs($pin_x - $flop_x) > $scan_pin_reach} {
            lappend problems [format "%s at x %.2f um is %.0f um from %s" $name $pin_x [expr {abs($pin_x - $flop_x)}] [$flop getName]]
        }
    }
}
report scan_pins $problems

if {$failures > 0} {
    puts "FAIL check_floorplan: $failures checks failed on [file tail $placed_path]"
    exit 1
}
puts "PASS check_floorplan: [file tail $placed_path]"
exit 0
