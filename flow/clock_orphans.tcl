# Used by the reroute stage: what the patch stage's clock leaf splits left behind on the old leaf nets.
#
# A split moves far registers to a leaf buffer of their own, but the antenna diodes that the earlier antenna
# repairs put beside those registers stay on the old leaf net, and its routed wire still runs out to them:
# in run 70, leaf 13 of llr_clk reached four diodes up to 340 um west of its buffer on met1, and its
# registers saw up to 163.67 ps of clock-pin slew at tt against 150 ps. A leaf buffer whose registers all
# moved is left driving only diodes and clock load cells (three in run 69), and its net then counts as a trunk
# net under the clock rule.

proc orphan_iterm_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc orphan_is_diode {inst} {
    return [string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]
}

# A clock load cell: no output pin of it is connected.
proc orphan_is_dummy_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

# Clock pins of registers, clock gates and SRAMs on clock nets that a clock buffer drives, as
# {net pin x y}.
proc orphan_clock_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]
                    && [string match sky130_fd_sc_hd__clkbuf_* [[[$iterm getInst] getMaster] getName]]} {
                set buffered 1
            }
        }
        if {!$buffered} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
                lappend pins [list $net $iterm {*}[orphan_iterm_center $iterm]]
            }
        }
    }
    return $pins
}

# Each diode on a buffered clock net with no clock pin of its net within near_um moves to the net of the
# nearest clock pin within near_um, or is removed where none is that near. Returns {moved removed}.
proc move_orphan_clock_diodes {block near_um} {
    set near [expr {$near_um * [$block getDbUnitsPerMicron]}]
    set pins [orphan_clock_pins $block]
    set by_net [dict create]
    foreach pin $pins {
        dict lappend by_net [[lindex $pin 0] getName] $pin
    }
    set moved 0
    set removed 0
    foreach name [dict keys $by_net] {
        set net [$block findNet $name]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![orphan_is_diode $inst]} {
                continue
            }
            lassign [orphan_iterm_center $iterm] x y
            set own_nearest inf
            foreach pin [dict get $by_net $name] {
                set distance [expr {abs([lindex $pin 2] - $x) + abs([lindex $pin 3] - $y)}]
                set own_nearest [expr {min($own_nearest, $distance)}]
            }
            if {$own_nearest <= $near} {
                continue
            }
            set best {}
            set best_distance inf
            foreach pin $pins {
                set distance [expr {abs([lindex $pin 2] - $x) + abs([lindex $pin 3] - $y)}]
                if {$distance < $best_distance} {
                    set best $pin
                    set best_distance $distance
                }
            }
            if {$best ne {} && $best_distance <= $near} {
                set target [lindex $best 0]
                $iterm disconnect
                $iterm connect $target
                puts "clock_orphans: [$inst getName] moves from $name to [$target getName]\
                    ([format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from\
                    [[[lindex $best 1] getInst] getName])"
                incr moved
            } else {
                puts "clock_orphans: [$inst getName] on $name is removed, with no clock pin within $near_um um"
                odb::dbInst_destroy $inst
                incr removed
            }
        }
    }
    return [list $moved $removed]
}

# Clock buffers whose net drives only diodes and clock load cells, or nothing, are removed with those loads
# and the net. Returns the names of the buffers removed.
proc remove_empty_clock_buffers {block} {
    set removed {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver {}
        set loads {}
        set other 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver $inst
            } elseif {[orphan_is_diode $inst] || [orphan_is_dummy_load $inst]} {
                lappend loads $inst
            } else {
                incr other
            }
        }
        if {$driver eq {} || $other > 0 || [llength [$net getBTerms]] > 0
                || ![string match sky130_fd_sc_hd__clkbuf_* [[$driver getMaster] getName]]} {
            continue
        }
        puts "clock_orphans: [$driver getName] drives [$net getName] with no clock pin and\
            [llength $loads] diodes and load cells: removed with them"
        foreach inst $loads {
            odb::dbInst_destroy $inst
        }
        lappend removed [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    return $removed
}
