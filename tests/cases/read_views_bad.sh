#!/bin/sh
# Usage: read_views_bad.sh VIEW_DIR
# Reads back one spoiled copy of a view at a time, beside links to the other
# views of VIEW_DIR, and expects the read-back to fail on exactly that view.
set -u
views=$(cd "$1" && pwd)
export BUILD_DIR=${BUILD_DIR:-build}
work=$BUILD_DIR/cases/read_views
spoiled=$work/views
rm -rf "$work"
mkdir -p "$spoiled"
for view in final.gds final.v final_pg.v final.ss.spef final.tt.spef final.ff.spef final_abstract.lef \
        final_ss.lib final_tt.lib final_ff.lib final_func.sdc final_shift.sdc final_pins.txt; do
    ln -s "$views/$view" "$spoiled/$view"
done
status=0

# expect CASE VIEW PARTS LINE...
# VIEW has been spoiled in place of its link. The read-back of PARTS must fail
# and print every LINE (a regular expression); the link is then restored.
expect() {
    case_name=$1
    view=$2
    parts=$3
    shift 3
    log=$work/$case_name.log
    if CORNERS=ss sh scripts/read_views.sh "$spoiled" "$work/$case_name" $parts > "$log" 2>&1; then
        echo "$case_name: the read-back passed a spoiled $view"
        status=1
    fi
    for line in "$@"; do
        if grep -q -E "$line" "$log"; then
            grep -E "$line" "$log"
        else
            echo "$case_name: no line matching '$line'"
            status=1
        fi
    done
    rm -f "$spoiled/$view"
    ln -s "$views/$view" "$spoiled/$view"
}

# MISSING VIEW
rm "$spoiled/final_pg.v"
expect missing_netlist final_pg.v files '^FAIL file final_pg.v: missing'

# TRUNCATED LEF
rm "$spoiled/final_abstract.lef"
head -n "$(( $(wc -l < "$views/final_abstract.lef") / 2 ))" "$views/final_abstract.lef" > "$spoiled/final_abstract.lef"
expect truncated_lef final_abstract.lef lef '^FAIL lef'

# LIBERTY WITHOUT TWO PINS
# A scalar pin goes missing. A bus bit stays in the bus without its arcs.
rm "$spoiled/final_ss.lib"
awk '/pin\("(reg_ack|tx_data\[5\])"\)/ { skip = 1 }
     skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
     { print }' "$views/final_ss.lib" > "$spoiled/final_ss.lib"
expect liberty_missing_pins final_ss.lib liberty '^FAIL liberty_ss_pins: .*missing 1, first reg_ack' \
    '^FAIL liberty_ss_arcs: .*1 pins without an arc, first tx_data\[5\]'

# SPEF WITH A RENAMED NET
# The first net that the SPEF annotates gets another name in the name map
rm "$spoiled/final.ss.spef"
awk 'NR == FNR { if ($1 == "*D_NET") { id = $2; nextfile } next }
     !done && $1 == id { $2 = $2 "_renamed"; done = 1 }
     { print }' "$views/final.ss.spef" "$views/final.ss.spef" > "$spoiled/final.ss.spef"
expect renamed_spef_net final.ss.spef timing '^FAIL spef_ss: .*[1-9][0-9]* loaded drivers unannotated' '^FAIL timing_ss: [0-9]+ warnings'

# GDS WITHOUT THE SRAM LAYOUT
rm "$spoiled/final.gds"
"${PYTHON_EXE:-python3}" -c '
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
layout.cell("sky130_sram_2kbyte_1rw1r_32x512_8").clear()
layout.write(sys.argv[2])
' "$views/final.gds" "$spoiled/final.gds"
expect empty_sram_gds final.gds 'lef netlist gds' '^FAIL gds_cells: .*1 without layout, first sky130_sram_2kbyte_1rw1r_32x512_8'

exit $status
