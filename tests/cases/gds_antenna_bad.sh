#!/bin/sh
set -u
export BUILD_DIR=${BUILD_DIR:-build}
work=$BUILD_DIR/cases/gds_antenna
python=${PYTHON_EXE:-python3}
rm -rf "$work"
mkdir -p "$work"
status=0

# TEST TOPS
if ! "$python" tests/cases/gds_antenna_tops.py "$work" > "$work/tops.log" 2>&1; then
    cat "$work/tops.log"
    echo "gds_antenna_bad: the test tops were not built"
    exit 1
fi
cat "$work/tops.log"

# check CASE TOP EXIT LINE [OPTION...]
# The check on TOP must exit with EXIT and print a line matching LINE
check() {
    case_name=$1
    top=$2
    expected=$3
    line=$4
    shift 4
    "$python" scripts/gds_antenna.py "$work/$top.gds" "$work/$case_name" "$@" > "$work/$case_name.log" 2>&1
    found=$?
    cat "$work/$case_name.log"
    if [ "$found" -ne "$expected" ]; then
        echo "$case_name: exit $found, expected $expected"
        status=1
    fi
    if ! grep -q -E "$line" "$work/$case_name.log"; then
        echo "$case_name: no line matching '$line'"
        status=1
    fi
}

# GATE ALONE
check long_wire long_wire 1 '^met1  ratio [0-9]+ against 400 at '
check short_wire short_wire 0 '^gds_antenna: 0 nets over the limit in GDS'

# DIODE
# Joined only through met2, the diode does not count for met1
check long_wire_diode long_wire_diode 0 '^gds_antenna: 0 nets over the limit in GDS'
check long_wire_diode_met2 long_wire_diode_met2 1 '^met1  ratio [0-9]+ against 400 at '

# NO RUN
check missing_top long_wire 2 '^gds_antenna: FAIL no cell' --top missing
exit $status
