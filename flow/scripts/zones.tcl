set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
proc um {value} { ord::dbu_to_microns $value }

# SRAM ARRAY
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master_name} { lappend srams [$inst getBBox] }
}
set xs [lsort -integer -unique [lmap box $srams {$box xMin}]]
set ys [lsort -integer -unique [lmap box $srams {$box yMin}]]
if {[llength $xs] != 2 || [llength $ys] != 4} { error "region table: SRAMs are not in two columns of four rows" }
set sram_width [[lindex $srams 0] getDX]
set sram_height [[lindex $srams 0] getDY]
lassign $xs west_x east_x
set west_x1 [expr {$west_x + $sram_width}]
set east_x1 [expr {$east_x + $sram_width}]
set row_bottoms $ys
set row_tops [lmap y $ys {expr {$y + $sram_height}}]
set middle_y [expr {([lindex $row_tops 1] + [lindex $row_bottoms 2]) / 2}]

# SLOT BANK STACK
# The floorplan keeps each bank's box in the stack on the block
set banks {}
for {set output 0} {$output < 8} {incr output} {
    set record [odb::dbStringProperty_find $block "region bank_$output"]
    if {$record ne "NULL"} { dict set banks $output [$record getValue] }
}
if {[dict size $banks] != 8} { error "zones: [dict size $banks] slot bank boxes, not 8" }

# ZONES
# Cells count in the first zone that holds their centre, so the banks come
# first and the zones around them hold what is left.
set zones {}
foreach output [lsort [dict keys $banks]] { lappend zones [list bank_$output {*}[dict get $banks $output]] }
lappend zones \
    [list strip_north [$core xMin] $middle_y $west_x [$core yMax]] \
    [list strip_south [$core xMin] [$core yMin] $west_x $middle_y] \
    [list north_margin $west_x [lindex $row_tops 3] $east_x1 [$core yMax]] \
    [list north_read $west_x [lindex $row_tops 2] $east_x1 [lindex $row_bottoms 3]] \
    [list middle_write $west_x [lindex $row_tops 1] $east_x1 [lindex $row_bottoms 2]] \
    [list south_read $west_x [lindex $row_tops 0] $east_x1 [lindex $row_bottoms 1]] \
    [list south_margin $west_x [$core yMin] $east_x1 [lindex $row_bottoms 0]] \
    [list east_margin $east_x1 [$core yMin] [$core xMax] [$core yMax]]
for {set row 0} {$row < 4} {incr row} {
    lappend zones [list gap_row$row $west_x1 [lindex $row_bottoms $row] $east_x [lindex $row_tops $row]]
}

# Free area of a zone: its box less the bank boxes inside it
proc free_area {zone} {
    global banks
    lassign $zone name x0 y0 x1 y1
    set free [expr {($x1 - $x0) * double($y1 - $y0)}]
    if {[string match bank_* $name]} { return $free }
    dict for {output box} $banks {
        lassign $box bx0 by0 bx1 by1
        set dx [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set dy [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$dx > 0 && $dy > 0} { set free [expr {$free - $dx * double($dy)}] }
    }
    return $free
}

# CUTS
# Wires across a cut are the global-route guides on the layers that run
# across it. Tracks are derated by the global router's layer adjustments.
set adjustments {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set across {horizontal {met2 met4} vertical {met1 met3}}
set mouth_x [expr {$west_x + 1}]
set west_column_x [expr {($west_x + $west_x1) / 2}]
set east_column_x [expr {($east_x + $east_x1) / 2}]
set channels [list \
    north_margin [lindex $row_tops 3] [$core yMax] \
    north_read [lindex $row_tops 2] [lindex $row_bottoms 3] \
    middle_write [lindex $row_tops 1] [lindex $row_bottoms 2] \
    south_read [lindex $row_tops 0] [lindex $row_bottoms 1] \
    south_margin [$core yMin] [lindex $row_bottoms 0]]

# Cuts as {name direction position from to}: a horizontal cut lies at y
# from x to x, a vertical one at x from y to y. The lanes are cut at the
# height of the side pins of port 0 (a quarter up an R0 row), where both
# SRAMs' address wires pass.
set cuts {}
foreach {channel y0 y1} $channels {
    lappend cuts [list ${channel}_mouth vertical $mouth_x $y0 $y1] \
        [list ${channel}_west_column vertical $west_column_x $y0 $y1] \
        [list ${channel}_east_column vertical $east_column_x $y0 $y1]
}
for {set row 0} {$row < 4} {incr row} {
    set y [expr {([lindex $row_bottoms $row] * 3 + [lindex $row_tops $row]) / 4}]
    lappend cuts [list gap_row$row horizontal $y $west_x1 $east_x] \
        [list east_margin_row$row horizontal $y $east_x1 [$core xMax]]
}
for {set output 1} {$output < 8} {incr output} {
    set y [lindex [dict get $banks $output] 3]
    lappend cuts [list strip_bank[expr {$output - 1}]_$output horizontal $y [$core xMin] $west_x]
}
foreach {channel y0 y1} $channels {
    if {[string match *read $channel] || $channel eq "middle_write"} {
        lappend cuts [list strip_${channel}_mouth horizontal [expr {($y0 + $y1) / 2}] [$core xMin] $west_x]
    }
}

proc derated_tracks {cut} {
    global adjustments across tech
    lassign $cut name direction position from to
    set derated 0.0
    foreach layer [dict get $across $direction] {
        set pitch [um [[$tech findLayer $layer] getPitch]]
        set derated [expr {$derated + [um [expr {$to - $from}]] / $pitch * (1.0 - [dict get $adjustments $layer])}]
    }
    return $derated
}
