# Writes BUILD_DIR/cases/floorplan_flipped_sram.odb from the base floorplan, with
# link 0's SRAM in R0 on an MX row, a well tap inside its keep-out, and
# tx_valid[0] on the east edge. check_floorplan must fail sram_placement,
# sram_keep_out, pin_sides and east_pin_openings on it. A tap is moved rather
# than a logic cell, whose placement would bring bank_tiles to bear on the
# floorplan.
set build_dir $::env(BUILD_DIR)
read_db $build_dir/base/2_floorplan.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8" && [regexp {^\D*0\D} [$inst getName]]} {
        set sram $inst
    }
}
set x0 [[$sram getBBox] xMin]
set y0 [[$sram getBBox] yMin]
$sram setPlacementStatus PLACED
$sram setOrient R0
lassign [$sram getLocation] x y
$sram setLocation [expr {$x + $x0 - [[$sram getBBox] xMin]}] [expr {$y + $y0 - [[$sram getBBox] yMin]}]
set box [$sram getBBox]
$sram setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$box xMin] - 1000}] [$box yMin]
        $inst setPlacementStatus LOCKED
        break
    }
}

set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {tx_valid[0]}] getBPins] 0]
set pin_box [$bpin getBBox]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm {tx_valid[0]}]]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - [$pin_box dx]}] [$pin_box yMin] [$die xMax] [$pin_box yMax]
$bpin setPlacementStatus FIRM

file mkdir $build_dir/cases
write_db $build_dir/cases/floorplan_flipped_sram.odb
