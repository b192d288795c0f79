# ANTENNAS
# Jumpers and diodes on the global route, at a margin of 30% on each ratio.
# The repair's incremental global route keeps the congestion of a route
# that overflows, and its guides are unmarked for the router as after a
# full global route. Only the diodes move in legalization, so that the
# global route still fits the other cells.
set antenna_args [list -iterations 5 -ratio_margin 30]
if {$overflow} { lappend antenna_args -allow_congestion }
set placed_before {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend placed_before $inst
    }
}

# The trunk nets are dont_touch for the resizer, and odb refuses a diode on
# such a net, so the mark is lifted for the repair
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend held_nets $net
    }
}
repair_antennas sky130_fd_sc_hd__diode_2 {*}$antenna_args
foreach net $held_nets { $net setDoNotTouch 1 }

# A diode on the root clock net would stay unrouted, since the global router
# leaves a net with wires alone
set root_driver [[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst]
foreach iterm [$root_driver getITerms] {
    if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
}
set root_diodes 0
foreach load [$root_net getITerms] {
    if {[[[$load getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        odb::dbInst_destroy [$load getInst]
        incr root_diodes
    }
}
puts "route: $root_diodes diodes removed from the root clock net"

# The root net's wires make the repair take the design as routed, and it
# leaves the wires that it built from the global route for its check on
# every net (36,385 in a trial, where the router then found pins without
# access points, DRT-1231). All but the root's are removed.
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net eq $root_net || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
}
puts "route: wires of the antenna check removed from $cleared nets"

# The repair fixes its diodes in place, some of them inside the padding of a
# tie cell, so they are legalized
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2" && [$inst isFixed]} {
        $inst setPlacementStatus PLACED
    }
}
source $::env(FLOW_DIR)/scripts/legalize.tcl
legalize
foreach inst $placed_before { $inst setPlacementStatus PLACED }
check_placement -verbose
global_connect
source $::env(FLOW_DIR)/scripts/guides.tcl
puts "route: [unmark_congested_guides] congested guides written again unmarked"
write_db $outline_dir/7_antenna.odb

# DETAILED ROUTE
set drc_file $report_dir/7_route_drc.rpt
set route_args [list -output_drc $drc_file -verbose 1]
if {$::env(ROUTE_END_ITERATION) ne ""} {
    lappend route_args -droute_end_iter $::env(ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Diodes on long rerouted nets can leave new violations, so a route without
# overflow is repaired and routed again up to twice
for {set round 0} {!$overflow && $round < 2 && [check_antennas]} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    detailed_placement
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/7_route_antenna.rpt

# Written before extraction, which drops the router's patches
write_db $outline_dir/7_route.odb

# REPORTS
set summary [open $report_dir/7_route_summary.txt w]
puts $summary "global route overflow [expr {$overflow ? "yes" : "none"}]"
puts $summary "detailed route violations [drt::detailed_route_num_drvs]"
set clock_port_net [[$block findBTerm clk] getNet]
set root_buffer [[lindex [$clock_port_net getITerms] 0] getInst]
foreach iterm [$root_buffer getITerms] {
    if {[$iterm isOutputSignal]} { set root [$iterm getNet] }
}
puts $summary "clock root [$root getName] [expr {[$root getWire] eq "NULL" ? "without wires" : "keeps its wires"}]"
close $summary
puts [exec cat $report_dir/7_route_summary.txt]

set spef_prefix $outline_dir/7_route
source $::env(FLOW_DIR)/scripts/parasitics.tcl
set stage 7_route
source $::env(FLOW_DIR)/scripts/stage_reports.tcl
report_design_area
