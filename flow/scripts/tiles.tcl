set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# TILE CELLS
# Each slot bit is one tile: source select, slot register, shift select and
# shift register. Bit 30 is the valid bit.
set parts {u_source_select/gen_bit select slot_word register u_shift_select/gen_bit shift_select shift_word shift}
set tiles {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {gen_output\[(\d)\]\.u_slot_bank/gen_slot\[(\d)\]\.(\w+(?:/gen_bit)?)\[(\d+)\]} $name -> output slot stem bit]} continue
    if {![dict exists $parts $stem]} continue
    dict set tiles [list $output $slot $bit] [dict get $parts $stem] $inst
}
set missing {}
dict for {key found} $tiles {
    foreach part {select register shift_select shift} {
        if {![dict exists $found $part]} { lappend missing "$key $part" }
    }
}
set tile_count [dict size $tiles]
if {$tile_count != 8 * 8 * 31 || [llength $missing]} {
    error "tiles: $tile_count tiles, [llength $missing] cells not found, first [lindex $missing 0]"
}

# GRID
# A tile is one row high, with a tap ahead of each half: taps then stand at
# most 20 um apart, as the tap rule asks. The tapcell taps in the tile rows
# are replaced by these, and a closing tap ends each row of tiles.
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_width [$tap_master getWidth]
set first_key [lindex [dict keys $tiles] 0]
set half_a [expr {$tap_width + [[[dict get $tiles $first_key select] getMaster] getWidth] + [[[dict get $tiles $first_key register] getMaster] getWidth]}]
set half_b [expr {$tap_width + [[[dict get $tiles $first_key shift_select] getMaster] getWidth] + [[[dict get $tiles $first_key shift] getMaster] getWidth]}]
set tile_pitch [expr {$half_a + $half_b}]

# The east end of each row keeps at least 30 um for the slot's entries,
# match logic and clock gates. Revision B's narrower strip then still takes
# three tiles a row, and each slot keeps about the base's end area.
set end_room [expr {round(30.0 * $dbu)}]
set first_box [odb::dbStringProperty_find $block "region bank_0"]
if {$first_box eq "NULL"} { error "tiles: the floorplan left no bank boxes" }
lassign [$first_box getValue] stack_x0 - stack_x1 -
set tiles_per_row [expr {($stack_x1 - $stack_x0 - $end_room) / $tile_pitch}]
if {$tiles_per_row < 1} { error "tiles: the stack is [um [expr {$stack_x1 - $stack_x0}]] um wide, too narrow for a tile" }
# A free row follows each slot where the bank has the rows, so that repair
# can put the trunk's repeaters and the slot's hold buffers on the trunk.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fewest_rows [expr {1 << 30}]
for {set output 0} {$output < 8} {incr output} {
    lassign [[odb::dbStringProperty_find $block "region bank_$output"] getValue] - y0 - y1
    set fewest_rows [expr {min($fewest_rows, ($y1 - $y0) / $row_height)}]
}
set tile_rows_per_slot [expr {(31 + $tiles_per_row - 1) / $tiles_per_row}]
set spare_rows [expr {8 * ($tile_rows_per_slot + 1) <= $fewest_rows}]
set rows_per_slot [expr {$tile_rows_per_slot + $spare_rows}]

set row_origin [[$block getCoreArea] xMin]
set tile_x0 [expr {$row_origin + (($stack_x0 - $row_origin + $site - 1) / $site) * $site}]
set tile_x1 [expr {$tile_x0 + $tiles_per_row * $tile_pitch}]
set rows_by_y {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $tile_x0 && [$box xMax] >= $tile_x1 + $tap_width} { dict set rows_by_y [$box yMin] $row }
}

# PLACEMENT
# Slots run from the north in each bank, and within a slot bit b takes column
# b mod tiles_per_row, so every trunk line runs straight down its column.
proc put {inst x row} {
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    odb::dbStringProperty_create $inst tile_master [[$inst getMaster] getName]
}
set tap_index 0
proc put_tap {x row} {
    global block tap_master tap_index
    set tap [odb::dbInst_create $block $tap_master "TILE_TAP_$tap_index"]
    incr tap_index
    $tap setOrient [$row getOrient]
    $tap setLocation $x [[$row getBBox] yMin]
    $tap setPlacementStatus LOCKED
}

# MOUTH ROOM
# Each read channel's mouth registers take a band of up to 48 um across the
# strip at the channel's middle, which falls on a bank boundary. Tiles stand
# in the middle of their bank, unless that leaves less than half the band on
# the mouth side (Revision B): those banks then put their tiles against the
# far edge, and the band keeps every free row of both.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {(\d+)} [$inst getName] -> link]} { error "tiles: no link number in [$inst getName]" }
    dict set srams $link $inst
}
if {[dict size $srams] != 8} { error "tiles: found [dict size $srams] SRAMs, not 8" }
set mouth_middles {}
foreach channel {0 1} {
    set north [dict get $srams [expr {4 * $channel}]]
    set south [dict get $srams [expr {4 * $channel + 2}]]
    lappend mouth_middles [expr {([[$south getBBox] yMax] + [[$north getBBox] yMin]) / 2}]
}
set half_band [expr {round(24.0 * $dbu)}]

set removed 0
for {set output 0} {$output < 8} {incr output} {
    lassign [[odb::dbStringProperty_find $block "region bank_$output"] getValue] x0 y0 x1 y1
    set block_rows [expr {8 * $rows_per_slot}]
    set bank_rows [expr {($y1 - $y0) / $row_height}]
    if {$block_rows > $bank_rows} { error "tiles: bank $output needs $block_rows rows and has $bank_rows" }
    set top [expr {$y1 - (($bank_rows - $block_rows) / 2) * $row_height}]
    set bottom [expr {$top - $block_rows * $row_height}]
    foreach middle $mouth_middles {
        set near [expr {($y1 - $y0) / 4}]
        if {abs($y0 - $middle) < $near && $bottom - $y0 < $half_band} {
            set top $y1
        } elseif {abs($y1 - $middle) < $near && $y1 - $top < $half_band} {
            set top [expr {$y0 + $block_rows * $row_height}]
        }
    }
    odb::dbStringProperty_create $block "tiles bank_$output" "[expr {$top - $block_rows * $row_height}] $top"
    for {set index 0} {$index < $block_rows} {incr index} {
        set y [expr {$top - ($index + 1) * $row_height}]
        if {![dict exists $rows_by_y $y]} { error "tiles: no full row at y [um $y] for bank $output" }
        dict set tile_rows $y [dict get $rows_by_y $y]
    }
    for {set slot 0} {$slot < 8} {incr slot} {
        for {set bit 0} {$bit < 31} {incr bit} {
            set parts [dict get $tiles [list $output $slot $bit]]
            set row_index [expr {$slot * $rows_per_slot + $bit / $tiles_per_row}]
            set row [dict get $rows_by_y [expr {$top - ($row_index + 1) * $row_height}]]
            set x [expr {$tile_x0 + ($bit % $tiles_per_row) * $tile_pitch}]
            set x [expr {$x + $tap_width}]
            put [dict get $parts select] $x $row
            set x [expr {$x + [[[dict get $parts select] getMaster] getWidth]}]
            put [dict get $parts register] $x $row
            set x [expr {$tile_x0 + ($bit % $tiles_per_row) * $tile_pitch + $half_a + $tap_width}]
            put [dict get $parts shift_select] $x $row
            set x [expr {$x + [[[dict get $parts shift_select] getMaster] getWidth]}]
            put [dict get $parts shift] $x $row
        }
    }
}

# TAPS
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP" || [string match TILE_TAP_* [$inst getName]]} continue
    set box [$inst getBBox]
    if {[dict exists $tile_rows [$box yMin]] && [$box xMax] > $tile_x0 && [$box xMin] < $tile_x1 + $tap_width} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
dict for {y row} $tile_rows {
    for {set column 0} {$column < $tiles_per_row} {incr column} {
        put_tap [expr {$tile_x0 + $column * $tile_pitch}] $row
        put_tap [expr {$tile_x0 + $column * $tile_pitch + $half_a}] $row
    }
    put_tap $tile_x1 $row
}
puts [format "tiles: %d tiles of %.2f um, %d a row, %d rows a slot, %d rows a bank from x %.2f to %.2f, %d tapcell taps replaced by %d" \
    $tile_count [um $tile_pitch] $tiles_per_row $rows_per_slot [expr {8 * $rows_per_slot}] [um $tile_x0] [um $tile_x1] $removed $tap_index]
