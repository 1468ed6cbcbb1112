# SETTINGS
# The structure and its delay budget are in the floorplan notes (Clocking). Leaf loads keep the clock-pin
# slew under 0.15 ns at tt, where sdlclkp_4 and clkbuf_4 reach it at about 0.047 pF. The estimate runs
# below the timer's on sparse leaves, so the limit keeps 0.007 pF in hand (at 0.045 pF, 36 clock pins of
# run 97's placement were over 0.15 ns at tt before repair; at 0.040, 14).
set clock_leaf_registers 16               ;# clock pins under one leaf driver at most
set clock_leaf_load 0.040                 ;# estimated load of a clock gate copy at most, pF
set clock_free_leaf_load 0.040            ;# estimated load of a clkbuf_4 leaf at most, pF
set clock_level_fanout {16 12}            ;# drivers under a branch buffer and under a region tap at most
set clock_level_load {0.22 0.3}           ;# their estimated loads at most, pF
set clock_trunk_fanout 5                  ;# region taps or trunk buffers under one trunk buffer
set clock_top_fanout 10                   ;# first-level trunk buffers under the root at most
set clock_trunk_share 0.35                ;# an upper trunk buffer's share of the way to its taps
set clock_trunk_segment 5000.0            ;# longest trunk wire that one buffer drives, um
set clock_root_split 1                    ;# one root buffer at the pin for each first-level trunk buffer
set clock_balance_skew 0.2                ;# balance subtrees to this much below the latest clock pin, ns
set clock_balance_rounds 12
set clock_balance_slew 0.6                ;# no smaller cell where its output slew passes this, ns (the limit is 0.75)
# A pad's input and output are both trunk nets. clkbuf_8 keeps its A pin (x 0.085 to 0.4 um) and X pin
# (from 1.42 um) three met2 tracks apart, so their met3 via pads clear the trunk rule's double spacing;
# clkbuf_2 pads, whose pins stand two tracks apart, left 0.59 um between them in run 102.
set clock_pad_buffer sky130_fd_sc_hd__clkbuf_8    ;# a stage added ahead of an early subtree at its smallest cell
set clock_pad_delay 0.32                  ;# more than that stage's delay at ss (0.16 to 0.28 ns in the library at a pad's light load), so a pad never overshoots
set clock_wire_cap 0.000185               ;# pF per um, as set_wire_rc -clock in flow/open.tcl
set clock_pin_cap 0.002                   ;# a register clock pin or clock gate input, pF
set clock_buffer_pin_cap 0.007            ;# clkbuf_16 input, pF
set clock_steiner_share 0.9               ;# routed wire against the sum of distances from the centre
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_inverter sky130_fd_sc_hd__clkinv_16   ;# the last trunk level and the region taps, a pair on each path
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_4     ;# near the clock gate copies' delay at the leaf load
set clock_macro_buffer sky130_fd_sc_hd__clkbuf_2    ;# one SRAM clock pin
set clock_macro_keepout 6.0               ;# buffers stand at least this far outside an SRAM, um

proc clock_db_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "clock tree: no master $name"
    }
    return $master
}

proc clock_is_gate {inst} {
    return [string match sky130_fd_sc_hd__*dlclkp_* [[$inst getMaster] getName]]
}

proc clock_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SINKS
# Returns a dictionary from sink class to a list of clock pins: "free" for pins on the port's net, the
# gate's name for pins behind a clock gate, and "macro" for SRAM clock pins. Anything else on the
# clock (a buffer, an inverter, a gate behind a gate) stops the stage.
proc clock_sinks {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set sinks [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict lappend sinks macro $iterm
        } elseif {[clock_is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            set gated [[$inst findITerm GCLK] getNet]
            foreach load [$gated getITerms] {
                if {$load eq [$inst findITerm GCLK]} {
                    continue
                }
                if {![string match sky130_fd_sc_hd__*df* [[[$load getInst] getMaster] getName]]} {
                    error "clock tree: [[$load getInst] getName] behind gate [$inst getName] is no register"
                }
                dict lappend sinks [$inst getName] $load
            }
        } elseif {[string match sky130_fd_sc_hd__*df* [$master getName]] && [[$iterm getMTerm] getName] in {CLK CLK_N}} {
            dict lappend sinks free $iterm
        } else {
            error "clock tree: $port reaches [$inst getName] ([$master getName]/[[$iterm getMTerm] getName])"
        }
    }
    return $sinks
}

# CLUSTERS
# Estimated load of a driver at the centre of items: the sum of Manhattan distances from the centre, taken
# at clock_steiner_share for the shared wire of a routed tree, and one pin for each item.
proc clock_load {items pin_cap} {
    global clock_wire_cap clock_steiner_share
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [centre_of $items] cx cy
    set wire 0.0
    foreach item $items {
        set wire [expr {$wire + abs([lindex $item 0] - $cx) + abs([lindex $item 1] - $cy)}]
    }
    return [expr {$wire / $dbu * $clock_steiner_share * $clock_wire_cap + [llength $items] * $pin_cap}]
}

# items: list of {x y payload}. Splits at the median of the longer side until no part holds more than
# limit items or has a load over load, and returns the parts.
proc clock_clusters {items limit load pin_cap} {
    if {[llength $items] <= 1 || ([llength $items] <= $limit && [clock_load $items $pin_cap] <= $load)} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 0 : 1}]
    set items [lsort -integer -index $index $items]
    # Split so that each half fills whole clusters where it can.
    set parts [expr {max(2, int(ceil([llength $items] / double($limit))))}]
    set half [expr {int(round([llength $items] * floor($parts / 2.0) / $parts))}]
    return [concat [clock_clusters [lrange $items 0 [expr {$half - 1}]] $limit $load $pin_cap] \
        [clock_clusters [lrange $items $half end] $limit $load $pin_cap]]
}

proc clock_median {values} {
    set values [lsort -integer $values]
    set high [expr {[llength $values] / 2}]
    set low [expr {([llength $values] - 1) / 2}]
    return [expr {([lindex $values $low] + [lindex $values $high]) / 2}]
}

# A legal spot for a buffer: inside the L core and outside every SRAM by the keep-out.
proc clock_spot {x y} {
    global clock_macro_keepout
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keep [expr {int($clock_macro_keepout * $dbu)}]
    set core [$block getCoreArea]
    set margin [expr {10 * $dbu}]
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    # The notch: the die's northeast quarter.
    set die [$block getDieArea]
    set notch_x [expr {([$die xMax] - [$die xMin]) / 2}]
    set notch_y [expr {([$die yMax] - [$die yMin]) / 2}]
    if {$x > $notch_x - $margin && $y > $notch_y - $margin} {
        if {$x - ($notch_x - $margin) < $y - ($notch_y - $margin)} {
            set x [expr {$notch_x - $margin}]
        } else {
            set y [expr {$notch_y - $margin}]
        }
    }
    if {![info exists ::clock_macro_boxes]} {
        set ::clock_macro_boxes {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lappend ::clock_macro_boxes [$inst getBBox]
            }
        }
    }
    foreach box $::clock_macro_boxes {
        set x0 [expr {[$box xMin] - $keep}]
        set y0 [expr {[$box yMin] - $keep}]
        set x1 [expr {[$box xMax] + $keep}]
        set y1 [expr {[$box yMax] + $keep}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# The scan enable tree's leaf nets reach every register's SCE. A gate copy takes its SCE from the leaf net
# whose driver is nearest, where the gate's own SCE is on that tree, rather than adding its load to the
# gate's leaf net.
proc clock_test_enable_net {gate_pin x y} {
    set block [ord::get_db_block]
    if {![info exists ::clock_test_enable_drivers]} {
        set nets {}
        foreach inst [$block getInsts] {
            set pin [$inst findITerm SCE]
            if {$pin ne "NULL" && [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
                dict set nets [[$pin getNet] getName] 1
            }
        }
        set ::clock_test_enable_drivers {}
        foreach name [dict keys $nets] {
            set driver [[$block findNet $name] getFirstOutput]
            if {$driver ne "NULL"} {
                lappend ::clock_test_enable_drivers [list {*}[[$driver getInst] getLocation] $name]
            }
        }
    }
    set own [[$gate_pin getNet] getName]
    if {[lsearch -index 2 $::clock_test_enable_drivers $own] < 0} {
        return [$gate_pin getNet]
    }
    set nearest $own
    set nearest_distance inf
    foreach driver $::clock_test_enable_drivers {
        lassign $driver dx dy name
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $name
            set nearest_distance $distance
        }
    }
    return [$block findNet $nearest]
}

# Nets take a suffix: Verilator rejects an instance and a wire of the same name in the written netlist.
# The output pin of a tree cell: X of a buffer, Y of an inverter.
proc clock_output {inst} {
    set iterm [$inst findITerm X]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm Y]
    }
    return $iterm
}

proc clock_new_net {name} {
    set block [ord::get_db_block]
    set name ${name}_net
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "clock tree: net $name exists"
    }
    $net setSigType CLOCK
    return $net
}

proc clock_new_buffer {master_name name x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [clock_db_master $master_name] $name]
    if {$inst eq "NULL"} {
        error "clock tree: instance $name exists"
    }
    lassign [clock_spot $x $y] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    return $inst
}

# Builds the tree of one clock port. Returns a summary line.
proc build_clock_tree {port} {
    global clock_leaf_registers clock_leaf_load clock_free_leaf_load clock_level_fanout clock_level_load clock_top_fanout
    global clock_trunk_segment clock_buffer clock_leaf_buffer clock_trunk_fanout
    global clock_macro_buffer clock_pin_cap clock_buffer_pin_cap clock_trunk_share
    global clock_root_split clock_inverter
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port_net [[$block findBTerm $port] getNet]
    set sinks [clock_sinks $port]
    set counts {}
    dict for {class pins} $sinks {
        lappend counts "$class [llength $pins]"
    }
    puts "clock_tree: $port sinks: [join $counts {, }]"

    # LEAVES
    # drivers: list of {x y inst} whose input pin is to be driven by the level above.
    set drivers {}
    set leaf_count 0
    set clone_count 0
    dict for {class pins} $sinks {
        if {$class eq "macro"} {
            # One buffer beside each SRAM clock pin, outside the macro on the pin's face.
            foreach iterm $pins {
                lassign [clock_pin_centre $iterm] x y
                set name ${port}_leaf_$leaf_count
                set net [clock_new_net $name]
                set inst [clock_new_buffer $clock_macro_buffer ${name}_buffer $x $y $port_net]
                $iterm disconnect
                $iterm connect $net
                [clock_output $inst] connect $net
                lappend drivers [list {*}[$inst getLocation] $inst]
                incr leaf_count
            }
            continue
        }
        set items [lmap iterm $pins {list {*}[clock_pin_centre $iterm] $iterm}]
        set clusters [clock_clusters $items $clock_leaf_registers \
            [expr {$class eq "free" ? $clock_free_leaf_load : $clock_leaf_load}] $clock_pin_cap]
        set first 1
        foreach cluster $clusters {
            lassign [centre_of $cluster] x y
            if {$class eq "free"} {
                set name ${port}_leaf_$leaf_count
                set net [clock_new_net $name]
                set inst [clock_new_buffer $clock_leaf_buffer ${name}_buffer $x $y $port_net]
                [clock_output $inst] connect $net
            } else {
                # Gated: the first cluster keeps the gate itself, the others get copies of it.
                set gate [$block findInst $class]
                if {$first} {
                    set inst $gate
                    set net [[$gate findITerm GCLK] getNet]
                    $net setSigType CLOCK
                    lassign [clock_spot $x $y] gx gy
                    $inst setLocation $gx $gy
                } else {
                    set inst [odb::dbInst_create $block [$gate getMaster] ${class}_copy_$clone_count]
                    lassign [clock_spot $x $y] gx gy
                    $inst setLocation $gx $gy
                    $inst setPlacementStatus PLACED
                    [$inst findITerm GATE] connect [[$gate findITerm GATE] getNet]
                    [$inst findITerm SCE] connect [clock_test_enable_net [$gate findITerm SCE] $gx $gy]
                    set net [clock_new_net ${class}_copy_$clone_count]
                    [$inst findITerm GCLK] connect $net
                    [$inst findITerm CLK] connect $port_net
                    incr clone_count
                }
                set first 0
            }
            foreach item $cluster {
                set iterm [lindex $item 2]
                if {[$iterm getNet] ne $net} {
                    $iterm disconnect
                    $iterm connect $net
                }
            }
            lappend drivers [list {*}[$inst getLocation] $inst]
            incr leaf_count
        }
    }
    puts "clock_tree: $port has $leaf_count leaf drivers, $clone_count of them copies of clock gates"

    # LOCAL LEVELS
    # Branch buffers, then region taps, group the drivers below them under a fanout and a load limit,
    # each at the centre of its loads. connections: list of {level parent_inst child_inst}, wired once
    # the repeater counts are known.
    set local_levels [llength $clock_level_fanout]
    set connections {}
    set buffer_count 0
    for {set level 0} {$level < $local_levels} {incr level} {
        set fanout [lindex $clock_level_fanout $level]
        set load [lindex $clock_level_load $level]
        set pin_cap [expr {$level == 0 ? $clock_pin_cap : $clock_buffer_pin_cap}]
        set parents {}
        set clusters [clock_clusters $drivers $fanout $load $pin_cap]
        # INVERTER PAIR
        # Where the taps need a trunk level (more taps than the root's arms), the taps and the last trunk
        # level are clkinv_16: at the trunk's loads of 0.2 to 0.6 pF an inverter stage takes about 0.25 ns less
        # than a clkbuf_16 stage at ss, and every clock pin still sees the port's edge through two inversions.
        set master $clock_buffer
        if {$level == $local_levels - 1 && [llength $clusters] > $clock_top_fanout} {
            set master $clock_inverter
        }
        foreach cluster $clusters {
            lassign [centre_of $cluster] x y
            set inst [clock_new_buffer $master ${port}_level${level}_$buffer_count $x $y $port_net]
            incr buffer_count
            foreach item $cluster {
                lappend connections [list $level $inst [lindex $item 2]]
            }
            lappend parents [list {*}[$inst getLocation] $inst]
        }
        set drivers $parents
    }

    # TRUNK
    # From the root buffer at the port down to the region taps, in as many levels as the fanouts need for
    # every tap. Each trunk buffer drives a group of the taps below it.
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set root [clock_new_buffer $clock_buffer ${port}_root_buffer [$pin_box xMin] [$pin_box yMin] $port_net]
    set trunk_levels 0
    while {$clock_top_fanout * pow($clock_trunk_fanout, $trunk_levels) < [llength $drivers]} {
        incr trunk_levels
    }
    set inverted [expr {$trunk_levels > 0}]
    set pending [list [list $root $drivers $trunk_levels]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry parent taps remaining
        set level [expr {$local_levels + $remaining}]
        if {$remaining == 0} {
            foreach tap $taps {
                lappend connections [list $level $parent [lindex $tap 2]]
            }
            continue
        }
        set fanout [expr {$parent eq $root ? $clock_top_fanout : $clock_trunk_fanout}]
        set limit [expr {int(ceil([llength $taps] / double($fanout)))}]
        lassign [$parent getLocation] px py
        foreach group [clock_clusters $taps $limit 1e9 0] {
            # The last trunk level stands at the median of its parent and its taps. A level above it stands
            # a share of the way from its parent to the median of its taps.
            if {$remaining == 1} {
                set xs [concat $px [lmap tap $group {lindex $tap 0}]]
                set ys [concat $py [lmap tap $group {lindex $tap 1}]]
                set x [clock_median $xs]
                set y [clock_median $ys]
            } else {
                set x [expr {int($px + ([clock_median [lmap tap $group {lindex $tap 0}]] - $px) * $clock_trunk_share)}]
                set y [expr {int($py + ([clock_median [lmap tap $group {lindex $tap 1}]] - $py) * $clock_trunk_share)}]
            }
            set master [expr {$inverted && $remaining == 1 ? $clock_inverter : $clock_buffer}]
            set inst [clock_new_buffer $master ${port}_trunk[expr {$remaining - 1}]_$buffer_count $x $y $port_net]
            incr buffer_count
            # Split root: the port drives a root buffer for each arm, so no root net carries all the arms.
            set driver $parent
            if {$parent eq $root && $clock_root_split && [info exists root_arms]} {
                set driver [clock_new_buffer $clock_buffer ${port}_root_buffer_$root_arms [$pin_box xMin] [$pin_box yMin] $port_net]
            }
            if {$parent eq $root} {
                incr root_arms
            }
            lappend connections [list $level $driver $inst]
            lappend pending [list $inst $group [expr {$remaining - 1}]]
        }
    }
    set top_level [expr {$local_levels + $trunk_levels}]

    # REPEATERS
    # Per level, the number of repeaters that the longest connection needs.
    set segment [expr {$clock_trunk_segment * $dbu}]
    foreach connection $connections {
        lassign $connection level parent child
        lassign [$parent getLocation] px py
        lassign [$child getLocation] cx cy
        set length [expr {abs($px - $cx) + abs($py - $cy)}]
        set needed [expr {int(ceil($length / $segment)) - 1}]
        if {![info exists repeaters($level)] || $needed > $repeaters($level)} {
            set repeaters($level) $needed
        }
    }
    set repeater_count 0
    set net_of($root) [clock_new_net ${port}_root]
    [clock_output $root] connect $net_of($root)
    # Parents are wired from the top down, so that each parent's output net exists before its children.
    foreach connection [lsort -integer -decreasing -index 0 $connections] {
        lassign $connection level parent child
        if {![info exists net_of($parent)]} {
            set net_of($parent) [clock_new_net [$parent getName]]
            [clock_output $parent] connect $net_of($parent)
        }
        lassign [$parent getLocation] px py
        lassign [$child getLocation] cx cy
        set length [expr {abs($px - $cx) + abs($py - $cy)}]
        set count [expr {max($repeaters($level), 0)}]
        set previous $net_of($parent)
        for {set i 1} {$i <= $count} {incr i} {
            # Along the path: first along x, then along y.
            set d [expr {$length * $i / double($count + 1)}]
            if {$d <= abs($cx - $px)} {
                set x [expr {$px + ($cx > $px ? 1 : -1) * $d}]
                set y $py
            } else {
                set x $cx
                set y [expr {$py + ($cy > $py ? 1 : -1) * ($d - abs($cx - $px))}]
            }
            set name ${port}_repeater_${level}_$repeater_count
            set inst [clock_new_buffer $clock_buffer $name [expr {int($x)}] [expr {int($y)}] $previous]
            set previous [clock_new_net $name]
            [clock_output $inst] connect $previous
            incr repeater_count
        }
        set input [expr {[$child findITerm CLK] ne "NULL" ? [$child findITerm CLK] : [$child findITerm A]}]
        $input disconnect
        $input connect $previous
    }
    set stages {}
    for {set level 0} {$level <= $top_level} {incr level} {
        lappend stages "level $level: $repeaters($level) repeaters"
    }
    puts "clock_tree: $port has $buffer_count buffers above the leaves in $local_levels local and $trunk_levels trunk levels below the root; $repeater_count repeaters ([join $stages {, }])"
    return [list $leaf_count $clone_count $buffer_count $repeater_count]
}

# Insertion delay (latest arrival at a clock pin, registers and SRAMs) and skew of each clock, over the
# corners loaded (the slow corner's, where all are), as lines "clock_tree_report: ...". scripts/check_clocks.tcl
# measures one corner and mode a session.
proc clock_tree_report {} {
    set lines {}
    foreach clock {clk ring_clk} {
        set latest 0.0
        set earliest inf
        set pins [all_registers -clock $clock -clock_pins]
        foreach pin $pins {
            set arrival [get_property $pin arrival_max_rise]
            set latest [expr {max($latest, $arrival)}]
            set earliest [expr {min($earliest, $arrival)}]
        }
        lappend lines [format "clock_tree_report: %-8s %5d clock pins, insertion %.3f to %.3f ns, skew %.3f ns" \
            $clock [llength $pins] $earliest $latest [expr {$latest - $earliest}]]
    }
    return $lines
}

# BALANCE
# The stages are equal in number but not in load, so some subtrees are early. Each round reads every
# clock pin's arrival, finds for each tree buffer the latest arrival below it, and swaps the highest
# buffers whose whole subtree is earlier than the latest pin by more than the skew target for the next
# smaller clock buffer, as far as the smaller cell still drives its load. The timer must hold
# propagated clocks and parasitics; it is updated after each round.
# A buffer of the tree has trunk nets on both pins. Buffers stop at clkbuf_8, whose pins stand three met2
# tracks apart: at clkbuf_2 (and clkbuf_4, with the same input pin) the two pins' met3 via pads can stand
# 0.59 um apart, under the trunk rule's 0.6 um (run 102).
set clock_buffer_steps {
    {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}
    {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2}
}

# A subtree that is still early at its smallest cell gets a pad: a buffer ahead of its input, beside it,
# driving a new trunk net under the trunk rule. Returns the pad's name.
proc clock_pad {node {pin_name A}} {
    global clock_pad_buffer
    set block [ord::get_db_block]
    set inst [$block findInst $node]
    set pin [$inst findITerm $pin_name]
    set input [$pin getNet]
    lassign [$inst getLocation] x y
    # A later session numbers its pads on from the tree stage's.
    while {[$block findInst [set name clk_pad_[incr ::clock_pads]]] ne "NULL"} {}
    set pad [clock_new_buffer $clock_pad_buffer $name $x $y $input]
    set net [clock_new_net $name]
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    [$pad findITerm X] connect $net
    $pin disconnect
    $pin connect $net
    return $name
}

# The next smaller cell of the same kind, buffer or inverter, or "" for the smallest.
proc clock_smaller {master} {
    global clock_buffer_steps
    foreach steps $clock_buffer_steps {
        set step [lsearch -exact $steps $master]
        if {$step >= 0 && $step < [llength $steps] - 1} {
            return [lindex $steps [expr {$step + 1}]]
        }
    }
    return ""
}

proc clock_tree_nodes {port} {
    # Returns a dictionary: buffer instance name -> list of child buffer names and clock pin names.
    set block [ord::get_db_block]
    set tree [dict create]
    set pending [list [[$block findBTerm $port] getNet]]
    set roots {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set driver [$net getFirstOutput]
        set parent [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set name [$inst getName]
            if {[regexp {^sky130_fd_sc_hd__clk(buf|inv)_} $master]} {
                if {$parent eq ""} {
                    lappend roots $name
                } else {
                    dict lappend tree $parent $name
                }
                dict set tree $name {}
                lappend pending [[clock_output $inst] getNet]
            } elseif {$parent ne "" && ![string match sky130_fd_sc_hd__diode_* $master]} {
                # Antenna diodes on a routed tree are no clock pins.
                dict lappend tree $parent "$name/[[$iterm getMTerm] getName]"
            }
        }
    }
    return [list $roots $tree]
}

# The tree stage balances on the placement estimate. The ECO stage balances again on the route stage's
# extracted parasitics (clock_balance_routed 1), since the estimate's one capacitance per micron missed
# the sparse east arm by up to 40% in run 102. There the timer is not updated from an estimate: nets keep
# their extracted parasitics, and a pad's new net, which joins two abutting cells, has none.
set clock_balance_routed 0

proc clock_balance_update {} {
    if {!$::clock_balance_routed} {
        estimate_parasitics -placement
    }
}

proc clock_balance {port target_skew rounds} {
    global clock_balance_slew clock_pad_delay clock_balance_routed
    lassign [clock_tree_nodes $port] roots tree
    set swaps {}
    set kept [dict create]
    set restore_rounds 0
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        # Latest arrival below each node, leaves first.
        array unset latest
        array unset child_latest
        set order {}
        set pending $roots
        while {[llength $pending]} {
            set pending [lassign $pending node]
            lappend order $node
            foreach child [dict get $tree $node] {
                if {[dict exists $tree $child]} {
                    lappend pending $child
                }
            }
        }
        set top 0.0
        foreach node [lreverse $order] {
            set value 0.0
            foreach child [dict get $tree $node] {
                if {[dict exists $tree $child]} {
                    set arrival $latest($child)
                } else {
                    set pin [get_pins $child]
                    set arrival [get_property $pin arrival_max_rise]
                    # A clock gate copy: the latest of its registers.
                    set inst [[ord::get_db_block] findInst [file dirname $child]]
                    if {[$inst findITerm GCLK] ne "NULL"} {
                        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
                            if {[$load isInputSignal]} {
                                set arrival [expr {max($arrival, [get_property [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] arrival_max_rise])}]
                            }
                        }
                    }
                }
                set child_latest($child) $arrival
                set value [expr {max($value, $arrival)}]
            }
            set latest($node) $value
            set top [expr {max($top, $value)}]
        }
        # Undo overshoot: a buffer whose smaller cell made its subtree later than the latest pin before the
        # swap, or its output slower than clock_balance_slew, gets its cell back and keeps it; the buffers
        # below it are balanced instead.
        set restored 0
        foreach swap $swaps {
            lassign $swap node master
            set slew [get_property [get_pins $node/[[[clock_output [[ord::get_db_block] findInst $node]] getMTerm] getName]] slew_max]
            if {$latest($node) > $bound || $slew > $clock_balance_slew} {
                replace_cell [get_cells $node] $master
                dict set kept $node 1
                incr restored
            }
        }
        set swaps {}
        if {$restored > 0} {
            puts [format "clock_balance: %s round %d, latest %.3f ns, %d buffers restored" $port $round $top $restored]
            clock_balance_update
            # A round that only takes swaps back leaves the rounds of swaps their number, up to as many
            # rounds again.
            if {[incr restore_rounds] <= $rounds} {
                incr round -1
            }
            continue
        }
        if {$round > $rounds} {
            break
        }
        set bound $top
        # Swap the highest early buffers.
        set swapped 0
        set padded 0
        set pending $roots
        while {[llength $pending]} {
            set pending [lassign $pending node]
            set buffers_below 0
            foreach child [dict get $tree $node] {
                incr buffers_below [dict exists $tree $child]
                # A clock gate copy is a leaf driver too, so a branch buffer above copies alone is no leaf.
                if {[string match */CLK $child] && [clock_is_gate [[ord::get_db_block] findInst [file dirname $child]]]} {
                    incr buffers_below
                }
            }
            # Leaf drivers keep their size: the clock-pin slew limit binds them. A cell of half the drive
            # gives about 1.7 times the output slew at the trunk's loads, so a buffer whose slew would pass
            # clock_balance_slew keeps its cell, and the buffers below it are balanced instead. A leaf driver,
            # or a buffer at its smallest cell, that is early by more than a pad's delay gets a pad.
            if {$latest($node) < $top - $target_skew && ![dict exists $kept $node]} {
                set inst [[ord::get_db_block] findInst $node]
                set master [[$inst getMaster] getName]
                set smaller [expr {$buffers_below > 0 ? [clock_smaller $master] : ""}]
                set slew [get_property [get_pins $node/[[[clock_output $inst] getMTerm] getName]] slew_max]
                if {$smaller ne "" && 1.8 * $slew > $clock_balance_slew} {
                    dict set kept $node 1
                    set smaller ""
                }
                if {$smaller ne ""} {
                    replace_cell [get_cells $node] $smaller
                    lappend swaps [list $node $master]
                    incr swapped
                    continue
                }
                if {($buffers_below == 0 || [clock_smaller $master] eq "")
                        && $latest($node) < $top - $target_skew - $clock_pad_delay} {
                    set pad [clock_pad $node]
                    set parent [[[[[ord::get_db_block] findInst $pad] findITerm A] getNet] getFirstOutput]
                    set parent [expr {$parent eq "NULL" ? "NULL" : [$parent getInst]}]
                    dict set tree $pad [list $node]
                    if {$parent eq "NULL" || ![dict exists $tree [$parent getName]]} {
                        set roots [lmap root $roots {if {$root eq $node} {set pad} else {set root}}]
                    } else {
                        set siblings [dict get $tree [$parent getName]]
                        dict set tree [$parent getName] [lmap child $siblings {if {$child eq $node} {set pad} else {set child}}]
                    }
                    incr padded
                    incr swapped
                    continue
                }
            }
            foreach child [dict get $tree $node] {
                if {[dict exists $tree $child]} {
                    lappend pending $child
                } elseif {[string match */CLK $child] && $child_latest($child) < $top - $target_skew - $clock_pad_delay
                        && [clock_is_gate [[ord::get_db_block] findInst [file dirname $child]]]} {
                    # An early clock gate copy gets its pad on CLK.
                    set pad [clock_pad [file dirname $child] CLK]
                    dict set tree $pad [list $child]
                    dict set tree $node [lmap sibling [dict get $tree $node] {if {$sibling eq $child} {set pad} else {set sibling}}]
                    incr padded
                    incr swapped
                }
            }
        }
        puts [format "clock_balance: %s round %d, latest %.3f ns, %d buffers made smaller, %d pads" $port $round $top \
            [expr {$swapped - $padded}] $padded]
        if {$swapped == 0} {
            break
        }
        clock_balance_update
    }
}

# Delay and output slew of each stage of a clock tree, by level, as lines "clock_stage_report: ...":
# level, count, mean and largest delay from input to output pin, largest output slew, mean load.
proc clock_stage_report {port} {
    lassign [clock_tree_nodes $port] roots tree
    set block [ord::get_db_block]
    set gates {}
    foreach node [dict keys $tree] {
        foreach child [dict get $tree $node] {
            if {![dict exists $tree $child] && [string match */CLK $child]} {
                set inst [$block findInst [file dirname $child]]
                if {[clock_is_gate $inst]} {
                    lappend gates [file dirname $child]
                }
            }
        }
    }
    set lines {}
    foreach node [concat [dict keys $tree] $gates] {
        set inst [$block findInst $node]
        set gate [clock_is_gate $inst]
        set input [expr {$gate ? "CLK" : "A"}]
        set output [expr {$gate ? "GCLK" : [[[clock_output $inst] getMTerm] getName]}]
        if {[string match *_root_buffer* $node]} {
            set kind root
        } elseif {[regexp {_(trunk\d+|level\d+|repeater_\d+)_\d+$} $node -> kind]} {
        } elseif {$gate} {
            set kind gate_copy
        } else {
            set kind leaf
        }
        # An inverter's output rises on its input's falling edge, and falls on its rising edge.
        set in_pin [get_pins $node/$input]
        set out_pin [get_pins $node/$output]
        if {$output eq "Y"} {
            set delay [expr {max([get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_fall],
                [get_property $out_pin arrival_max_fall] - [get_property $in_pin arrival_max_rise])}]
            set slew [get_property $out_pin slew_max]
        } else {
            set delay [expr {[get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise]}]
            set slew [get_property $out_pin slew_max_rise]
        }
        lappend stats($kind) [list $delay $slew]
    }
    foreach kind [lsort [array names stats]] {
        set delays [lmap item $stats($kind) {lindex $item 0}]
        set slews [lmap item $stats($kind) {lindex $item 1}]
        lappend lines [format "clock_stage_report: %-8s %-12s %5d cells, delay mean %.3f max %.3f ns, output slew max %.3f ns" \
            $port $kind [llength $delays] [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
            [tcl::mathfunc::max {*}$delays] [tcl::mathfunc::max {*}$slews]]
    }
    return $lines
}
