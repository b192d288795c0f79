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

note() {
    echo "$1" | tee -a "$summary.tmp"
}

# FLOW AND SIGN-OFF BY OUTLINE
# A step that fails is recorded and the others still run, so that one pass
# gives every result.
for outline in $outlines; do
    log=build/signoff/make-views-$outline.log
    if make --no-print-directory views power-sources OUTLINE="$outline" > "$log" 2>&1; then
        note "PASS flow $outline (views built)"
    else
        note "FAIL flow $outline (see $log)"
        note "FAIL signoff $outline: not run, since the flow stopped"
        failed=1
        continue
    fi

    log=build/signoff/run-$outline.log
    signoff run signoff/iq_crosspoint.toml -D outline="$outline" --out "build/signoff/full-$outline" "$@" > "$log" 2>&1
    status=$?
    verdict=$(grep '^SIGNOFF ' "$log" | tail -n 1)
    [ -n "$verdict" ] || verdict="no verdict"
    if [ "$status" -eq 0 ]; then
        note "PASS signoff $outline: $verdict"
    else
        note "FAIL signoff $outline: $verdict (see $log)"
        failed=1
    fi

    for check in check-floorplan scan-shift; do
        log=build/signoff/check-$check-$outline.log
        if make --no-print-directory "$check" OUTLINE="$outline" SCAN_STAGE=final > "$log" 2>&1; then
            note "PASS $check $outline"
        else
            note "FAIL $check $outline (see $log)"
            failed=1
        fi
    done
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
