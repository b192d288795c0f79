#!/bin/sh
# Usage: scan_shift.sh DATABASE CHAIN_REPORT WORK_DIR
set -eu
database=$1
report=$2
work=$3
models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"
rm -f "$work/netlist.v" "$work/shift.vvp" "$work/shift.log"

# NETLIST
for file in "$database" "$report" "$models/primitives.v" "$models/sky130_fd_sc_hd.v"; do
    [ -f "$file" ] || { echo "SCAN FAIL missing $file"; exit 1; }
done
echo "read_db $database
write_verilog $work/netlist.v" | openroad -no_init -no_splash -threads 1 -exit > "$work/write_verilog.log" 2>&1
[ -s "$work/netlist.v" ] || { cat "$work/write_verilog.log"; echo "SCAN FAIL no netlist written"; exit 1; }

# The reported chains must hold as many flops as the netlist has scan flops
lengths=$(awk '$1 ~ /^[0-7]$/ { printf " +length%s=%s", $1, $3 }' "$report")
total=$(awk '$1 ~ /^[0-7]$/ { total += $3 } END { print total + 0 }' "$report")
flops=$(grep -cE '^ *sky130_fd_sc_hd__(sdf|sedf)' "$work/netlist.v" || true)
if [ "$(echo "$lengths" | wc -w)" -ne 8 ] || [ "$total" -ne "$flops" ]; then
    echo "SCAN FAIL the report lists $total flops on$lengths, the netlist has $flops scan flops"
    exit 1
fi

# SIMULATION
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/shift.vvp" \
    scripts/scan_shift_tb.v scripts/sram_ports.v "$work/netlist.v" \
    "$models/primitives.v" "$models/sky130_fd_sc_hd.v" > "$work/compile.log" 2>&1 ||
    { grep -v 'warning' "$work/compile.log" | head -20; echo "SCAN FAIL netlist did not compile"; exit 1; }
vvp -n "$work/shift.vvp" $lengths > "$work/shift.log" 2>&1 || true
grep -E '^(chain|SCAN)' "$work/shift.log" || true
if ! grep -q '^SCAN PASS' "$work/shift.log" || grep -q '^SCAN FAIL' "$work/shift.log"; then
    grep -q '^SCAN' "$work/shift.log" || { tail -n 20 "$work/shift.log"; echo "SCAN FAIL simulation ended without a verdict"; }
    exit 1
fi
