# Writes BUILD_DIR/cases/floorplan_tiles.odb, the base power grid database
# with the slot bank tiles placed by the tile stage, and from it
# floorplan_tile_site.odb and floorplan_tile_row.odb, with the shift register
# of bank 3, slot 2, bit 7 moved one site east and one row south.
# check_floorplan must pass bank_tiles on the first and fail it on the
# others. The cases start before global placement because legalization moves
# tile cells in the placed design, which then fails bank_tiles on its own.
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/cases
read_db $build_dir/base/3_pdn.odb
source $::env(FLOW_DIR)/scripts/tiles.tcl
write_db $build_dir/cases/floorplan_tiles.odb

set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flop ""
foreach inst [$block getInsts] {
    if {[regexp {gen_output\\?\[3\\?\]\.u_slot_bank/gen_slot\\?\[2\\?\]\.shift_word\\?\[7\\?\]\$} [$inst getName]]} { set flop $inst }
}
if {$flop eq ""} { error "floorplan_tile_moved: no shift register for bank 3, slot 2, bit 7" }
lassign [$flop getLocation] x y

foreach {dx rows name} {1 0 floorplan_tile_site 0 1 floorplan_tile_row} {
    $flop setPlacementStatus PLACED
    $flop setLocation [expr {$x + $dx * $site}] [expr {$y - $rows * $row_height}]
    $flop setPlacementStatus FIRM
    write_db $build_dir/cases/$name.odb
}
