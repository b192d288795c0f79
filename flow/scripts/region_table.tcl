set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
proc um {value} { ord::dbu_to_microns $value }

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master_name} { lappend srams [$inst getBBox] }
}
set xs [lsort -integer -unique [lmap box $srams {$box xMin}]]
set ys [lsort -integer -unique [lmap box $srams {$box yMin}]]
set sram_width [[lindex $srams 0] getDX]
set sram_height [[lindex $srams 0] getDY]
lassign $xs west_x east_x
set west_x1 [expr {$west_x + $sram_width}]
set east_x1 [expr {$east_x + $sram_width}]
set gap_center [expr {($west_x1 + $east_x) / 2}]
set row_bottoms $ys
set row_tops [lmap y $ys {expr {$y + $sram_height}}]

# Regions as {name x0 y0 x1 y1 direction}; the direction is the one that the
# region's wires run along
set regions [list \
    [list west_strip [$core xMin] [$core yMin] $west_x [$core yMax] vertical] \
    [list east_margin $east_x1 [$core yMin] [$core xMax] [$core yMax] vertical] \
    [list south_margin $west_x [$core yMin] $east_x1 [lindex $row_bottoms 0] horizontal] \
    [list south_read $west_x [lindex $row_tops 0] $east_x1 [lindex $row_bottoms 1] horizontal] \
    [list middle_write_west $west_x [lindex $row_tops 1] $gap_center [lindex $row_bottoms 2] horizontal] \
    [list middle_write_east $gap_center [lindex $row_tops 1] $east_x1 [lindex $row_bottoms 2] horizontal] \
    [list north_read $west_x [lindex $row_tops 2] $east_x1 [lindex $row_bottoms 3] horizontal] \
    [list north_margin $west_x [lindex $row_tops 3] $east_x1 [$core yMax] horizontal]]
for {set row 0} {$row < 4} {incr row} {
    lappend regions [list gap_row$row $west_x1 [lindex $row_bottoms $row] $east_x [lindex $row_tops $row] vertical]
}

# Cells by the region that holds their centre
set area {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict set area $name [expr {([dict exists $area $name] ? [dict get $area $name] : 0) + [$box getDX] * double([$box getDY])}]
            break
        }
    }
}

# Wires: nets whose global route guides cross the region's middle on a layer
# of its direction, against the tracks of those layers across the region
set layers {horizontal {met1 met3} vertical {met2 met4}}
set crossing {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set guides [$net getGuides]
    if {![llength $guides]} continue
    foreach region $regions {
        lassign $region name x0 y0 x1 y1 direction
        set cut_x [expr {($x0 + $x1) / 2}]
        set cut_y [expr {($y0 + $y1) / 2}]
        foreach guide $guides {
            set box [$guide getBox]
            if {[[$guide getLayer] getName] ni [dict get $layers $direction]} continue
            if {$direction eq "horizontal"} {
                set hit [expr {[$box xMin] <= $cut_x && [$box xMax] >= $cut_x && [$box yMax] > $y0 && [$box yMin] < $y1}]
            } else {
                set hit [expr {[$box yMin] <= $cut_y && [$box yMax] >= $cut_y && [$box xMax] > $x0 && [$box xMin] < $x1}]
            }
            if {$hit} { dict incr crossing $name; break }
        }
    }
}

set table [open $report_dir/region_table.txt w]
puts $table [format "%-18s %9s %9s %10s %10s %7s %7s %7s" region width_um height_um area_um2 cells_um2 density wires tracks]
foreach region $regions {
    lassign $region name x0 y0 x1 y1 direction
    set width [um [expr {$x1 - $x0}]]
    set height [um [expr {$y1 - $y0}]]
    set span [expr {$direction eq "horizontal" ? $height : $width}]
    set tracks 0
    foreach layer [dict get $layers $direction] {
        set tracks [expr {$tracks + int($span / [um [[$tech findLayer $layer] getPitch]])}]
    }
    if {![dict exists $area $name]} { dict set area $name 0 }
    if {![dict exists $crossing $name]} { dict set crossing $name 0 }
    set cells [expr {[dict get $area $name] / double([$tech getDbUnitsPerMicron]) ** 2}]
    puts $table [format "%-18s %9.1f %9.1f %10.0f %10.0f %6.1f%% %7d %7d" $name $width $height \
        [expr {$width * $height}] $cells [expr {100 * $cells / ($width * $height)}] [dict get $crossing $name] $tracks]
}
close $table
puts [exec cat $report_dir/region_table.txt]
