set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set outline_dir $::env(BUILD_DIR)/$::env(OUTLINE)
set view $::env(VIEW)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_THREADS)

# ONE CORNER
# Each view is written in a session with only its own corner loaded. With
# several loaded, the fast model takes the slow clock-to-output and hides hold
# misses at the level above.
set corner_libs {
    ss sky130_fd_sc_hd__ss_100C_1v60.lib
    tt sky130_fd_sc_hd__tt_025C_1v80.lib
    ff sky130_fd_sc_hd__ff_n40C_1v95.lib
}
read_liberty $cell_lib_dir/[dict get $corner_libs $corner]
read_liberty $::env(SRAM_LIB_COPY)
read_db $outline_dir/final.odb

# PARASITICS
# finish extracts ss at max RC and ff at min RC. The typical corner is
# extracted here with the nominal rules. The SPEF is read ahead of the SDC, so
# that the SDC's mean clock arrivals count the wires.
if {$corner eq "tt"} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $outline_dir/final.tt.spef
}
read_spef $outline_dir/final.$corner.spef

# SDC VIEW
set ::clock_tree_built 1
if {$view eq "sdc"} {
    read_sdc $::env(FLOW_DIR)/constraints/$::env(VIEW_MODE).sdc
    write_sdc -no_timestamp $outline_dir/final_$::env(VIEW_MODE).sdc
    exit
}

# CLOCK PORTS
# The abstract times its arcs from the clock pins, so the clock ports get no
# driving cell here. write_timing_model would otherwise add the SDC's buf_4 to
# every arc (70 ps at ss).
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set kept {}
    foreach port [lindex $args end] {
        if {[get_name $port] ni {clk reg_clk}} { lappend kept $port }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}

# LIBERTY VIEW
# The SPEF is read again after the SDC, because OpenSTA times a load set after
# the parasitics wrongly until they are read again. The SRAM has only a typical
# view, derated in the SDC, so the library says that its figures through an
# SRAM are estimates.
read_sdc $::env(FLOW_DIR)/constraints/func.sdc
read_spef $outline_dir/final.$corner.spef
set library $outline_dir/final_$corner.lib
write_timing_model -library_name iq_crosspoint_$corner -cell_name iq_crosspoint $library.tmp

set input [open $library.tmp]
set text [read $input]
close $input
set note "functional mode, SRAM timing from its typical-only view under a 10% derate: figures through an SRAM are estimates"
if {![regsub {comment\s*: "";} $text "comment : \"$note\";" text]} { error "views: no comment attribute in $library.tmp" }

# The model writes the supply ports as inputs. They become supply pins, so
# that a parent netlist without supplies leaves no input open.
if {![regexp {nom_voltage\s*: ([0-9.]+);} $text -> voltage]} { error "views: no nom_voltage in $library.tmp" }
set count [regsub {(nom_voltage\s*: [0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text]
foreach {port type} {VDD primary_power VSS primary_ground} {
    set supply "pg_pin(\"$port\") {\n      voltage_name : \"$port\";\n      pg_type : $type;\n    }"
    incr count [regsub "pin\\(\"$port\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}" $text $supply text]
}
if {$count != 3} { error "views: supply pins of $library.tmp not found" }
set output [open $library w]
puts -nonewline $output $text
close $output
file delete $library.tmp
