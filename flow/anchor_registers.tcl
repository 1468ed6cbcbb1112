# PIPELINE REGISTERS AT THEIR LOGIC
# The engine's bank address registers feed only the factor bank's own address registers, so after
# global placement each sat anywhere on the line between the engine and its bank (run 25 put
# engine_bank_address[24] at the core's south edge, 1.9 mm from the logic that drives it), and its
# deep address logic then had a long wire on top. Each one moves to the cell that drives its D pin
# before legalization; the wire to the bank then has the next cycle to itself.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match {engine_bank_address*_reg} [$inst getName]]} {
        continue
    }
    set d_net [[$inst findITerm D] getNet]
    set driver [expr {$d_net eq "NULL" ? "NULL" : [$d_net getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
        error "anchor_registers: [$inst getName] has no standard cell driving its D pin"
    }
    $inst setLocation {*}[[$driver getInst] getLocation]
    incr moved
}
if {$moved == 0} {
    error "anchor_registers: no engine_bank_address register found"
}
puts "anchor_registers: $moved engine_bank_address registers moved to their D drivers"

# OUTPUT REGISTERS AT THE MACRO
# An SRAM drives its read data after the falling edge, and the register behind each read data pin
# captures it on the next rising edge, so the wire from the pin to the register has half a cycle
# after the macro's access time. Placed by wirelength alone, a register sits near the logic that its
# output feeds: run 109 put engine_bank_read_data[57] 25 repeaters from factor bank 2's dout0[9],
# 5.69 ns from the pin to the D pin at ss. Each register whose D pin is the only load of a macro's
# output pin moves onto that pin before legalization; the wire from the register to the logic then
# has a whole cycle.
set at_macro 0
set other_loads 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [$load getInst] ne $inst} {
                lappend loads $load
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        set load [lindex $loads 0]
        if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"
                || [[[$load getInst] getMaster] isBlock]} {
            incr other_loads
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        if {!$found} {
            error "anchor_registers: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
        }
        set register [$load getInst]
        $register setLocation $pin_x $pin_y
        if {[$register getPlacementStatus] eq "NONE"} {
            $register setPlacementStatus PLACED
        }
        incr at_macro
    }
}
if {$at_macro == 0} {
    error "anchor_registers: no macro output pin drives a register's D pin alone"
}
puts "anchor_registers: $at_macro registers moved onto the macro output pins that drive them;\
    $other_loads macro output nets with other loads left"
