include = ["signoff/iq_crosspoint.limits.toml", "signoff/iq_crosspoint-$outline.limits.toml", "signoff/power_$outline.toml"]
name = "iq_crosspoint-$outline"
design = "design.json"
patience = 3                       # a flat block of 35,759 cells and eight SRAMs on 3.4 mm2

[vars]
outline = "base"

[files]
synth = "build/synth/iq_crosspoint.v"
odb = "build/$outline/final.odb"
gds = "build/$outline/final.gds"

# SRAM
# The run-time copy of the kit's LEF adds a gate area to every input pin,
# which the kit's LEF leaves out, so that the antenna check sees the SRAM
# inputs. Geometry and pins are the kit's.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_model.sv"]     # the kit's timing, and a word stored with bad parity for the bench

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# FAULTS
# A timer that keeps its own frame number at an on-time strobe
[[fault]]
patch = "tests/cases/timer_keeps_number.patch"
fails = "bench:run/test=rephase,relocks,hub_renumber,buffer_parity,bf_copy"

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

# CLOCK OFFSETS
[[timing.offset]]
name = ["gen_link*.u_egress/tx_*"]
reason = "the TX port registers hang on an early branch of the clk trunk, because the TX output budget counts insertion delay against the clock pin and leaves about 2.4 ns of it at ss, while the mean of the tree lies well above that"

# POWER SOURCES
# The feed points are generated for each outline, and must match the grid
# that the flow builds
[[rebuilt]]
committed = "signoff/power_$outline.toml"
built = "build/$outline/power_sources.toml"

# PIN ORDER
[[rebuilt]]
committed = "doc/pins_$outline.txt"
built = "build/$outline/final_pins.txt"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_port.port_request", "u_port.core_ack"]
reason = "the four-phase handshake: the port's request into clk and the core's acknowledge back into reg_clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
reason = "core reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_port_reset.stages"]
reason = "register-port reset, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_port.held_address", "u_port.held_data", "u_port.held_write"]
to = ["u_port.command_address", "u_port.command_data", "u_port.command_write"]
reason = "held in reg_clk from before the request rises until the acknowledge falls, and taken into clk only when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_port.held_read_data"]
to = ["u_port.reg_rdata"]
reason = "held in clk from the access until the request falls, and taken into reg_clk only when the synchronized acknowledge arrives"
