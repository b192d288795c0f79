kind = "block"
kit = "sky130hd"
cells = 37000                      # the planned size

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 1.6   # with Liberty's 4.45 mW at two free-running clocks, 6 mW with both ports busy

# CLOCKS
[timing]
max_delay_ns = 12.4                # register-port crossings, one core period

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.4
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.37]

# PORTS
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 8.1]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 8.1]
against = "pin"                    # clock insertion delay counts against the TX budget

[[timing.port]]
name = ["tim_*"]
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
output_ns = [0.0, 6.2]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

[[timing.port]]
name = ["tx_*"]
modes = ["shift"]
output_pct = [0.0, 40.0]
against = "pin"                    # the TX port registers keep their early branch in shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_containers_per_frame"   # eight TX links, SLOTS containers each, per basic frame
min = 64

[[goal]]
figure = "macro_area_um2"               # eight 512x32 SRAMs
min = 2276000
