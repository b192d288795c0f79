# Writes BUILD_DIR/cases/floorplan_revb_moved_pins.odb from the revision B
# floorplan with rx_data[0] one track south and reg_clk one track north.
# check_floorplan must fail revb_pins on it.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/revb/2_floorplan.odb
set block [ord::get_db_block]

foreach {name step} {rx_data[0] -680 reg_clk 680} {
    set bterm [$block findBTerm $name]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set corners [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$corners
    $bpin setPlacementStatus FIRM
}

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_revb_moved_pins.odb
