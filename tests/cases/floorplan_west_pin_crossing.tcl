# Writes BUILD_DIR/cases/floorplan_west_pin_crossing.odb from the base
# floorplan with rx_data[150], a pin of link 5, moved 5 um north of the middle
# of the write channel into the north cluster's span. check_floorplan must fail
# west_pin_clusters on it.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/base/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set row_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend row_spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
}
set row_spans [lsort -integer -index 0 -unique $row_spans]
set middle_y [expr {([lindex $row_spans 1 1] + [lindex $row_spans 2 0]) / 2}]

set bterm [$block findBTerm {rx_data[150]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y0 [expr {$middle_y + 5 * $dbu}]
set corners [list [$box xMin] $y0 [$box xMax] [expr {$y0 + [$box getDY]}]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus FIRM

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_west_pin_crossing.odb
