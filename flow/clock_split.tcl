# Used by the patch stage: clock leaf nets whose routed wire is too slow for the clock-pin slew limit.
#
# The detailed router takes leaf clock nets on any signal layer, and a leaf net that reaches a few registers
# far from its buffer runs hundreds of microns on met1 and met2 (run 63: 806 um of met1 on the ring_clk leaf
# that reaches ring_out_frame_reg at the east edge). Its sinks then see up to 315 ps of clock-pin slew at
# tt against 150 ps. The far registers get a leaf buffer of their own beside them, fed from the net that
# feeds the leaf buffer: a trunk net, routed on met3 and met4 under the clock rule.

if {[info commands routed_wire_segments] eq {}} {
    source [file join [file dirname [info script]] routed_faults.tcl]
}

# Resistance times capacitance of a net's routed wire, in ps, from the LEF's per-square resistance and
# area and edge capacitance of each routing layer at its minimum width. Vias are left out.
proc routed_wire_rc {net} {
    set dbu [[$net getBlock] getDbUnitsPerMicron]
    set resistance 0.0
    set capacitance 0.0
    foreach segment [routed_wire_segments $net] {
        lassign $segment layer x0 y0 x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        set width [expr {[$layer getWidth] / double($dbu)}]
        # ohm per square, pF per um2 and pF per um of edge
        set resistance [expr {$resistance + $length / $width * [$layer getResistance]}]
        set capacitance [expr {$capacitance + $length * ($width * [$layer getCapacitance]
            + 2 * [$layer getEdgeCapacitance])}]
    }
    return [expr {$resistance * $capacitance}]
}

# Clock pins of registers and SRAMs on a net, and the net's driver, if a clock buffer drives it.
proc clock_leaf {net} {
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
            lappend sinks $iterm
        }
    }
    if {$driver eq {} || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
        return {}
    }
    return [list $driver $sinks]
}

proc iterm_center {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Register clock pins farther than far_um from their leaf buffer, on leaf nets whose routed wire RC is at
# least rc_ps, in groups of pins that lie within group_um of another pin of the group. Returns a list of
# {net driver pins} per group.
proc far_clock_groups {block rc_ps far_um group_um} {
    set dbu [$block getDbUnitsPerMicron]
    set groups {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set leaf [clock_leaf $net]
        if {$leaf eq {}} {
            continue
        }
        lassign $leaf driver sinks
        set registers {}
        foreach iterm $sinks {
            if {![[[$iterm getInst] getMaster] isBlock]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers] == 0 || [routed_wire_rc $net] < $rc_ps} {
            continue
        }
        lassign [iterm_center $driver] dx dy
        set far {}
        foreach iterm $registers {
            lassign [iterm_center $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) > $far_um * $dbu} {
                lappend far $iterm
            }
        }
        # Single linkage: a pin joins the first group that has a pin within group_um.
        set net_groups {}
        foreach iterm $far {
            lassign [iterm_center $iterm] x y
            set joined {}
            set index 0
            foreach group $net_groups {
                foreach other $group {
                    lassign [iterm_center $other] ox oy
                    if {abs($x - $ox) + abs($y - $oy) <= $group_um * $dbu} {
                        lappend joined $index
                        break
                    }
                }
                incr index
            }
            set merged [list $iterm]
            set kept {}
            set index 0
            foreach group $net_groups {
                if {$index in $joined} {
                    lappend merged {*}$group
                } else {
                    lappend kept $group
                }
                incr index
            }
            set net_groups [linsert $kept end $merged]
        }
        foreach group $net_groups {
            lappend groups [list $net $driver $group]
        }
    }
    return $groups
}

# One buffer per group, at the centre of its pins, fed from the net that feeds the group's leaf buffer.
# Returns the number of buffers.
proc split_far_clock_groups {block groups master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set count 0
    foreach group $groups {
        lassign $group net driver pins
        set feed [[[$driver getInst] findITerm A] getNet]
        if {$feed eq "NULL"} {
            error "clock_split: leaf buffer [[$driver getInst] getName] has no input net"
        }
        set buffer [odb::dbInst_create $block $master clock_split_$count]
        set leaf_net [odb::dbNet_create $block clock_split_net_$count]
        $leaf_net setSigType CLOCK
        # A net that feeds a clock gate is a trunk net and keeps the trunk rule: run 107's patch stage took
        # the CLK pin of u_kbest.u_llr_gate.u_gate_copy_645 off clk_level0_189_net onto clock_split_net_0,
        # which had none.
        if {[$net getNonDefaultRule] ne "NULL"} {
            $leaf_net setNonDefaultRule [$net getNonDefaultRule]
        }
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $leaf_net
        set sx 0
        set sy 0
        foreach iterm $pins {
            lassign [iterm_center $iterm] x y
            incr sx $x
            incr sy $y
            $iterm disconnect
            $iterm connect $leaf_net
        }
        $buffer setLocation [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
        $buffer setPlacementStatus PLACED
        puts "clock_split: clock_split_$count takes [llength $pins] of the clock pins of [$net getName]\
            ([[$driver getInst] getName]), fed from [$feed getName]"
        incr count
    }
    return $count
}
