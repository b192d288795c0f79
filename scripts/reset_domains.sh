#!/bin/sh
# Usage: reset_domains.sh RTL_DIR WORK_DIR
set -eu
rtl=$1
work=$2
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
mkdir -p "$work"
rm -f "$work/netlist.json"
for file in "$cells" "$sram"; do
    [ -f "$file" ] || { echo "RESET_DOMAINS FAIL missing $file"; exit 1; }
done

# Functional mode: the scan pins are held low, so each reset synchronizer
# gives its synchronized output.
cat > "$work/netlist.ys" <<SCRIPT
read_liberty -lib $cells
read_liberty -lib $sram
read_slang $(ls "$rtl"/*.v | tr '\n' ' ') --top iq_crosspoint
hierarchy -top iq_crosspoint
proc
flatten
connect -set scan_mode 1'b0
connect -set scan_en 1'b0
opt -fast
memory
opt -fast
write_json $work/netlist.json
SCRIPT
yosys -q -l "$work/yosys.log" "$work/netlist.ys" > /dev/null 2>&1 ||
    { tail -n 20 "$work/yosys.log"; echo "RESET_DOMAINS FAIL synthesis of $rtl"; exit 1; }
python3 scripts/reset_domains.py "$work/netlist.json" iq_crosspoint clk=rst_n reg_clk=reg_rst_n
