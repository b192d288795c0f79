set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master_name sky130_sram_2kbyte_1rw1r_32x512_8
set outline_dir $::env(BUILD_DIR)/$::env(OUTLINE)
set report_dir $outline_dir/reports

set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# Placement is timed at ss with ff loaded for hold. The SRAM has only its
# typical view, which stands in at both corners under the SDC's derate.
define_corners ss ff
read_liberty -corner ss $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ss $::env(SRAM_LIB_COPY)
read_liberty -corner ff $::env(SRAM_LIB_COPY)

set dont_use_cells {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
