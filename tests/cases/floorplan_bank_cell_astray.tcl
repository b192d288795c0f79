# Writes two databases from the placed base design. In
# BUILD_DIR/cases/floorplan_bank_cells_inside.odb every slot-bank cell that
# reaches out of its region is moved just inside it, so that the
# placement of the banks passes whatever the placer did. In
# floorplan_bank_cell_astray.odb one cell of output 6's bank is then moved
# 30 um east of its region along the south read channel. check_floorplan must
# pass bank_placement on the first and fail it on the second.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/base/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement keeps the box of a region that it removes as a block property
for {set output 0} {$output < 8} {incr output} {
    set record [odb::dbStringProperty_find $block "region bank_$output"]
    if {$record ne "NULL"} {
        set region_box($output) [$record getValue]
    } else {
        set box [lindex [[$block findRegion bank_$output] getBoundaries] 0]
        set region_box($output) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# BANK CELLS INSIDE
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {gen_output\\?\[(\d+)\\?\]\.u_slot_bank\M} [$inst getName] -> output] || ![$inst isPlaced]} continue
    lassign $region_box($output) x0 y0 x1 y1
    set cell [$inst getBBox]
    set half_x [expr {[$cell getDX] / 2}]
    set half_y [expr {[$cell getDY] / 2}]
    set centre_x [expr {min(max([$cell xMin] + $half_x, $x0 + $half_x), $x1 - $half_x)}]
    set centre_y [expr {min(max([$cell yMin] + $half_y, $y0 + $half_y), $y1 - $half_y)}]
    if {$centre_x == [$cell xMin] + $half_x && $centre_y == [$cell yMin] + $half_y} continue
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $centre_x - $half_x - [$cell xMin]}] [expr {$y + $centre_y - $half_y - [$cell yMin]}]
    incr moved
}
puts "moved $moved slot-bank cells into their regions"
file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_bank_cells_inside.odb

# ONE CELL ASTRAY
foreach inst [$block getInsts] {
    if {[regexp {gen_output\\?\[6\\?\]\.u_slot_bank\M} [$inst getName]] && [$inst isPlaced]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {[lindex $region_box(6) 2] + 30 * $dbu}] $y
        puts "moved [$inst getName] east of bank_6"
        break
    }
}
write_db $build_dir/cases/floorplan_bank_cell_astray.odb
