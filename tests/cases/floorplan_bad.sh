#!/bin/sh
# Runs check_floorplan on spoiled copies of both floorplans, of the base with
# its slot bank tiles placed and of the placed base design. Each copy must
# fail exactly the items that its fault breaks, on top of whatever its source
# fails on its own. Each of those items must pass on the source, or fail there
# with another report.
set -u
export BUILD_DIR=${BUILD_DIR:-build}
export FLOW_DIR=${FLOW_DIR:-flow}
export ALLOW_UNSTITCHED=1
mkdir -p "$BUILD_DIR/cases"
rm -f "$BUILD_DIR"/cases/source_*.log
status=0

# check OUTLINE DATABASE LOG
check() {
    OUTLINE=$1 CHECK_DB=$2 openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl >> "$3" 2>&1
}

failed_items() {
    sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' "$1" | sort -u
}

# A log counts only when the check ran to its summary without a Tcl error
finished() {
    grep -q "^[0-9]* passed, [0-9]* failed$" "$1" && ! grep -q "^Error" "$1"
}

# expect [SCRIPT:]CASE OUTLINE SOURCE ITEM...
# SCRIPT names the spoiler where it writes more than one case. SOURCE lies
# under BUILD_DIR and is checked once, after the spoiler, which may write it.
expect() {
    script=${1%%:*}
    case_name=${1##*:}
    outline=$2
    source_db=$3
    shift 3
    log=$BUILD_DIR/cases/$case_name.log
    if ! openroad -no_init -no_splash -threads 1 -exit tests/cases/$script.tcl > "$log" 2>&1; then
        cat "$log"
        status=1
        return
    fi
    source_log=$BUILD_DIR/cases/source_${outline}_$(echo "$source_db" | tr / _).log
    if [ ! -f "$source_log" ]; then
        check "$outline" "$BUILD_DIR/$source_db" "$source_log"
        if finished "$source_log"; then
            echo "$source_db ($outline): $(tail -n 1 "$source_log")" $(failed_items "$source_log")
        else
            cat "$source_log"
            echo "$source_db: check_floorplan did not finish"
            rm -f "$source_log"
            status=1
            return
        fi
    fi

    if check "$outline" "$BUILD_DIR/cases/$case_name.odb" "$log"; then
        echo "$case_name: check_floorplan passed a spoiled floorplan"
        status=1
    fi
    if ! finished "$log"; then
        grep "^Error" "$log"
        echo "$case_name: check_floorplan did not finish"
        status=1
        return
    fi

    # An item that the source fails already must report the fault anew
    for item in "$@"; do
        if grep -q "^FAIL $item:" "$source_log"; then
            if [ "$(grep "^FAIL $item:" "$source_log")" = "$(grep "^FAIL $item:" "$log")" ]; then
                echo "$case_name: $item fails on $source_db already, with the same report"
                status=1
            else
                echo "$case_name: $item fails on $source_db already, and the spoiled copy reports it differently"
            fi
        fi
    done
    wanted=$({ printf '%s\n' "$@"; failed_items "$source_log"; } | sort -u)
    found=$(failed_items "$log")
    if [ "$found" = "$wanted" ]; then
        for item in "$@"; do grep "^FAIL $item:" "$log"; done
    else
        echo "$case_name: fails" $found "where" $wanted "was expected"
        status=1
    fi
}

expect floorplan_flipped_sram base base/2_floorplan.odb sram_placement sram_keep_out pin_sides east_pin_openings
expect floorplan_east_pin_facing base base/2_floorplan.odb east_pin_openings
expect floorplan_west_pin_crossing base base/2_floorplan.odb west_pins_at_banks
expect floorplan_narrow_gap base base/2_floorplan.odb sram_lanes
expect floorplan_bank_box:floorplan_bank_box_swapped base base/2_floorplan.odb bank_boxes west_pins_at_banks
expect floorplan_bank_box:floorplan_bank_box_missing base base/2_floorplan.odb bank_boxes west_pins_at_banks bank_density
expect floorplan_bank_density base base/2_floorplan.odb bank_density
expect floorplan_tile_moved:floorplan_tile_site base cases/floorplan_tiles.odb bank_tiles
expect floorplan_tile_moved:floorplan_tile_row base cases/floorplan_tiles.odb bank_tiles
expect floorplan_revb_moved_pins revb revb/2_floorplan.odb revb_pins
expect floorplan_revb_band:floorplan_revb_short_band revb revb/2_floorplan.odb revb_band
expect floorplan_revb_band:floorplan_revb_wide_band revb revb/2_floorplan.odb revb_band
expect scan_broken_chains base base/4_place.odb scan_chains scan_chain_clocks scan_chain_ends scan_chain_lengths
# The pending list waives bank density for Revision B alone, so the base's
# miss must fail and the same report must count as open for Revision B. The
# scan chains are judged only on a placed database, so their line is left out.
. scripts/floorplan_status.sh
log=$BUILD_DIR/cases/floorplan_bank_density.judged.log
if ! grep -q "^FAIL bank_density:" "$BUILD_DIR/cases/floorplan_bank_density.log"; then
    echo "floorplan_bank_density: no bank density miss to judge"
    status=1
elif ! grep -v "^NOT CHECKED scan_chains:" "$BUILD_DIR/cases/floorplan_bank_density.log" > "$log"; then
    echo "floorplan_bank_density: no log to judge"
    status=1
elif floorplan_status "$log" base > /dev/null; then
    echo "floorplan_bank_density: the base's bank density miss counted as open"
    status=1
elif ! floorplan_status "$log" revb | grep -q "^open floorplan.revb.bank_density "; then
    echo "floorplan_bank_density: the Revision B row of signoff/pending did not cover its miss"
    status=1
else
    echo "floorplan_bank_density: fails for the base and is open for Revision B"
fi
exit $status
