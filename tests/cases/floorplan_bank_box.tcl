# Writes BUILD_DIR/cases/floorplan_bank_box_swapped.odb and
# floorplan_bank_box_missing.odb from the base floorplan. The first has the
# boxes recorded for banks 2 and 5 swapped, the second no box for bank 3.
# check_floorplan must fail bank_boxes and west_pins_at_banks on both, and
# bank_density on the second, which has a bank that it cannot measure.
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/cases

set db [odb::dbDatabase_create]
odb::read_db $db $build_dir/base/2_floorplan.odb
set block [[$db getChip] getBlock]
set north [odb::dbStringProperty_find $block "region bank_2"]
set south [odb::dbStringProperty_find $block "region bank_5"]
set north_box [$north getValue]
$north setValue [$south getValue]
$south setValue $north_box
odb::write_db $db $build_dir/cases/floorplan_bank_box_swapped.odb
odb::dbDatabase_destroy $db

set db [odb::dbDatabase_create]
odb::read_db $db $build_dir/base/2_floorplan.odb
set block [[$db getChip] getBlock]
odb::dbProperty_destroy [odb::dbStringProperty_find $block "region bank_3"]
odb::write_db $db $build_dir/cases/floorplan_bank_box_missing.odb
odb::dbDatabase_destroy $db
