#!/bin/sh
# Usage: run_signoff.sh SUMMARY "OUTLINES" "PROJECT_CHECKS" [signoff run options]
set -u
summary=$1
outlines=$2
project_checks=$3
shift 3
mkdir -p "$(dirname "$summary")"
failed=0
: > "$summary.tmp"
. scripts/floorplan_status.sh

note() {
    echo "$1" | tee -a "$summary.tmp"
}

# SHARED STAGES
# Synthesis and scan serve both outlines, so they are built once before the
# outlines start side by side.
log=build/signoff/make-shared.log
if ! make --no-print-directory synth scan > "$log" 2>&1; then
    note "FAIL flow synth and scan (see $log)"
    for outline in $outlines; do
        note "FAIL signoff $outline: not run, since the flow stopped"
    done
    outlines=""
    failed=1
fi

# stand_in TARGET PENDING_ITEM SED_COUNT WHAT
# A GDS check that signoff cannot make. Findings count as open while
# signoff/pending lists PENDING_ITEM.OUTLINE; a check that could not run fails.
stand_in() {
    log=build/signoff/check-$1-$outline.log
    make --no-print-directory "$1" OUTLINE="$outline" > "$log" 2>&1
    found=$(sed -n "$3" "$log")
    if grep -q "^$2: FAIL" "$log" || [ -z "$found" ]; then
        echo "FAIL $1 $outline (see $log)" >> "$part"
        outline_failed=1
    elif [ "$found" -eq 0 ]; then
        echo "PASS $1 $outline" >> "$part"
    elif grep -q "^$2\.$outline " signoff/pending; then
        echo "OPEN $1 $outline: $found $4 (signoff/pending)" >> "$part"
        outline_failed=1
    else
        echo "FAIL $1 $outline: $found $4 (see $log)" >> "$part"
        outline_failed=1
    fi
}

# FLOW AND SIGN-OFF BY OUTLINE
# Each outline runs in a subshell of its own and writes its own part of the
# summary. A step that fails is recorded and the others still run, so that one
# pass gives every result.
run_outline() {
    outline=$1
    part=$2
    status_file=$3
    shift 3
    outline_failed=0
    : > "$part"
    log=build/signoff/make-views-$outline.log
    if make --no-print-directory views power-sources OUTLINE="$outline" > "$log" 2>&1; then
        echo "PASS flow $outline (views built)" >> "$part"
    else
        echo "FAIL flow $outline (see $log)" >> "$part"
        echo "FAIL signoff $outline: not run, since the flow stopped" >> "$part"
        echo 1 > "$status_file"
        return
    fi

    log=build/signoff/run-$outline.log
    signoff run signoff/iq_crosspoint.toml -D outline="$outline" --out "build/signoff/full-$outline" "$@" > "$log" 2>&1
    status=$?
    verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
    [ -n "$verdict" ] || verdict="no verdict"
    if [ "$status" -eq 0 ]; then
        echo "PASS signoff $outline: $verdict" >> "$part"
    else
        echo "FAIL signoff $outline: $verdict (see $log)" >> "$part"
        outline_failed=1
    fi

    # The floorplan, pin and chain check on the final database, where an item
    # listed in signoff/pending counts as open
    log=build/signoff/check-check-floorplan-$outline.log
    make --no-print-directory check-floorplan OUTLINE="$outline" CHECK_DB="$PWD/build/$outline/final.odb" > "$log" 2>&1
    if floorplan_status "$log" "$outline" > "$log.open"; then
        if [ -s "$log.open" ]; then
            echo "OPEN check-floorplan $outline: $(paste -sd, "$log.open")" >> "$part"
            outline_failed=1
        else
            echo "PASS check-floorplan $outline" >> "$part"
        fi
    else
        echo "FAIL check-floorplan $outline (see $log)" >> "$part"
        outline_failed=1
    fi
    rm -f "$log.open"

    log=build/signoff/check-scan-shift-$outline.log
    if make --no-print-directory scan-shift OUTLINE="$outline" SCAN_STAGE=final > "$log" 2>&1; then
        echo "PASS scan-shift $outline" >> "$part"
    else
        echo "FAIL scan-shift $outline (see $log)" >> "$part"
        outline_failed=1
    fi

    # The kit's deck inside the SRAM footprints, which signoff's drc takes as
    # black boxes, and the antenna ratios on the GDS
    stand_in sram-drc sram_drc 's/^sram_drc: \([0-9]*\) new markers in .*/\1/p' "new markers"
    stand_in gds-antenna gds_antenna 's/^gds_antenna: \([0-9]*\) nets over the limit in GDS.*/\1/p' "nets over the limit"
    echo "$outline_failed" > "$status_file"
}

for outline in $outlines; do
    rm -f "$summary.$outline.status"
    run_outline "$outline" "$summary.$outline" "$summary.$outline.status" "$@" &
done
wait

for outline in $outlines; do
    cat "$summary.$outline" 2>/dev/null | tee -a "$summary.tmp"
    outline_status=$(cat "$summary.$outline.status" 2>/dev/null)
    if [ "$outline_status" != 0 ]; then
        [ -n "$outline_status" ] || note "FAIL $outline: the outline's run left no status"
        failed=1
    fi
    rm -f "$summary.$outline" "$summary.$outline.status"
done

# PROJECT CHECKS
for check in $project_checks; do
    log=build/signoff/check-$check.log
    if make --no-print-directory "$check" > "$log" 2>&1; then
        note "PASS $check"
    else
        note "FAIL $check (see $log)"
        failed=1
    fi
done
[ -n "$project_checks" ] || { note "FAIL project checks: none listed in PROJECT_CHECKS"; failed=1; }

mv "$summary.tmp" "$summary"
exit "$failed"
