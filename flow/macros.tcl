set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc macros_named {pattern} {
    global block sram_master
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# GLOBAL-ROUTING TILES
# The global router's tiles are 6.9 um squares from the die origin. The SRAM's obstruction stops 0.62 um
# inside its outline on every layer, and its pins reach 1.06 um in from the edge. Where the obstruction
# enters a tile, that tile keeps almost no capacity toward the tile above it: with the north faces
# 0.74 to 1.44 um into their tiles, the nets that leave the south banks' and two input buffers' north
# faces northward overflowed there (62 of 78 overflow, run 29). A north face 0.54 to 0.61 um into its
# tile keeps the obstruction in the tile below and the pins' centres in the tile itself. Each macro
# therefore moves north until its north face lies in that band, so that no channel below it gets
# narrower. In x the port-0 control face is moved west or east by whole sites until it reaches 0.4 to
# 0.9 um into its tile.
proc gcell_reach {face facing} {
    global gcell_size dbu
    set tile [expr {round($gcell_size * $dbu)}]
    set offset [expr {round($face * $dbu) % $tile}]
    return [expr {($facing > 0 ? $offset : ($tile - $offset) % $tile) / double($dbu)}]
}
# start: lower-left coordinate on the grid; face_offset: the pin face's distance from it; facing: +1
# when the pins face north or east, -1 when they face south or west; direction: +1 or -1.
proc gcell_align {start grid direction face_offset facing bounds} {
    lassign $bounds low high
    for {set step 0} {$step < 200} {incr step} {
        set value [expr {$start + $direction * $step * $grid}]
        set reach [gcell_reach [expr {$value + $face_offset}] $facing]
        if {$reach >= $low && $reach <= $high} {
            return $value
        }
    }
    error "no position within 200 steps of $start puts a macro face $low to $high um into its tile"
}
# The port-0 control face of the SRAM (addr0, csb0, web0, clk0, 10 pins) is west in R0 and MX.
set control_facing(R0) -1
set control_facing(MX) -1
set control_facing(MY) 1
set control_facing(R180) 1

set sram [[ord::get_db] findMaster $sram_master]
set macro_width [expr {[$sram getWidth] / double($dbu)}]
set macro_height [expr {[$sram getHeight] / double($dbu)}]
set site_width 0.46
set row_height 2.72

# INPUT BUFFER COLUMN
# Near the west edge and centred in the height, listed from the south in buffer_column.
set buffers(mf_buffer) [macros_named *mf_buffer*]
set buffers(sm_buffer) [macros_named *sm_buffer*]
if {[llength $buffers(mf_buffer)] != 2 || [llength $buffers(sm_buffer)] != 2} {
    error "expected two sm_buffer and two mf_buffer macros, found $buffers(sm_buffer) $buffers(mf_buffer)"
}
set column_height [expr {4 * $macro_height + 3 * $channel_data}]
set column_x [snap_up [expr {$core_x0 + $channel_min}] $site_width]
set column_x [gcell_align $column_x $site_width 1 0.0 -1 $gcell_reach_x]
set y [snap_up [expr {$core_y0 + ($core_y1 - $core_y0 - $column_height) / 2.0}] $row_height]
set used(mf_buffer) 0
set used(sm_buffer) 0
foreach role $buffer_column orient $buffer_orient {
    set name [lindex $buffers($role) $used($role)]
    incr used($role)
    set y [gcell_align $y $pin_grid_y 1 $macro_height 1 $gcell_reach_y]
    place_macro -macro_name $name -location [list $column_x $y] -orientation $orient -exact
    set y [snap_up [expr {$y + $macro_height + $channel_data}] $pin_grid_y]
}

# FACTOR BANK BLOCK
# Under the notch against the south and east channels: two rows, banks 0 and 1 in the west column.
set banks [macros_named *factor_bank*]
set bank_columns [expr {([llength $banks] + 1) / 2}]
# Columns are placed from the east so that the east channel keeps its full width after snapping.
set bank_x {}
set x [expr {$core_x1 - $channel_min - $macro_width}]
# Each column then moves west until its port-0 control face is aligned to the routing tiles.
for {set column 0} {$column < $bank_columns} {incr column} {
    set x [expr {floor($x / $site_width) * $site_width}]
    set orient $bank_orient([expr {($bank_columns - 1 - $column) % 2}],0)
    set x [gcell_align $x $site_width -1 [expr {$control_facing($orient) > 0 ? $macro_width : 0.0}] \
        $control_facing($orient) $gcell_reach_x]
    set bank_x [linsert $bank_x 0 $x]
    set x [expr {$x - $channel_data - $macro_width}]
}
if {[lindex $bank_x 0] < $notch_x + $channel_min} {
    error "[llength $banks] factor banks do not fit under the notch"
}
set bank_y0 [snap_up [expr {$core_y0 + $channel_min}] $pin_grid_y]
set bank_y0 [gcell_align $bank_y0 $pin_grid_y 1 $macro_height 1 $gcell_reach_y]
set bank_y1 [snap_up [expr {$bank_y0 + $macro_height + $channel_data}] $pin_grid_y]
set bank_y1 [gcell_align $bank_y1 $pin_grid_y 1 $macro_height 1 $gcell_reach_y]
if {$bank_y1 + $macro_height + $channel_min > $notch_y} {
    error "the bank block is taller than the space under the notch"
}
set index 0
foreach name $banks {
    set column [expr {$index / 2}]
    set row [expr {$index % 2}]
    set x [lindex $bank_x $column]
    set y [expr {$row == 0 ? $bank_y0 : $bank_y1}]
    place_macro -macro_name $name -location [list $x $y] -orientation $bank_orient([expr {$column % 2}],$row) -exact
    incr index
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        puts [format "macro %-40s %-5s (%.2f %.2f) (%.2f %.2f)" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
