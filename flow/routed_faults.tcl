# Used by the global route, ECO, patch and reroute stages: faults on a routed database, detoured guides, and
# the nets that must be routed again.

# A detailed router's report, whose every line must be understood. Returns the number of violations, the
# sorted names of the nets that they name, and those of the nets shorted with an SRAM, which share a
# sources line with an instance of a block master.
proc router_report_faults {path block} {
    set nets {}
    set sram_nets {}
    set violations 0
    set handle [open $path r]
    foreach line [split [read $handle] \n] {
        # Types may be several words (Metal Spacing, Cut Short).
        if {[regexp {^violation type: \S.*$} $line]} {
            incr violations
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            set line_nets {}
            set with_sram 0
            # Split at white space, not as a Tcl list, which would drop the backslashes of an escaped net
            # name (u_kbest.entry_symbols\[223\], as the database spells it).
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend line_nets $name
                } elseif {[regexp {^inst:(.*)$} $source -> name]} {
                    set inst [$block findInst $name]
                    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
                        set with_sram 1
                    }
                } elseif {![regexp {^(obs|obstruction|pin|blkg):} $source]} {
                    error "routed_faults: unparsed source '$source' in $path"
                }
            }
            lappend nets {*}$line_nets
            if {$with_sram} {
                lappend sram_nets {*}$line_nets
            }
        } elseif {![regexp {^\s*bbox = \([0-9.]+, [0-9.]+\) - \([0-9.]+, [0-9.]+\) on Layer \S+$|^\s*$} $line]} {
            error "routed_faults: unparsed line in $path: $line"
        }
    }
    close $handle
    return [list $violations [lsort -unique $nets] [lsort -unique $sram_nets]]
}

# The number of violations and the nets that they name, every violation naming one.
proc router_report_nets {path} {
    lassign [router_report_faults $path [ord::get_db_block]] violations nets
    if {$violations > 0 && [llength $nets] == 0} {
        error "routed_faults: the violations in $path name no net"
    }
    return [list $violations $nets]
}

# A guide on met1 to met4 that enters more than 5 um into an SRAM that the net has no pin on. An SRAM
# obstructs met1 to met4, and the detailed router runs such a net's wire straight over it. Guides to an
# SRAM's own pins reach into it.
# A guide on any layer that enters more than 5 um into the notch, the die's northeast quarter, which lies
# outside the die: the overflow rounds took 56 of run 97's ECO-stage nets there, and the detailed router
# left them with violations at the notch edge.
proc macro_instances {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    return $macros
}

proc crosses_macro {net} {
    set block [$net getBlock]
    if {![info exists ::routed_faults_macros]} {
        set ::routed_faults_macros [macro_instances $block]
    }
    set inset [expr {5 * [$block getDbUnitsPerMicron]}]
    set die [$block getDieArea]
    set notch_x [expr {([$die xMin] + [$die xMax]) / 2 + $inset}]
    set notch_y [expr {([$die yMin] + [$die yMax]) / 2 + $inset}]
    set own {}
    foreach iterm [$net getITerms] {
        lappend own [[$iterm getInst] getName]
    }
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} {
            return 1
        }
        if {[[$guide getLayer] getRoutingLevel] > 4} {
            continue
        }
        foreach inst $::routed_faults_macros {
            if {[$inst getName] in $own} {
                continue
            }
            set macro [$inst getBBox]
            if {[$box xMax] > [$macro xMin] + $inset && [$box xMin] < [$macro xMax] - $inset
                    && [$box yMax] > [$macro yMin] + $inset && [$box yMin] < [$macro yMax] - $inset} {
                return 1
            }
        }
    }
    return 0
}

# Signal and clock nets with a guide across an SRAM or into the notch.
proc nets_across_macros {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] > 0 && [crosses_macro $net]} {
            lappend names [$net getName]
        }
    }
    return [lsort $names]
}

# DETOURED NETS
# The overflow rounds of global routing rip up whatever crosses a full tile and route it again around the
# tile, and signal nets keep those detours: 684 nets of run 47's route stage had guides longer than twice
# their half-perimeter and 300 um more, up to 6.6 mm of guides for 0.36 mm, and the worst setup path crossed
# one of them (0.79 pF, 3.4 ns). Run 81's worst path after the detailed route had 0.96 pF on such a net.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy])}]
    }
    return $length
}

proc pin_centres {net} {
    set centres {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $centres
}

proc half_perimeter {net} {
    set centres [pin_centres $net]
    if {[llength $centres] < 2} {
        return 0
    }
    set xs [lsort -integer [lmap centre $centres {lindex $centre 0}]]
    set ys [lsort -integer [lmap centre $centres {lindex $centre 1}]]
    return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# A net whose pins lie on both sides of an SRAM goes round it, and is not taken as detoured: routed again with
# three overflow rounds, 11 such nets were taken across three SRAMs and the detailed router left 164 shorts
# with the macros after 64 passes (run 53).
proc pins_span_macro {net} {
    set block [$net getBlock]
    if {![info exists ::routed_faults_macros]} {
        set ::routed_faults_macros [macro_instances $block]
    }
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    foreach inst $::routed_faults_macros {
        set macro [$inst getBBox]
        if {[lindex $xs end] > [$macro xMin] && [lindex $xs 0] < [$macro xMax]
                && [lindex $ys end] > [$macro yMin] && [lindex $ys 0] < [$macro yMax]} {
            return 1
        }
    }
    return 0
}

proc detoured {net} {
    set dbu [[$net getBlock] getDbUnitsPerMicron]
    return [expr {[guide_length $net] > 2 * [half_perimeter $net] + 300 * $dbu}]
}

# Signal nets with detoured guides whose pins don't span an SRAM.
proc detoured_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND CLOCK} && [llength [$net getGuides]] > 0 && [detoured $net]
                && ![pins_span_macro $net]} {
            lappend names [$net getName]
        }
    }
    return $names
}

# The named nets lose their wires and guides and are routed again on their own, with overflow rounds
# enough to take them round the macros. Returns the names that still have a guide across an SRAM.
proc route_nets_again {block names congestion_report} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "routed_faults: net $name is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        grt::add_net_to_route $net
    }
    if {[llength $names] == 0} {
        return {}
    }
    global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $congestion_report
    set still {}
    foreach name $names {
        if {[crosses_macro [$block findNet $name]]} {
            lappend still $name
        }
    }
    return $still
}

# Nets with a pin over the SDC's slew limit at some corner, from report_check_types, whose every line must
# be understood. Pins over an SRAM's own 0.04 ns limit only are left out: sign-off holds those pins to the
# SDC's limit. Returns a dict from net name to the timer's net; the variable named by sram_pins_var, if
# given, receives the number of pin reports left out.
proc nets_over_slew_limit {slew_limit corners report_prefix {sram_pins_var {}}} {
    if {$sram_pins_var ne {}} {
        upvar 1 $sram_pins_var sram_pins
    }
    set sram_pins 0
    set slow_nets {}
    foreach corner $corners {
        set report ${report_prefix}_$corner.rpt
        report_check_types -max_slew -violators -corner $corner -digits 4 > $report
        set handle [open $report r]
        foreach line [split [read $handle] \n] {
            if {[regexp {^(\S+) +([0-9.]+) +([0-9.]+) +(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
                if {$slew <= $slew_limit} {
                    incr sram_pins
                    continue
                }
                set pin [get_pins -quiet $name]
                set bterm [[ord::get_db_block] findBTerm $name]
                if {$pin ne {}} {
                    set net [get_nets -quiet -of_objects $pin]
                } elseif {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                    # A port: the timer takes no port in get_nets -of_objects, so its net is found by name.
                    set net [get_nets -quiet [[$bterm getNet] getName]]
                } else {
                    error "routed_faults: pin $name of $report is not in the design"
                }
                if {$net eq {}} {
                    error "routed_faults: pin $name of $report has no net"
                }
                dict set slow_nets [get_full_name $net] $net
            } elseif {![regexp {^\s*$|^max slew$|^Pin +Limit +Slew +Slack$|^-+$} $line]} {
                error "routed_faults: unparsed line in $report: $line"
            }
        }
        close $handle
    }
    return $slow_nets
}

# Nets with a pin over its capacitance limit at some corner, as a dict of the timer's net names to nets. The
# limits are the libraries' (an SRAM output pin has its own).
proc nets_over_cap_limit {corners report_prefix} {
    set heavy_nets {}
    foreach corner $corners {
        set report ${report_prefix}_$corner.rpt
        report_check_types -max_capacitance -violators -corner $corner -digits 4 > $report
        set handle [open $report r]
        foreach line [split [read $handle] \n] {
            if {[regexp {^(\S+) +([0-9.]+) +([0-9.]+) +(-[0-9.]+) \(VIOLATED\)$} $line -> name limit cap slack]} {
                set pin [get_pins -quiet $name]
                set bterm [[ord::get_db_block] findBTerm $name]
                if {$pin ne {}} {
                    set net [get_nets -quiet -of_objects $pin]
                } elseif {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
                    set net [get_nets -quiet [[$bterm getNet] getName]]
                } else {
                    error "routed_faults: pin $name of $report is not in the design"
                }
                if {$net eq {}} {
                    error "routed_faults: pin $name of $report has no net"
                }
                dict set heavy_nets [get_full_name $net] $net
            } elseif {![regexp {^\s*$|^max capacitance$|^Pin +Limit +Cap +Slack$|^-+$} $line]} {
                error "routed_faults: unparsed line in $report: $line"
            }
        }
        close $handle
    }
    return $heavy_nets
}
proc sdc_slew_limit {sdc} {
    set slew_limit {}
    set handle [open $sdc r]
    regexp -line {^set_max_transition ([0-9.]+) \[current_design\]$} [read $handle] -> slew_limit
    close $handle
    if {$slew_limit eq {}} {
        error "routed_faults: no set_max_transition for the design in $sdc"
    }
    return $slew_limit
}

# Segments of a net's routed wire in database units, as {layer x0 y0 x1 y1} with the layer's object, in the
# wire's order; vias are left out. A path, junction, short or via starts from the next point again.
proc routed_wire_segments {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {$previous ne {}} {
                lappend segments [list [$decoder getLayer] [lindex $previous 0] [lindex $previous 1] \
                    [lindex $point 0] [lindex $point 1]]
            }
            set previous $point
        } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set previous {}
        }
    }
    return $segments
}

# Length of a net's routed wire in database units, vias left out.
proc routed_wire_length {net} {
    set length 0
    foreach segment [routed_wire_segments $net] {
        lassign $segment layer x0 y0 x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

# The point of a net's routed wire, sampled every 5 um along its segments, whose distances to the two given
# points differ least. With no wire, the middle of the two points.
proc wire_midpoint {net from to} {
    lassign $from fx fy
    lassign $to tx ty
    set best [list [expr {($fx + $tx) / 2}] [expr {($fy + $ty) / 2}]]
    set step [expr {5 * [[$net getBlock] getDbUnitsPerMicron]}]
    set best_gap inf
    foreach segment [routed_wire_segments $net] {
        lassign $segment layer x0 y0 x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set samples [expr {max(1, $length / $step)}]
        for {set i 0} {$i <= $samples} {incr i} {
            set x [expr {$x0 + ($x1 - $x0) * $i / $samples}]
            set y [expr {$y0 + ($y1 - $y0) * $i / $samples}]
            set gap [expr {abs(abs($x - $fx) + abs($y - $fy) - abs($x - $tx) - abs($y - $ty))}]
            if {$gap < $best_gap} {
                set best_gap $gap
                set best [list $x $y]
            }
        }
    }
    return $best
}

# A diode beside each gate pin that check_antennas reports over the ratio, from its report, whose every line
# must be understood; legalization then places each next to its gate's cell. Returns the number of diodes.
proc diodes_beside_violating_gates {block report_path diode_master prefix} {
    set pins {}
    set net_name {}
    set pin_name {}
    set handle [open $report_path r]
    foreach line [split [read $handle] \n] {
        if {[regexp {^Net: (\S+)$} $line -> net_name]} {
            set pin_name {}
        } elseif {[regexp {^  Pin: +(\S+)/(\S+) \(\S+\)$} $line -> inst_name term_name]} {
            set pin_name [list $net_name $inst_name $term_name]
        } elseif {[regexp {\(VIOLATED\)} $line]} {
            if {$pin_name eq {}} {
                error "routed_faults: a violation without its pin in $report_path"
            }
            dict set pins $pin_name 1
        } elseif {![regexp {^\s*$|^-+$|^    Layer: \S+$|^      (Partial|Cumulative) area ratio: +[0-9.]+$|^      Required ratio: +[0-9.]+ \((Gate|Side|Cumulative|Cumulative side) area\) ?$} $line]} {
            error "routed_faults: unparsed line in $report_path: $line"
        }
    }
    close $handle
    set diode [[ord::get_db] findMaster $diode_master]
    set count 0
    foreach pin [dict keys $pins] {
        lassign $pin net_name inst_name term_name
        set gate [$block findInst $inst_name]
        set net [$block findNet $net_name]
        if {$gate eq "NULL" || $net eq "NULL"} {
            error "routed_faults: $inst_name or $net_name of $report_path is not in the database"
        }
        set inst [odb::dbInst_create $block $diode ${prefix}_$count]
        [$inst findITerm DIODE] connect $net
        $inst setLocation {*}[$gate getLocation]
        $inst setPlacementStatus PLACED
        incr count
    }
    return $count
}
