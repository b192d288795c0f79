#!/bin/sh
# Usage: rtl_checks.sh CHECK RTL_DIR WORK_DIR [PLUSARG...]
# CHECK is UNKNOWN or LATENCY, the verdict of rtl_checks_tb that decides.
set -eu
check=$1
rtl=$2
work=$3
shift 3
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
sram=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cells=$kit/sky130_fd_sc_hd/verilog
mkdir -p "$work"
rm -f "$work/rtl_checks.vvp" "$work/run.log"
for file in "$sram" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || { echo "$check FAIL missing $file"; exit 1; }
done

# Icarus wants the SRAM model's memory declared before its first use, so a
# run-time copy moves it up. The copy also prints no line for each access.
sed -e '/^reg \[DATA_WIDTH-1:0\] *mem /d' \
    -e 's/^ *reg  *csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n&/' \
    -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$work/sram_model.v"
grep -q 'VERBOSE = 0' "$work/sram_model.v" && [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$work/sram_model.v")" -eq 1 ] ||
    { echo "$check FAIL the SRAM model has changed shape"; exit 1; }

# The clock gates instantiate the kit's sdlclkp, taken from its models
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s rtl_checks_tb -o "$work/rtl_checks.vvp" \
    scripts/rtl_checks_tb.v "$rtl"/*.v "$work/sram_model.v" -l "$cells/primitives.v" -l "$cells/sky130_fd_sc_hd.v" \
    > "$work/compile.log" 2>&1 || { grep -v warning "$work/compile.log" | head -n 20; echo "$check FAIL RTL did not compile"; exit 1; }
vvp -n "$work/rtl_checks.vvp" "$@" > "$work/run.log" 2>&1 || true

grep -E "^($check |FIGURE|RX port|first aligned|RTL FAIL|[0-9.]+ ns: unknown)" "$work/run.log" || true
if ! grep -q "^$check PASS" "$work/run.log" || grep -q -E "^(RTL|$check) FAIL" "$work/run.log"; then
    grep -q "^$check " "$work/run.log" || { tail -n 20 "$work/run.log"; echo "$check FAIL simulation ended without a verdict"; }
    exit 1
fi
