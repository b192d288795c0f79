# Writes BUILD_DIR/cases/floorplan_west_pin_crossing.odb from the base
# floorplan with rx_data[150], a pin of link 5, moved 10 um north of the
# boundary between banks 4 and 5, beside bank 4. check_floorplan must fail
# west_pins_at_banks on it.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/base/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign [[odb::dbStringProperty_find $block "region bank_4"] getValue] x0 bank_y0 x1 y1

set bterm [$block findBTerm {rx_data[150]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y0 [expr {$bank_y0 + 10 * $dbu}]
set corners [list [$box xMin] $y0 [$box xMax] [expr {$y0 + [$box getDY]}]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus FIRM

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_west_pin_crossing.odb
