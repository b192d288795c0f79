# Usage: openroad -exit scripts/read_views_netlist.tcl
# Environment: VIEW_DIR, WORK_DIR, NETLIST (final.v or final_pg.v)

set view_dir $::env(VIEW_DIR)
set work_dir $::env(WORK_DIR)
set netlist $::env(NETLIST)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master_name sky130_sram_2kbyte_1rw1r_32x512_8
source [file dirname [info script]]/read_views_pins.tcl
set label [file rootname $netlist]

# LINK
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/$sram_master_name.lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram_dir/lib/${sram_master_name}_TT_1p8V_25C.lib
read_verilog $view_dir/$netlist
link_design iq_crosspoint
set block [ord::get_db_block]

# PORTS
set pins [read_pin_order $view_dir/final_pins.txt]
set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {VDD VSS}} {
        lappend supplies [$bterm getName]
    } else {
        lappend ports [$bterm getName]
    }
}
compare_names ${label}_ports $ports [dict keys $pins]

# INSTANCES
set counts {}
set srams 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts [string tolower [$master getType]]
    if {[$master getName] eq $sram_master_name} { incr srams }
}
result [expr {$srams > 0}] ${label}_instances "[llength [$block getInsts]] instances by class: $counts, $srams SRAMs"
set output [open $work_dir/${label}_srams.txt w]
puts $output $srams
close $output

# SUPPLIES
# Only the netlist with supplies has them, and every supply pin of every
# instance must be on VDD or VSS
if {$netlist eq "final_pg.v"} {
    set wrong {}
    set connected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                lappend wrong "[$inst getName]/[[$iterm getMTerm] getName]"
            } else {
                incr connected
            }
        }
    }
    result [expr {[lsort $supplies] eq {VDD VSS} && ![llength $wrong]}] ${label}_supplies \
        "ports [lsort $supplies], $connected supply pins connected, [llength $wrong] open or wrong[first_of $wrong]"
} else {
    result [expr {![llength $supplies]}] ${label}_supplies "supply ports: [llength $supplies]"
}
