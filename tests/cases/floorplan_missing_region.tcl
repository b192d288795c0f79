# Writes BUILD_DIR/cases/floorplan_missing_region.odb from the base floorplan
# without the region bank_3, whose cells stay in a group of their own.
# check_floorplan must fail bank_regions, bank_region_positions and
# bank_density on it.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/base/2_floorplan.odb
set block [ord::get_db_block]

odb::dbRegion_destroy [$block findRegion bank_3]

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_missing_region.odb
