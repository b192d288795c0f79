include = "signoff/iq_crosspoint.limits.toml"
name = "iq_crosspoint-$outline"
design = "design.json"

[vars]
outline = "base"

[files]
synth = "build/synth/iq_crosspoint.v"
odb = "build/$outline/final.odb"
gds = "build/$outline/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement swaps every flop for its scan twin after synthesis, and stitching rewires scan_in and scan_out, which the RTL ties low"

# SRAM PINS
[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM Liberty limits its address and mask buses to 0.04 ns of slew, which no sky130hd driver meets; the flow reads a copy without that limit and the SDC holds them to 1.5 ns"
