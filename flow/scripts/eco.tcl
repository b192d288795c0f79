source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $outline_dir/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/flow.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# PARASITICS
set spef_prefix $outline_dir/8_eco_before
source $::env(FLOW_DIR)/scripts/parasitics.tcl
set stage 8_eco_before
source $::env(FLOW_DIR)/scripts/stage_reports.tcl

# TRIAL PAST OVERFLOW
# A route that went on past global-route overflow is a trial. Its incremental
# global route does not finish, so the repair is left out and the stage only
# carries the database on with its reports.
set channel [open $report_dir/7_route_summary.txt]
set trial [string match "*global route overflow yes*" [read $channel]]
close $channel

# SNAPSHOT
# Masters, places and net pins before the repair, to find what it touched
proc snapshot {} {
    set cells {}
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return [list $cells $pins]
}
set changed {}
set rerouted 0
if {$trial} {
    puts "eco: the route went on past global-route overflow, so no repair is made"
} else {
    lassign [snapshot] cells_before pins_before

    # REPAIR
    # Electrical repair without delay cells and with scan_mode free, then setup
    # with scan_en held low and hold with it free, as after the tree
    global_route -start_incremental -allow_congestion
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

    # LEGALIZATION
    # Cells that the repair left alone are locked, so that only new and resized
    # cells move
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } elseif {![[$inst getMaster] isBlock]} {
            dict set changed $name 1
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
    }
    check_placement -verbose
    global_connect

    # WIRES OF TOUCHED NETS
    # A net whose pins changed, or whose cells were moved or resized, loses its
    # detailed wires, so that the router routes it again from its new guides
    lassign [snapshot] cells_after pins_after
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
        if {!$touched} {
            foreach iterm [$net getITerms] {
                set inst_name [[$iterm getInst] getName]
                if {[dict exists $changed $inst_name] || [dict get $cells_before $inst_name] ne [dict get $cells_after $inst_name]} {
                    set touched 1
                    break
                }
            }
        }
        if {$touched} {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr rerouted
        }
    }
    global_route -end_incremental -allow_congestion
    puts "eco: [dict size $changed] new or resized cells, $rerouted nets routed again"

    # DETAILED ROUTE
    # Only when the repair changed something, since each pass of the router
    # costs minutes on this block
    if {$rerouted} {
        set route_args [list -output_drc $report_dir/8_eco_drc.rpt -verbose 1]
        if {$::env(ROUTE_END_ITERATION) ne ""} {
            lappend route_args -droute_end_iter $::env(ROUTE_END_ITERATION)
        }
        detailed_route {*}$route_args
        for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
            repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
            detailed_placement
            global_connect
            detailed_route {*}$route_args
        }
    }
}
check_antennas -report_file $report_dir/8_eco_antenna.rpt
set summary [open $report_dir/8_eco_summary.txt w]
puts $summary "repair [expr {$trial ? "left out, route past overflow" : "made"}]"
puts $summary "new or resized cells [dict size $changed]"
puts $summary "nets routed again $rerouted"
puts $summary "detailed route violations [expr {$rerouted ? [drt::detailed_route_num_drvs] : "unchanged"}]"
close $summary
write_db $outline_dir/8_eco.odb

# REPORTS
set spef_prefix $outline_dir/8_eco
source $::env(FLOW_DIR)/scripts/parasitics.tcl
set stage 8_eco
source $::env(FLOW_DIR)/scripts/stage_reports.tcl
report_design_area
