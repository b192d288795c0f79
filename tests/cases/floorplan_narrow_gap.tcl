# Writes BUILD_DIR/cases/floorplan_narrow_gap.odb from the base floorplan with
# the east SRAM column one site west, so that the column gap is a site
# narrower and the east margin a site wider than their wires ask.
# check_floorplan must fail sram_lanes on it.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/base/2_floorplan.odb
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
set east_x0 [tcl::mathfunc::max {*}[lmap inst $srams { [$inst getBBox] xMin }]]
foreach inst $srams {
    if {[[$inst getBBox] xMin] != $east_x0} continue
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - $site}] $y
    $inst setPlacementStatus FIRM
}

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_narrow_gap.odb
