# Writes BUILD_DIR/cases/floorplan_revb_short_band.odb and
# floorplan_revb_wide_band.odb from the revision B floorplan, with the die and
# core one site wider and one site narrower, so that the band is one site
# short of the plan and one site over. The SRAMs, the cells east of the west
# strip, the channel regions and the east pins move with the edge.
# check_floorplan must fail revb_band on both.
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/cases

proc write_band_case {sites name} {
    global build_dir
    set db [odb::dbDatabase_create]
    odb::read_db $db $build_dir/revb/2_floorplan.odb
    set block [[$db getChip] getBlock]
    set shift [expr {$sites * [[[lindex [$block getRows] 0] getSite] getWidth]}]

    set die [$block getDieArea]
    set old_die_x1 [$die xMax]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]]
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $shift}] [$core yMax]]

    # CELLS AND SRAMS
    # The west strip ends a keep-out short of the west SRAM column.
    set west_x0 [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : $old_die_x1}
    }]]
    set strip_x1 [expr {$west_x0 - 5 * [$block getDbUnitsPerMicron]}]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getBBox] xMin] < $strip_x1} continue
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift}] $y
        $inst setPlacementStatus $status
    }

    # REGIONS
    # A region's box cannot be moved, so the channel regions are made again.
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {[$box xMin] < $west_x0} continue
        set region_name [$region getName]
        set type [$region getRegionType]
        set groups [$region getGroups]
        set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
        odb::dbRegion_destroy $region
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType $type
        odb::dbBox_create $region {*}$corners
        foreach group $groups { $region addGroup $group }
    }

    # EAST PINS
    foreach bterm [$block getBTerms] {
        set bpin [lindex [$bterm getBPins] 0]
        if {$bpin eq "" || [[$bpin getBBox] xMax] != $old_die_x1} continue
        set box [lindex [$bpin getBoxes] 0]
        set layer [$box getTechLayer]
        set corners [list [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$corners
        $bpin setPlacementStatus FIRM
    }

    odb::write_db $db $build_dir/cases/$name.odb
    odb::dbDatabase_destroy $db
}

write_band_case 1 floorplan_revb_short_band
write_band_case -1 floorplan_revb_wide_band
