set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set outline_dir $::env(BUILD_DIR)/$::env(OUTLINE)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(NUM_THREADS)

# ONE CORNER
# Each view is written in a session with only its own corner loaded. With
# both loaded, the fast model takes the slow clock-to-output and hides hold
# misses at the level above.
set corner_libs {ss sky130_fd_sc_hd__ss_100C_1v60.lib ff sky130_fd_sc_hd__ff_n40C_1v95.lib}
read_liberty $cell_lib_dir/[dict get $corner_libs $corner]
read_liberty $::env(SRAM_LIB_COPY)
read_db $outline_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/$mode.sdc
read_spef $outline_dir/final.$corner.spef

# VIEWS
# The Liberty abstract is of the functional mode, and each mode's SDC is
# written once, from the ss session.
if {$mode eq "func"} {
    write_timing_model -library_name iq_crosspoint_$corner -cell_name iq_crosspoint $outline_dir/final_$corner.lib
}
if {$corner eq "ss"} {
    write_sdc -no_timestamp $outline_dir/final_$mode.sdc
}
