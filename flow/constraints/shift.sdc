source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: scan_en selects the scan inputs and opens every clock gate,
# scan_mode hands the internal resets to the reset pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# RESETS
# The tester holds both reset pins high for the whole shift, so no reset
# edge is timed in this mode. In scan mode they reach every reset pin
# directly, through the reset synchronizers' bypasses.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# ELECTRICAL
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# CORE PORTS (clk, 40% of the period)
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {rst_n rx_* tim_* scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs

set core_outputs [get_ports {stat_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# TX PORTS (clk, 40% of the period against the clock pin)
# The TX port registers keep their early branch of the tree in shift, so the
# TX outputs are timed against the clock edge at the pin, as in func.
set tx_ports [get_ports {tx_valid[*] tx_data[*] tx_parity[*] tx_bf[*] tx_hf[*]}]
set_output_delay -clock clk -max 20.0 $tx_ports
set_output_delay -clock clk -min 0.0 $tx_ports

# REGISTER PORTS (reg_clk, 40% of the period)
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[7]}]
set_input_delay {*}$register_outside -max 20.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_output_delay {*}$register_outside -max 20.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# CLOCK DOMAIN CROSSINGS
# clk and reg_clk stay asynchronous in shift. No chain mixes the two clocks,
# so the remaining crossings are the functional ones behind their
# synchronizers: bound them to one core period and drop hold.
set_max_delay 12.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 12.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
