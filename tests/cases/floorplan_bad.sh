#!/bin/sh
# Runs check_floorplan on spoiled copies of both floorplans and of the placed
# base design, and expects it to fail on exactly the faults that each copy
# carries.
set -u
export BUILD_DIR=${BUILD_DIR:-build}
export FLOW_DIR=${FLOW_DIR:-flow}
export ALLOW_UNSTITCHED=1
mkdir -p "$BUILD_DIR/cases"
status=0

# expect CASE OUTLINE ITEM...
expect() {
    case_name=$1
    outline=$2
    shift 2
    log=$BUILD_DIR/cases/$case_name.log
    if ! openroad -no_init -no_splash -exit tests/cases/$case_name.tcl > "$log" 2>&1; then
        cat "$log"
        status=1
        return
    fi
    if OUTLINE=$outline CHECK_DB=$BUILD_DIR/cases/$case_name.odb \
            openroad -no_init -no_splash -exit scripts/check_floorplan.tcl >> "$log" 2>&1; then
        echo "$case_name: check_floorplan passed a spoiled floorplan"
        status=1
    fi
    for item in "$@"; do
        if grep -q "^FAIL $item:" "$log"; then
            grep "^FAIL $item:" "$log"
        else
            echo "$case_name: no FAIL $item"
            status=1
        fi
    done
    if grep -q "^Error" "$log"; then
        grep "^Error" "$log"
        status=1
    fi
}

expect floorplan_flipped_sram base sram_placement sram_keep_out pin_sides
expect floorplan_revb_moved_pins revb revb_pins
expect scan_broken_chains base scan_chains scan_chain_clocks scan_chain_ends
exit $status
