source $::env(FLOW_DIR)/scripts/setup.tcl
set scan_dir $::env(BUILD_DIR)/scan
file mkdir $scan_dir

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$sram_master_name.lef
read_verilog $::env(BUILD_DIR)/synth/iq_crosspoint.v
link_design iq_crosspoint
read_sdc $::env(FLOW_DIR)/constraints/flow.sdc
set_dont_use $dont_use_cells

# CELLS BY UNIT
# Units of the links, the link pairs and the column streams are summed over their copies
proc unit_table {} {
    set table {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[regexp {^gen_link\\?\[\d+\\?\]\.(\w+)} $name -> unit]} {
            set unit "$unit (8 links)"
        } elseif {[regexp {^gen_pair\\?\[\d+\\?\]\.(\w+)} $name -> unit]} {
            set unit "$unit (4 pairs)"
        } elseif {[regexp {^gen_stream\\?\[\d+\\?\]\.(\w+)} $name -> unit]} {
            set unit "$unit (4 streams)"
        } elseif {![regexp {^(\w+)/} $name -> unit]} {
            set unit top
        }
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        dict incr table "$unit cells"
        dict set table "$unit area" [expr {([dict exists $table "$unit area"] ? [dict get $table "$unit area"] : 0.0) + [$master getWidth] * [$master getHeight] * 1e-6}]
    }
    return $table
}
set synthesized [unit_table]

# SCAN REPLACEMENT
# Eight chains, none mixing clocks. Stitching comes after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_config
scan_replace

# CHECK
set plain_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential] && ![regexp {sdf|sedf|sdlclkp|sram} $master]} {
        lappend plain_flops "[$inst getName] $master"
    }
}
puts "scan: [llength $plain_flops] sequential cells without scan"
foreach line [lrange $plain_flops 0 19] { puts "  $line" }

set scanned [unit_table]
set report [open $scan_dir/units.txt w]
puts $report [format "%-24s %8s %12s %12s" unit cells synth_um2 scan_um2]
set total {0 0.0 0.0}
foreach key [lsort [dict keys $synthesized "* cells"]] {
    set unit [string range $key 0 end-6]
    set cells [dict get $synthesized $key]
    puts $report [format "%-24s %8d %12.0f %12.0f" $unit $cells [dict get $synthesized "$unit area"] [dict get $scanned "$unit area"]]
    set total [list [expr {[lindex $total 0] + $cells}] [expr {[lindex $total 1] + [dict get $synthesized "$unit area"]}] \
        [expr {[lindex $total 2] + [dict get $scanned "$unit area"]}]]
}
puts $report [format "%-24s %8d %12.0f %12.0f" total {*}$total]
close $report
puts [exec cat $scan_dir/units.txt]

write_db $scan_dir/1_scan.odb
write_verilog $scan_dir/1_scan.v
