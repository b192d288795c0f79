# An incremental global route marks the guides of its overflowing cells as
# congested, and the detailed router refuses any such guide (DRT-0352). The
# route goes on past overflow, as after a full global route, which leaves no
# mark, so the guides are written again unmarked.
proc unmark_congested_guides {} {
    set remarked 0
    foreach net [[ord::get_db_block] getNets] {
        foreach guide [$net getGuides] {
            if {![$guide isCongested]} continue
            set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
            $copy setIsJumper [$guide isJumper]
            $copy setIsConnectedToTerm [$guide isConnectedToTerm]
            odb::dbGuide_destroy $guide
            incr remarked
        }
    }
    return $remarked
}
