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
