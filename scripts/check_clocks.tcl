set corner [expr {[info exists ::env(MUD_CLOCKS_CORNER)] ? $::env(MUD_CLOCKS_CORNER) : "ss_100C_1v60"}]
set mode [expr {[info exists ::env(MUD_CLOCKS_MODE)] ? $::env(MUD_CLOCKS_MODE) : "func"}]
set stage_corners [list $corner]
source [file join [file dirname [info script]] .. flow open.tcl]
set_thread_count 4

proc fail {message} {
    puts "FAIL check_clocks: $message"
    exit 1
}

# LIMITS
# A limit given in the environment may only be tighter.
set max_latency 3.5
set max_skew 0.6
foreach {name variable} {MUD_CLOCKS_MAX_LATENCY max_latency MUD_CLOCKS_MAX_SKEW max_skew} {
    if {[info exists ::env($name)]} {
        if {![string is double -strict $::env($name)] || $::env($name) > [set $variable]} {
            fail "$name = $::env($name) is no tighter than [set $variable] ns"
        }
        set $variable $::env($name)
    }
}

set sdc_files {func mud.sdc shift mud_shift.sdc}
if {![dict exists $sdc_files $mode]} {
    fail "mode '$mode' is neither func nor shift"
}
if {$corner ni $corners} {
    fail "corner '$corner' is not one of $corners"
}
set db_path [expr {[info exists ::env(MUD_CLOCKS_DB)] ? $::env(MUD_CLOCKS_DB) : "$build_dir/6_final.odb"}]
if {![file exists $db_path]} {
    fail "$db_path is missing"
}
read_db $db_path
set block [ord::get_db_block]

# CLOCK NETWORK
# Each clock port is followed through buffers, inverters and clock gates. Register and SRAM clock pins
# are the sinks, and every pin met on the way belongs to the tree.
proc clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {[$iterm isInputSignal] && [string match -nocase clk* $pin]}]
    }
    return [expr {$pin in {CLK CLK_N GATE GATE_N} && ![regexp {__s?dlclkp_} [$master getName]]}]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set ports {}
set handle [open [file join $root sdc [dict get $sdc_files $mode]] r]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*create_clock\s.*-name\s+(\w+)\s.*\[get_ports\s+\{?(\w+)\}?\]} $line -> clock port]} {
        dict set ports $clock $port
    }
}
close $handle
if {[dict size $ports] == 0} {
    fail "no create_clock on a port in [dict get $sdc_files $mode]"
}

set reached {}
dict for {clock port} $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port has no net"
    }
    set sinks($clock) {}
    set tree($clock) {}
    set visited {}
    set queue [list [$bterm getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            lappend tree($clock) [pin_name $iterm]
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set inputs 0
            set outputs {}
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                }
                if {[$other isOutputSignal]} {
                    lappend outputs $other
                } else {
                    incr inputs
                }
            }
            if {[clock_pin $iterm]} {
                lappend sinks($clock) [pin_name $iterm]
                dict set reached $iterm 1
            } elseif {[regexp {__s?dlclkp_} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {![$master isBlock] && $inputs == 1 && [llength $outputs] == 1} {
                lappend queue [[lindex $outputs 0] getNet]
            }
        }
        set queue [lsearch -all -inline -not -exact $queue NULL]
    }
}

# Every register and SRAM clock pin must hang on a tree.
set unreached {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[clock_pin $iterm] && ![dict exists $reached $iterm]} {
            lappend unreached [pin_name $iterm]
        }
    }
}

# CONSTRAINTS
# Clock-path slew limits are taken from the SDC as it is read.
set ::clock_tree_built 1
set clock_slew_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_slew_limits
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -regexp $args {^-}]
        foreach clock [lindex $values 1] {
            dict set clock_slew_limits [get_name $clock] [lindex $values 0]
        }
    }
    return [sdc_set_max_transition {*}$args]
}
read_sdc [file join $root sdc [dict get $sdc_files $mode]]
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition

# PARASITICS
# A routed clock tree is extracted with the corner's rules and the result kept for the other mode.
set clock_wires 0
dict for {clock port} $ports {
    if {[[[$block findBTerm $port] getNet] getWire] ne "NULL"} {
        incr clock_wires
    }
}
set spef [file join $root build checks clocks [file rootname [file tail $db_path]]_$corner.spef]
if {[info exists ::env(MUD_CLOCKS_SPEF)]} {
    read_spef $::env(MUD_CLOCKS_SPEF)
    set parasitics "read from $::env(MUD_CLOCKS_SPEF)"
} elseif {$clock_wires > 0} {
    if {![file exists $spef] || [file mtime $spef] < [file mtime $db_path]} {
        file mkdir [file dirname $spef]
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rc_rules($corner)
        write_spef $spef
        # Extraction alone leaves the timer without the wires: without this read, the first session of a
        # corner measured the tree with no wire load (ss: 2.28 to 3.34 ns instead of 4.07 to 4.98 ns, run 49).
        read_spef $spef
        set parasitics "extracted with [file tail $rc_rules($corner)]"
    } else {
        read_spef $spef
        set parasitics "extracted with [file tail $rc_rules($corner)], from [file tail $spef]"
    }
} else {
    set_flow_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement, no routing"
}

# MEASURE
# Pin properties crash on a timing graph that was never built, so one report builds it first.
report_worst_slack -max > /dev/null
proc pin_value {name property} {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
        fail "STA knows no pin $name"
    }
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        fail "$name has no $property (is it clocked?)"
    }
    return $value
}

set problems {}
puts "corner $corner, mode $mode, [file tail $db_path], parasitics $parasitics"
puts [format "%-9s %6s %6s %10s %10s %8s %10s %10s  %s" clock sinks srams "latency" "min" skew "tree slew" "slew max" "latest sink"]
dict for {clock port} $ports {
    set latest {}
    set earliest {}
    set srams 0
    foreach name $sinks($clock) {
        set arrival [pin_value $name arrival_max_rise]
        if {$latest eq {} || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
        if {$earliest eq {} || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
        if {[regexp {/clk[0-9]$} $name]} {
            incr srams
        }
    }
    if {$latest eq {}} {
        lappend problems "$clock reaches no sink"
        continue
    }
    set latency [lindex $latest 0]
    set skew [expr {$latency - [lindex $earliest 0]}]

    set slew_limit [expr {[dict exists $clock_slew_limits $clock] ? [dict get $clock_slew_limits $clock] : {}}]
    set worst_slew {}
    set slow_pins {}
    foreach name [lsort -unique $tree($clock)] {
        set slew [expr {max([pin_value $name slew_max_rise], [pin_value $name slew_max_fall])}]
        if {$worst_slew eq {} || $slew > [lindex $worst_slew 0]} {
            set worst_slew [list $slew $name]
        }
        if {$slew_limit ne {} && $slew > $slew_limit} {
            lappend slow_pins $name
        }
    }
    puts [format "%-9s %6d %6d %10.3f %10.3f %8.3f %10.3f %10s  %s" $clock [llength $sinks($clock)] $srams \
        $latency [lindex $earliest 0] $skew [lindex $worst_slew 0] [expr {$slew_limit eq {} ? "none" : $slew_limit}] [lindex $latest 1]]

    if {$latency > $max_latency} {
        lappend problems [format "%s: insertion delay %.3f ns at %s, limit %.3f" $clock $latency [lindex $latest 1] $max_latency]
    }
    if {$skew > $max_skew} {
        lappend problems [format "%s: skew %.3f ns between %s and %s, limit %.3f" $clock $skew [lindex $earliest 1] [lindex $latest 1] $max_skew]
    }
    if {[llength $slow_pins] > 0} {
        lappend problems [format "%s: %d tree pins above the clock-path slew limit of %s ns, worst %.3f at %s" \
            $clock [llength $slow_pins] $slew_limit {*}$worst_slew]
    }
}
if {[dict size $clock_slew_limits] == 0} {
    puts "the SDC sets no clock-path slew limit"
}
if {[llength $unreached] > 0} {
    lappend problems "[llength $unreached] register or SRAM clock pins hang on no clock tree: [lrange $unreached 0 4]"
}

if {[llength $problems] > 0} {
    foreach problem $problems {
        puts "FAIL   $problem"
    }
    fail "$corner $mode, [llength $problems] failures"
}
puts "PASS check_clocks: $corner $mode, insertion delay within $max_latency ns and skew within $max_skew ns"
exit 0
