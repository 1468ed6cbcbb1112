# Shared by the ECO and patch stages: the nets that a change to a routed database touched.

# Each cell's master and location, and each net's pins, before the change.
proc layout_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    }
    return [list $cells $nets]
}

# Nets whose pins changed, or one of whose cells is new, resized or moved, lose their wires, so that the
# router takes them up again. Returns how many signal and clock nets were touched.
proc drop_changed_wires {block snapshot} {
    lassign $snapshot cells nets
    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $nets $name]
            || [dict get $nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set key [$inst getName]
            if {$changed || ![dict exists $cells $key]
                    || [dict get $cells $key] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                set changed 1
                break
            }
        }
        if {$changed && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr touched $changed
    }
    return $touched
}
