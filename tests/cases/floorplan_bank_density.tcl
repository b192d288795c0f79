# Writes BUILD_DIR/cases/floorplan_bank_density.odb from the base floorplan,
# with every slot bank box recorded 15% narrower from its east side, so that
# each bank holds its cells at over 70% of its box. check_floorplan must fail
# bank_density alone, and the base lists no bank density miss.
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/cases

set db [odb::dbDatabase_create]
odb::read_db $db $build_dir/base/2_floorplan.odb
set block [[$db getChip] getBlock]
for {set output 0} {$output < 8} {incr output} {
    set record [odb::dbStringProperty_find $block "region bank_$output"]
    lassign [$record getValue] x0 y0 x1 y1
    $record setValue [list $x0 $y0 [expr {$x0 + int(0.85 * ($x1 - $x0))}] $y1]
}
odb::write_db $db $build_dir/cases/floorplan_bank_density.odb
odb::dbDatabase_destroy $db
