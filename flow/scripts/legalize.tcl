# The slot bank tiles stand FIRM, so placement leaves them where the tile
# stage put them. Repair can resize a tile cell, so the legalizer gets the
# tiles as movable and they are held again after it.
proc legalize {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus FIRM }
}
