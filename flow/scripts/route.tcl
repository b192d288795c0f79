source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $outline_dir/7_root.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# SRAM ANTENNA VIEW
# The database holds the kit's SRAM abstract, which has no antenna values.
# The gate areas of the run-time LEF copy go onto its pins, so that antenna
# repair protects the nets into the SRAMs.
set sram_master [[ord::get_db] findMaster $sram_master_name]
set lef [open $::env(SRAM_LEF_COPY)]
set pin ""
set gate_pins 0
foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
    if {[regexp {^\s*ANTENNAGATEAREA\s+([\d.]+)\s*;} $line -> area]} {
        set mterm [$sram_master findMTerm $pin]
        if {$mterm eq "NULL"} { error "route: $pin of the LEF copy is not a pin of $sram_master_name" }
        if {![$mterm hasDefaultAntennaModel]} {
            $mterm createDefaultAntennaModel
            [$mterm getDefaultAntennaModel] addGateAreaEntry $area
        }
        incr gate_pins
    }
}
close $lef
if {!$gate_pins} { error "route: no ANTENNAGATEAREA in $::env(SRAM_LEF_COPY)" }
puts "route: gate area on $gate_pins SRAM pins"

source $::env(FLOW_DIR)/scripts/route_layers.tcl

# GLOBAL ROUTE
# The router writes the congestion report only where it leaves overflow, so
# an empty or missing report means a clean global route.
set congestion_file $report_dir/7_grt_congestion.rpt
file delete -force $congestion_file
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $congestion_file
set overflow [expr {[file exists $congestion_file] && [file size $congestion_file] > 0}]
set overflow_report $report_dir/7_grt_overflow_split.txt
source $::env(FLOW_DIR)/scripts/overflow_split.tcl
estimate_parasitics -global_routing
set stage 7_grt
source $::env(FLOW_DIR)/scripts/stage_reports.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl
if {$overflow} {
    write_db $outline_dir/7_grt.odb
    if {!$::env(ROUTE_PAST_OVERFLOW)} {
        error "route: global route leaves overflow ($congestion_file), so detailed routing is not started"
    }
    puts "route: global route leaves overflow, detailed routing goes on"
}

if {$::env(ROUTE_GRT_REPAIR)} {
    source $::env(FLOW_DIR)/scripts/grt_repair.tcl
}

source $::env(FLOW_DIR)/scripts/detail_route.tcl
