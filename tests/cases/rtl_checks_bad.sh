#!/bin/sh
# Runs the reset, latency and reset-domain checks on patched copies of the RTL
# and expects each to fail with the fault that its patch carries.
set -u
export BUILD_DIR=${BUILD_DIR:-build}
status=0

# expect CHECK PATCH LINE [PLUSARG...]
expect() {
    check=$1
    patch_name=$2
    line=$3
    shift 3
    work=$BUILD_DIR/cases/$patch_name
    rm -rf "$work"
    mkdir -p "$work"
    cp -r rtl "$work/rtl"
    if ! patch -s -p1 -d "$work" < "tests/cases/$patch_name.patch"; then
        echo "$patch_name: the patch no longer applies"
        status=1
        return
    fi
    if [ "$check" = RESET_DOMAINS ]; then
        set -- sh scripts/reset_domains.sh "$work/rtl" "$work"
    else
        set -- sh scripts/rtl_checks.sh "$check" "$work/rtl" "$work" "$@"
    fi
    if "$@" > "$work/check.log" 2>&1; then
        cat "$work/check.log"
        echo "$patch_name: $check passed a faulty design"
        status=1
    elif grep -q -E "$line" "$work/check.log"; then
        grep -E "^$check FAIL|$line" "$work/check.log"
    else
        cat "$work/check.log"
        echo "$patch_name: no line matching '$line'"
        status=1
    fi
}

expect UNKNOWN reset_unknown_alarm 'unknown output .* stat_alarm x'
expect LATENCY latency_extra_stage '^RX port to SRAM write: 4 to 4 cycles'
expect RESET_DOMAINS reset_as_data '^reset as data: u_port.port_request .* takes u_port.u_core_running.stages'
exit $status
