# The slot bank tiles stand FIRM, so placement leaves them where the tile
# stage put them. Repair can resize a tile cell, which would then overlap
# its neighbour, so each tile cell gets its own master back before the
# legalizer runs.
proc legalize {} {
    set restored 0
    foreach inst [[ord::get_db_block] getInsts] {
        set record [odb::dbStringProperty_find $inst tile_master]
        if {$record eq "NULL" || [[$inst getMaster] getName] eq [$record getValue]} continue
        $inst swapMaster [[ord::get_db] findMaster [$record getValue]]
        incr restored
    }
    puts "legalize: $restored resized tile cells given their tile masters back"
    detailed_placement
}
