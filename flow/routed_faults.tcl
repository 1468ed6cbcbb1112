# Used by the reroute stage: faults on a routed database and the nets that must be routed again.
# The patch stage holds its own copies of the router report's reading, of crosses_macro and of the slew
# report's reading; they are to move here when that stage runs again.

# Nets named in a detailed router's report, whose every line must be understood. Returns the number of
# violations and the sorted names of the nets that they name.
proc router_report_nets {path} {
    set nets {}
    set violations 0
    set handle [open $path r]
    foreach line [split [read $handle] \n] {
        if {[regexp {^violation type: \S+$} $line]} {
            incr violations
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend nets $name
                } elseif {![regexp {^(obs|pin|blkg|inst):} $source]} {
                    error "routed_faults: unparsed source '$source' in $path"
                }
            }
        } elseif {![regexp {^\s*bbox = \([0-9.]+, [0-9.]+\) - \([0-9.]+, [0-9.]+\) on Layer \S+$|^\s*$} $line]} {
            error "routed_faults: unparsed line in $path: $line"
        }
    }
    close $handle
    set nets [lsort -unique $nets]
    if {$violations > 0 && [llength $nets] == 0} {
        error "routed_faults: the violations in $path name no net"
    }
    return [list $violations $nets]
}

# A guide on met1 to met4 that enters more than 5 um into an SRAM that the net has no pin on. An SRAM
# obstructs met1 to met4, and the detailed router runs such a net's wire straight over it. Guides to an
# SRAM's own pins reach into it.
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
    set own {}
    foreach iterm [$net getITerms] {
        lappend own [[$iterm getInst] getName]
    }
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > 4} {
            continue
        }
        set box [$guide getBox]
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

# Signal and clock nets with a guide across an SRAM.
proc nets_across_macros {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [llength [$net getGuides]] > 0 && [crosses_macro $net]} {
            lappend names [$net getName]
        }
    }
    return [lsort $names]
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
# SDC's limit. Returns a dict from net name to the timer's net.
proc nets_over_slew_limit {slew_limit corners report_prefix} {
    set slow_nets {}
    foreach corner $corners {
        set report ${report_prefix}_$corner.rpt
        report_check_types -max_slew -violators -corner $corner -digits 4 > $report
        set handle [open $report r]
        foreach line [split [read $handle] \n] {
            if {[regexp {^(\S+) +([0-9.]+) +([0-9.]+) +(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
                if {$slew <= $slew_limit} {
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
