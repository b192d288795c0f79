source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 12.4 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan controls low
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# LINK PORTS (clk)
set core_outside [at_mean_arrival clk]
set rx_ports [get_ports {rx_valid[*] rx_data[*] rx_parity[*] rx_bf[*] rx_hf[*]}]
set_input_delay {*}$core_outside -max 8.1 $rx_ports
set_input_delay {*}$core_outside -min 0.0 $rx_ports

# The framers sample TX against the clock at our pin, so insertion delay counts here
set tx_ports [get_ports {tx_valid[*] tx_data[*] tx_parity[*] tx_bf[*] tx_hf[*]}]
set_output_delay -clock clk -max 8.1 $tx_ports
set_output_delay -clock clk -min 0.0 $tx_ports

# TIMING AND STATUS PORTS (clk)
set tim_ports [get_ports {tim_strobe tim_frame[*]}]
set_input_delay {*}$core_outside -max 5.6 $tim_ports
set_input_delay {*}$core_outside -min 0.0 $tim_ports

set stat_ports [get_ports {stat_locked stat_alarm}]
set_output_delay {*}$core_outside -max 6.2 $stat_ports
set_output_delay {*}$core_outside -min 0.0 $stat_ports

# REGISTER PORT (reg_clk)
set register_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_outside -max 16.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs

set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_outside -max 16.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# SCAN PORTS
# Chain 7 holds the reg_clk flops and chains 0 to 6 the clk flops, so each
# scan port is timed to the clock of its own chain at 40% of the period.
set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 4.96 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 4.96 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set_input_delay {*}$register_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESETS
# rst_n and reg_rst_n are asserted without a clock and released through reset
# synchronizers. Bound the path to one core period and drop hold, since the
# synchronizer absorbs any arrival time.
set reset_ports [get_ports {rst_n reg_rst_n}]
set_max_delay 12.4 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK DOMAIN CROSSINGS
# clk and reg_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer or a register held stable under a synchronized request, so only
# the skew between the bits of one transfer matters. Bound it to one core
# period and drop hold.
set_max_delay 12.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 12.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
