source [file join [file dirname [info script]] .. .. flow setup.tcl]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_db $::env(MUD_SCAN_DB)
set block [ord::get_db_block]

# Chain 3 is cut at its hundredth flop, whose scan input is left open. Buffers on the way are followed,
# breadth first: on the routed netlist a flop's output also drives repair buffers toward its functional loads.
proc next_scan_flop {net} {
    set queue [list $net]
    set seen {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [$iterm getInst]
            }
            set outputs {}
            set inputs 0
            foreach other [[$iterm getInst] getITerms] {
                if {[[$other getMTerm] getSigType] in {POWER GROUND}} {
                    continue
                } elseif {[$other isOutputSignal]} {
                    lappend outputs $other
                } else {
                    incr inputs
                }
            }
            if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend queue [[lindex $outputs 0] getNet]
            }
        }
    }
    return {}
}

set net [[$block findBTerm "scan_in\[3\]"] getNet]
set position 0
while {$position < 100} {
    set flop [next_scan_flop $net]
    if {$flop eq {}} {
        error "chain 3 ends after $position flops"
    }
    incr position
    set net [[$flop findITerm Q] getNet]
}
[$flop findITerm SCD] disconnect
puts "scan_cut: scan input of [$flop getName] opened"
write_db [file join $root build checks scan_cut.odb]
