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

# BANK REGIONS
# From the placement regions up to global placement, and from the block's
# record of them after it
set banks {}
foreach region [$block getRegions] {
    if {![regexp {^bank_(\d)$} [$region getName] -> output]} continue
    set box [lindex [$region getBoundaries] 0]
    dict set banks $output [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
for {set output 0} {$output < 8} {incr output} {
    set record [odb::dbStringProperty_find $block "region bank_$output"]
    if {![dict exists $banks $output] && $record ne "NULL"} { dict set banks $output [$record getValue] }
}
if {[dict size $banks] != 8} { error "zones: [dict size $banks] slot bank regions, not 8" }
set channel_end(north) [lindex [dict get $banks 2] 2]
set channel_end(south) [lindex [dict get $banks 6] 2]

# ZONES
# Cells count in the first zone that holds their centre, so the slot bank
# regions come first and the zones around them hold what is left.
set zones {}
foreach output [lsort [dict keys $banks]] { lappend zones [list bank_$output {*}[dict get $banks $output]] }
lappend zones \
    [list strip_north [$core xMin] $middle_y $west_x [$core yMax]] \
    [list strip_south [$core xMin] [$core yMin] $west_x $middle_y] \
    [list north_read_east $channel_end(north) [lindex $row_tops 2] $east_x1 [lindex $row_bottoms 3]] \
    [list south_read_east $channel_end(south) [lindex $row_tops 0] $east_x1 [lindex $row_bottoms 1]] \
    [list north_margin $west_x [lindex $row_tops 3] $east_x1 [$core yMax]] \
    [list middle_write $west_x [lindex $row_tops 1] $east_x1 [lindex $row_bottoms 2]] \
    [list south_margin $west_x [$core yMin] $east_x1 [lindex $row_bottoms 0]] \
    [list east_margin $east_x1 [$core yMin] [$core xMax] [$core yMax]]
for {set row 0} {$row < 4} {incr row} {
    lappend zones [list gap_row$row $west_x1 [lindex $row_bottoms $row] $east_x [lindex $row_tops $row]]
}

# Free area of a zone: its box less the slot bank regions inside it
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
set column_x [expr {($west_x + $west_x1) / 2}]
set gap_x [expr {($west_x1 + $east_x) / 2}]
set channels [list \
    north_margin [lindex $row_tops 3] [$core yMax] \
    north_read [lindex $row_tops 2] [lindex $row_bottoms 3] \
    middle_write [lindex $row_tops 1] [lindex $row_bottoms 2] \
    south_read [lindex $row_tops 0] [lindex $row_bottoms 1] \
    south_margin [$core yMin] [lindex $row_bottoms 0]]

# Cuts as {name direction position from to}: a horizontal cut lies at y
# from x to x, a vertical one at x from y to y
set cuts [list \
    [list strip_north_of_write horizontal [expr {[lindex $row_bottoms 2] + 1}] [$core xMin] $west_x] \
    [list strip_middle horizontal $middle_y [$core xMin] $west_x] \
    [list strip_south_of_write horizontal [expr {[lindex $row_tops 1] - 1}] [$core xMin] $west_x]]
foreach {channel y0 y1} $channels {
    lappend cuts [list ${channel}_mouth vertical $mouth_x $y0 $y1] \
        [list ${channel}_west_column vertical $column_x $y0 $y1] \
        [list ${channel}_gap vertical $gap_x $y0 $y1]
    if {[regexp {^(north|south)_read$} $channel -> side]} {
        lappend cuts [list ${channel}_cluster_end vertical [expr {$channel_end($side) + 1}] $y0 $y1]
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
