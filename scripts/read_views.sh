#!/bin/sh
# Usage: read_views.sh VIEW_DIR WORK_DIR [PART...]
# Parts: files lef netlist liberty timing gds (all by default). CORNERS limits
# the Liberty and parasitics reads (default "ss tt ff").
set -u
views=$1
work=$2
shift 2
parts=${*:-files lef netlist liberty timing gds}
corners=${CORNERS:-ss tt ff}
limit=${READ_TIMEOUT:-1200}
here=$(dirname "$0")
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.txt "$work"/parent.v
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

# read NAME ALLOWED COMMAND...
# Runs one session and takes its PASS and FAIL lines. A crash, a time-out, an
# error, a warning that ALLOWED (a regular expression) does not match, or a
# session without a verdict fails.
read_with() {
    name=$1
    allowed=$2
    shift 2
    log=$work/$name.log
    timeout "$limit" "$@" > "$log" 2>&1
    status=$?
    grep -E '^(PASS|FAIL) ' "$log"
    passed=$((passed + $(grep -c '^PASS ' "$log")))
    failed=$((failed + $(grep -c '^FAIL ' "$log")))
    if [ $status -eq 124 ]; then
        fail "$name: no end after $limit s"
    elif [ $status -ne 0 ]; then
        fail "$name: exit $status, $(grep -m1 -E '^(\[ERROR|Error|Traceback)' "$log" || tail -n 1 "$log")"
    fi
    warnings=$(grep -E '^(\[WARNING|\[ERROR|Warning|Error|WARNING|ERROR)' "$log" | grep -v -E "${allowed:-^$}")
    if [ -n "$warnings" ]; then
        fail "$name: $(echo "$warnings" | wc -l) warnings or errors, first: $(echo "$warnings" | head -n 1)"
    fi
    if ! grep -q -E '^(PASS|FAIL) ' "$log"; then
        fail "$name: no verdict in $log"
    fi
}

for part in $parts; do
    case $part in
    files)
        for view in final.gds final.v final_pg.v final.ss.spef final.tt.spef final.ff.spef final_abstract.lef \
                final_ss.lib final_tt.lib final_ff.lib final_func.sdc final_shift.sdc final_pins.txt; do
            if [ -s "$views/$view" ]; then pass "file $view"; else fail "file $view: missing or empty"; fi
        done
        ;;
    lef)
        VIEW_DIR=$views WORK_DIR=$work read_with lef "" \
            openroad -no_init -no_splash -threads 1 -exit "$here/read_views_lef.tcl"
        ;;
    netlist)
        # The tap cell has no Liberty view, being physical only
        for netlist in final.v final_pg.v; do
            VIEW_DIR=$views WORK_DIR=$work NETLIST=$netlist read_with "$netlist" 'ORD-2011\] LEF master sky130_fd_sc_hd__tapvpwrvgnd_1 ' \
                openroad -no_init -no_splash -threads 1 -exit "$here/read_views_netlist.tcl"
        done
        ;;
    liberty)
        for corner in $corners; do
            VIEW_DIR=$views WORK_DIR=$work READ=liberty CORNER=$corner read_with "liberty_$corner" "" \
                sta -no_init -no_splash -exit "$here/read_views_sta.tcl"
        done
        ;;
    timing)
        for corner in $corners; do
            VIEW_DIR=$views WORK_DIR=$work READ=timing CORNER=$corner read_with "timing_$corner" "" \
                sta -no_init -no_splash -exit "$here/read_views_sta.tcl"
        done
        VIEW_DIR=$views WORK_DIR=$work READ=shift CORNER=ss read_with shift "" \
            sta -no_init -no_splash -exit "$here/read_views_sta.tcl"
        ;;
    gds)
        # The outline and the SRAM count come from the LEF and netlist reads
        if [ -s "$work/lef_size.txt" ] && [ -s "$work/final_srams.txt" ]; then
            read_with gds "" "${PYTHON_EXE:-python3}" "$here/read_views_gds.py" \
                "$views/final.gds" "$work/lef_size.txt" "$work/final_srams.txt"
        else
            fail "gds: needs the lef and netlist parts first"
        fi
        ;;
    *)
        fail "no part '$part'"
        ;;
    esac
done

echo "read-views $views: $passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
