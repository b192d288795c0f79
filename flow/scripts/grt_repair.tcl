# REPAIR AT GLOBAL ROUTE
# Sourced by route.tcl after the global route and its reports, before the
# detailed router. Repaired here, the new and resized cells are routed with
# all the others. The repairs are those after the tree: slew and capacitance
# with the delay cells barred and scan_mode free, setup with scan_en held low,
# and hold with scan_en free, at the margins of the ECO stage.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_dont_use $delay_cells
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
unset_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.02 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0.02 -verbose

# The new and moved cells are legalized, and then the whole design is routed
# again, because an incremental route sends the repaired nets on long detours
# round the overflow. Tile cells that the repair resized get their tile
# masters back first (legalize.tcl).
# The root clock net keeps the wires that it was routed with alone, and the
# global router does not route a net with wires again, so the legalizer must
# not move its buffers off those wires.
set root_driver [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
set root_cells [dict create]
foreach iterm [$root_driver getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] { dict set root_cells [$load getInst] [[$load getInst] getPlacementStatus] }
}
foreach inst [dict keys $root_cells] { $inst setPlacementStatus LOCKED }
source $::env(FLOW_DIR)/scripts/legalize.tcl
legalize
dict for {inst status} $root_cells { $inst setPlacementStatus $status }
check_placement -verbose
global_connect
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $report_dir/7_grt_repair_congestion.rpt
estimate_parasitics -global_routing
write_db $outline_dir/7_grt_repair.odb
set stage 7_grt_repair
source $::env(FLOW_DIR)/scripts/stage_reports.tcl
report_design_area
