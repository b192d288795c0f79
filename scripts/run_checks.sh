#!/bin/sh
# Checks run on every landing: the bench, mutants and coverage under signoff,
# the project's RTL checks, the flow of the base outline through placement,
# signoff's early run on the placed database, the floorplan check, the scan
# shift simulation and the failing cases of the project's own checks. The
# function and RTL checks run beside the flow.
set -u
mkdir -p build/checks
passed=0
failed=0

record() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS $1"
    else
        failed=$((failed + 1))
        echo "FAIL $1 (see build/checks/$1.log)"
        tail -n 30 "build/checks/$1.log"
    fi
}

. scripts/floorplan_status.sh

make --no-print-directory function SIGNOFF_JOBS=6 > build/checks/function.log 2>&1 &
function_job=$!

{ make --no-print-directory reset-unknowns && make --no-print-directory latency &&
    make --no-print-directory reset-domains; } > build/checks/rtl.log 2>&1 &
rtl_job=$!

make --no-print-directory place OUTLINE=base > build/checks/place.log 2>&1
place_status=$?

if [ "$place_status" -eq 0 ]; then
    make --no-print-directory early OUTLINE=base > build/checks/early.log 2>&1
    early_status=$?
    make --no-print-directory check-floorplan OUTLINE=base > build/checks/floorplan.log 2>&1
    floorplan_status build/checks/floorplan.log base
    floorplan=$?
    make --no-print-directory scan-shift OUTLINE=base > build/checks/scan_shift.log 2>&1
    scan_status=$?
    make --no-print-directory cases > build/checks/cases.log 2>&1
    own_cases_status=$?
else
    echo "placement failed, so nothing was judged on it" > build/checks/early.log
    for name in floorplan scan_shift cases; do cp build/checks/early.log build/checks/$name.log; done
    early_status=1
    floorplan=1
    scan_status=1
    own_cases_status=1
fi

make --no-print-directory floorplan OUTLINE=revb > build/checks/floorplan_cases.log 2>&1 &&
    sh tests/cases/floorplan_bad.sh >> build/checks/floorplan_cases.log 2>&1
cases_status=$?

wait "$function_job"
function_status=$?
wait "$rtl_job"
rtl_status=$?

record function "$function_status"
record rtl "$rtl_status"
record place "$place_status"
record early "$early_status"
record floorplan "$floorplan"
record scan_shift "$scan_status"
record cases "$own_cases_status"
record floorplan_cases "$cases_status"

echo "checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
