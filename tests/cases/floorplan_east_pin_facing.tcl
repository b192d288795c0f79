# Writes BUILD_DIR/cases/floorplan_east_pin_facing.odb from the base floorplan
# with reg_ack moved in front of the SRAM of row 2 and reg_rdata[31] into the
# keep-out above row 1. check_floorplan must fail east_pin_openings on it.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/base/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set row_spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend row_spans [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] }
}
set row_spans [lsort -integer -index 0 -unique $row_spans]

foreach {name y0} [list reg_ack [expr {[lindex $row_spans 2 0] + 20 * $dbu}] \
                        {reg_rdata[31]} [expr {[lindex $row_spans 1 1] + 2 * $dbu}]] {
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set corners [list [$box xMin] $y0 [$box xMax] [expr {$y0 + [$box getDY]}]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$corners
    $bpin setPlacementStatus FIRM
}

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_east_pin_facing.odb
