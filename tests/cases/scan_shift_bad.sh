#!/bin/sh
# Runs the scan shift simulation on a netlist with three broken chains and
# expects it to name each fault.
set -u
export BUILD_DIR=${BUILD_DIR:-build}
work=$BUILD_DIR/cases/scan_shift_faults
mkdir -p "$work"
status=0

if ! openroad -no_init -no_splash -exit tests/cases/scan_shift_faults.tcl > "$work/case.log" 2>&1; then
    cat "$work/case.log"
    exit 1
fi
if sh scripts/scan_shift.sh "$BUILD_DIR/cases/scan_shift_faults.odb" "$BUILD_DIR/base/reports/scan_chains.txt" "$work" > "$work/check.log" 2>&1; then
    cat "$work/check.log"
    echo "scan_shift_faults: the shift simulation passed broken chains"
    exit 1
fi
for line in '^chain 2: inverted' '^chain 5: [0-9]+ flops long, expected' '^chain 6: stuck at 0' '^SCAN FAIL 3 chains broken'; do
    if grep -q -E "$line" "$work/check.log"; then
        grep -E "$line" "$work/check.log"
    else
        echo "scan_shift_faults: no line matching '$line'"
        status=1
    fi
done
exit $status
