# Writes BUILD_DIR/cases/floorplan_bank_cell_astray.odb from the placed base
# design with one cell of output 6's slot bank moved 30 um east of its region
# along the south read channel. check_floorplan must fail bank_placement on it.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/base/4_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Placement keeps the box of a region that it removes as a block property
set record [odb::dbStringProperty_find $block "region bank_6"]
if {$record ne "NULL"} {
    set region_x1 [lindex [$record getValue] 2]
} else {
    set region_x1 [[lindex [[$block findRegion bank_6] getBoundaries] 0] xMax]
}

foreach inst [$block getInsts] {
    if {[regexp {gen_output\\?\[6\\?\]\.u_slot_bank\M} [$inst getName]] && [$inst isPlaced]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$region_x1 + 30 * $dbu}] $y
        puts "moved [$inst getName] east of bank_6"
        break
    }
}

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_bank_cell_astray.odb
