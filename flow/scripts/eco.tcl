set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set outline_dir $::env(BUILD_DIR)/$::env(OUTLINE)
set report_dir $outline_dir/reports
set_thread_count $::env(NUM_THREADS)
source $::env(FLOW_DIR)/scripts/eco_ranking.tcl
set start_time [clock seconds]

# LIBRARIES
# The three sign-off corners. The SRAM has only its typical view, which
# stands in at every corner under the SDC's derate.
set corner_libraries {
    ss sky130_fd_sc_hd__ss_100C_1v60
    tt sky130_fd_sc_hd__tt_025C_1v80
    ff sky130_fd_sc_hd__ff_n40C_1v95
}
set corners [dict keys $corner_libraries]
define_corners {*}$corners
dict for {corner library} $corner_libraries {
    read_liberty -corner $corner $cell_lib_dir/$library.lib
    read_liberty -corner $corner $::env(SRAM_LIB_COPY)
}

read_db $outline_dir/7_route.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/flow.sdc
source $platform_dir/setRC.tcl
set dont_use_cells {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set block [ord::get_db_block]

# BASE ROUTE CARRIED ON
# The router's pass after the repair rips up and routes every net again, and
# its first iteration undid the route stage's gain (197,643 violations a
# third of the way through it on run 130, and 591,540 after it and
# 1,183,377 halfway through the second in Revision B's run 135, against
# 36,988 and 252,281 after the route stage). The routes of release 1.1 are
# therefore carried on with fill only, and their repair stays open. Setting
# repair_route to 1 runs the repair below.
set repair_route 0
if {!$repair_route} {
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    check_placement -verbose
    global_connect
    check_antennas -report_file $report_dir/8_eco_antenna.rpt
    write_db $outline_dir/8_eco.odb
    set summary [open $report_dir/8_eco_summary.txt w]
    puts $summary "repair left out: the route stage's database is carried on with fill"
    close $summary
    puts [exec cat $report_dir/8_eco_summary.txt]
    exit
}

# PARASITICS
# Max RC at ss, nominal at tt and min RC at ff, one extraction each, since
# each pass replaces the parasitics held in the database
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 $rules_dir/rules.openrcx.sky130A.max.calibre
proc extract_corners {spef_prefix} {
    global rules_dir corners
    foreach {corner rc} {ss max tt nom ff min} {
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rc.calibre
        write_spef $spef_prefix.$corner.spef
    }
    foreach corner $corners {
        read_spef -corner $corner $spef_prefix.$corner.spef
    }
}

# Setup in the functional view (scan_en low) and hold in the flow's view
# (scan_en free), as the repairs below see them
proc corner_figures {} {
    global corners
    set figures {}
    set_case_analysis 0 [get_ports scan_en]
    foreach corner $corners {
        dict set figures $corner [list [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner]]
    }
    unset_case_analysis [get_ports scan_en]
    foreach corner $corners {
        dict lappend figures $corner [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]
    }
    return $figures
}

proc elapsed {step} {
    global start_time
    puts "eco: $step at [expr {[clock seconds] - $start_time}] s"
}

extract_corners $outline_dir/8_eco_before
set stage 8_eco_before
source $::env(FLOW_DIR)/scripts/stage_reports.tcl
set figures [dict create before [corner_figures]]
elapsed "timing of the routed database"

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

# Worst slack at one corner over the paths through any of the pins
proc worst_slack_through {pins corner delay} {
    set path_ends [find_timing_paths -through $pins -scenes $corner -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} { return 1e30 }
    return [get_property [lindex $path_ends 0] slack]
}

# Setup through the cell, setup through the drivers of its inputs (whose
# other loads see the new input capacitance) and hold through both, at
# every corner
proc slack_profile {own near} {
    global corners
    set profile {}
    foreach corner $corners {
        lappend profile [worst_slack_through $own $corner max] \
            [worst_slack_through $near $corner max] [worst_slack_through $near $corner min]
    }
    return $profile
}

# A swap is kept when the cell's own worst setup slack improves by 1 ps at
# some corner where it fails, no setup slack near it that fails or would
# fail gets worse, and no hold slack near it falls below zero or below
# what it was.
proc size_instance {name candidates} {
    set instance [get_cells $name]
    set db_inst [sta::sta_to_db_inst $instance]
    if {[$db_inst isDoNotTouch] || [$db_inst getPlacementStatus] ne "PLACED"} {
        return 0
    }
    set original [[$db_inst getMaster] getName]
    set own [get_pins -of_objects $instance -filter "direction == output"]
    set near $own
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            lappend near {*}[get_pins -quiet -of_objects $net -filter "direction == output"]
        }
    }

    set before [slack_profile $own $near]
    foreach candidate $candidates {
        replace_cell $instance $candidate
        set after [slack_profile $own $near]
        set gain 0
        set loss 0
        foreach {own_before near_before hold_before} $before {own_after near_after hold_after} $after {
            if {$own_before < 0 && $own_after > $own_before + 0.001} { set gain 1 }
            if {$near_after < min($near_before, 0) - 0.001} { set loss 1 }
            if {$hold_after < min($hold_before, 0)} { set loss 1 }
        }
        if {$gain && !$loss} {
            puts "eco: $name $original -> $candidate"
            return 1
        }
    }
    replace_cell $instance $original
    return 0
}

set changed {}
set added 0
set rerouted 0
set sized 0
lassign [snapshot] cells_before pins_before
global_route -start_incremental -allow_congestion

# SIZING
# Rounds of ranking and resizing, each on the violating setup paths of
# every corner (the worst path to each endpoint, up to 300 a path group),
# until a round sizes nothing. The temperature is the default of the
# ranking's paper (its appendix G.1), so a corner with more violations
# weighs more but no corner is left out. An instance is tried once in the
# stage.
set sizing_rounds 4
set tried_count 40
set temperature 0.5
set tried {}
set_case_analysis 0 [get_ports scan_en]
for {set round 1} {$round <= $sizing_rounds} {incr round} {
    set ratios {}
    set stages {}
    foreach corner $corners {
        set violating [llength [find_timing_paths -scenes $corner -path_delay max -slack_max 0 \
            -group_path_count 1000000 -endpoint_path_count 1]]
        dict set ratios $corner [expr {double($violating) / [sta::endpoint_count]}]
        if {$violating} {
            set path_file $report_dir/8_eco_paths_$corner.json
            report_checks -scenes $corner -path_delay max -slack_max 0 -group_path_count 300 \
                -endpoint_path_count 1 -sort_by_slack -format json > $path_file
            dict set stages $corner [eco_path_stages $path_file]
        }
        puts "eco: sizing round $round, $violating of [sta::endpoint_count] endpoints fail setup at $corner"
    }
    if {![dict size $stages]} break

    set ranked [eco_rank $ratios $temperature $stages eco_efforts 1000000]
    set round_tried 0
    set round_sized 0
    foreach entry $ranked {
        lassign $entry name score candidates
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        incr round_sized [size_instance $name $candidates]
        if {[incr round_tried] == $tried_count} break
    }
    incr sized $round_sized
    elapsed "sizing round $round, $round_sized of $round_tried cells sized"
    if {!$round_sized} break
}
dict set figures "after sizing" [corner_figures]

# REPAIR
# Electrical repair without delay cells and with scan_mode free, then
# buffering for setup with scan_en held low and hold with it free, as
# after the tree. Slew comes first so that the timing repairs work on
# legal transitions, and hold last so that setup repair cannot undo it.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*}
set_dont_use $delay_cells
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
unset_dont_use $delay_cells
elapsed "electrical repair"
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0.02 -verbose
unset_case_analysis [get_ports scan_en]
elapsed "setup repair"
repair_timing -hold -hold_margin 0.02 -verbose
elapsed "hold repair"
dict set figures "after repair" [corner_figures]

# LEGALIZATION
# Cells that the sizing and repair left alone are locked, so that only
# new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } elseif {![[$inst getMaster] isBlock]} {
        dict set changed $name 1
    }
}
# Repair resizes tile cells too (24 of them overlapped their neighbours in
# run 130), and the tile proc gives them their tile masters back first.
source $::env(FLOW_DIR)/scripts/legalize.tcl
legalize
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
elapsed "legalization"

# WIRES OF TOUCHED NETS
# A net whose pins changed, or whose cells were moved or resized, loses its
# detailed wires, so that the router routes it again from its new guides
lassign [snapshot] cells_after pins_after
foreach name [dict keys $changed] {
    if {![dict exists $cells_before $name]} { incr added }
}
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

# ANTENNAS
# Left out. With diodes put in before the router's pass, their incremental
# global route marked 113,029 guides congested and a tile cell's select pin
# beside a diode had no access point (DRT-1231), so the pass did not run
# (run 130). The antenna check below reports what stays open.

# DETAILED ROUTE
# The router's first iteration rips up and routes every net again, so one
# iteration undoes the route stage's later ones (197,643 violations halfway
# through it on run 130, against 81,335 after the route stage). The pass
# runs to iteration 1 in both outlines, which costs about 25 minutes in the
# base and 60 in Revision B on 6 threads, and leaves part of the route
# stage's gain undone.
#
# The router misreads a stored wire that turns at a point with a wire
# extension as one diagonal segment, and stops with DRT-1010 (seen on 54
# nets of run 130). Such nets lose their wires before the pass, so that it
# routes them again from their guides.
set decoder [odb::dbWireDecoder]
set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
            break
        }
    }
}
puts "eco: $cleared nets with wire extensions routed again"

# The incremental global route of the repair marks guides congested
source $::env(FLOW_DIR)/scripts/guides.tcl
set remarked [unmark_congested_guides]
puts "eco: $remarked congested guides written again unmarked"

set eco_end_iteration 1
detailed_route -output_drc $report_dir/8_eco_drc.rpt -verbose 1 -droute_end_iter $eco_end_iteration
elapsed "detailed route"

# FILL
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_antennas -report_file $report_dir/8_eco_antenna.rpt

# Written before extraction, which drops the router's patches
write_db $outline_dir/8_eco.odb

# REPORTS
extract_corners $outline_dir/8_eco
set stage 8_eco
source $::env(FLOW_DIR)/scripts/stage_reports.tcl
dict set figures after [corner_figures]
report_design_area

set summary [open $report_dir/8_eco_summary.txt w]
puts $summary "cells sized by ranking $sized"
puts $summary "cells resized in all [expr {[dict size $changed] - $added}]"
puts $summary "cells added $added"
puts $summary "nets routed again $rerouted"
puts $summary "detailed route violations [drt::detailed_route_num_drvs]"
puts $summary [format "%-14s %-6s %10s %12s %10s %12s" timing corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
dict for {step corner_table} $figures {
    dict for {corner values} $corner_table {
        puts $summary [format "%-14s %-6s %10.3f %12.3f %10.3f %12.3f" $step $corner {*}$values]
    }
}
close $summary
puts [exec cat $report_dir/8_eco_summary.txt]
elapsed "reports"
