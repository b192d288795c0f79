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
