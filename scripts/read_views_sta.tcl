# Usage: sta -exit scripts/read_views_sta.tcl
# Environment: VIEW_DIR, WORK_DIR, READ (liberty, timing or shift), CORNER (ss, tt or ff)

set view_dir $::env(VIEW_DIR)
set corner $::env(CORNER)
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
source [file dirname [info script]]/read_views_pins.tcl
set pins [read_pin_order $view_dir/final_pins.txt]

# CORNERS
# name, cell library, voltage, temperature and extraction rules of each corner
set corners {
    ss {sky130_fd_sc_hd__ss_100C_1v60.lib 1.60 100.0 max}
    tt {sky130_fd_sc_hd__tt_025C_1v80.lib 1.80 25.0 nom}
    ff {sky130_fd_sc_hd__ff_n40C_1v95.lib 1.95 -40.0 min}
}
lassign [dict get $corners $corner] cell_lib voltage temperature rc

# LIBERTY ABSTRACT
if {$::env(READ) eq "liberty"} {
    set path $view_dir/final_$corner.lib
    read_liberty $path
    set cell [get_lib_cells -quiet iq_crosspoint_$corner/iq_crosspoint]
    if {$cell eq ""} {
        result 0 liberty_${corner}_cell "no cell iq_crosspoint in library iq_crosspoint_$corner"
        exit
    }
    set input [open $path]
    set text [read $input]
    close $input
    set conditions [regexp "nom_voltage\\s*: ([format %.2f $voltage]);" $text]
    incr conditions [regexp "nom_temperature\\s*: ([format %.1f $temperature]);" $text]
    result [expr {$conditions == 2}] liberty_${corner}_conditions "nominal $voltage V and $temperature C expected"
    result [regexp {comment\s*: "[^"]*estimates[^"]*";} $text] liberty_${corner}_estimate "library comment marks the SRAM figures as estimates"
    set supplies [regexp -all {pg_pin\("(VDD|VSS)"\)} $text]
    result [expr {$supplies == 2}] liberty_${corner}_supplies "$supplies of the supply pins VDD and VSS"

    # Every pin of the pin order, in its direction
    set found {}
    set turned {}
    foreach port [get_lib_pins iq_crosspoint_$corner/iq_crosspoint/*] {
        if {[sta::LibertyPort_has_members $port]} continue
        set name [get_name $port]
        lappend found $name
        if {[dict exists $pins $name] && [get_property $port direction] ne [lindex [dict get $pins $name] 4]} { lappend turned $name }
    }
    compare_names liberty_${corner}_pins $found [dict keys $pins]
    result [expr {![llength $turned]}] liberty_${corner}_directions "[llength $turned] pins turned against the pin order[first_of $turned]"

    # Every pin has an arc but the scan controls, which functional mode holds
    # constant. Both clocks carry their insertion delay.
    set timed {}
    set roles {}
    foreach arcs [sta::LibertyCell_timing_arc_sets $cell] {
        set from [sta::TimingArcSet_from $arcs]
        set role [sta::TimingArcSet_role $arcs]
        dict incr roles $role
        dict set timed [sta::LibertyPort_name [sta::TimingArcSet_to $arcs]] 1
        if {$from ne "NULL"} { dict set timed [sta::LibertyPort_name $from] 1 }
        if {[string match "*clock tree path" $role]} { dict set trees [sta::LibertyPort_name [sta::TimingArcSet_to $arcs]] 1 }
    }
    set untimed {}
    foreach name $found {
        if {![dict exists $timed $name] && $name ni {scan_en scan_mode}} { lappend untimed $name }
    }
    result [expr {![llength $untimed]}] liberty_${corner}_arcs "arc sets by role: $roles, [llength $untimed] pins without an arc[first_of $untimed]"
    result [expr {[info exists trees] && [lsort [dict keys $trees]] eq {clk reg_clk}}] liberty_${corner}_clocks \
        "insertion delay on [expr {[info exists trees] ? [lsort [dict keys $trees]] : {no pin}}]"
    exit
}

# FLAT NETLIST
read_liberty $cell_lib_dir/$cell_lib
read_liberty $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_verilog $view_dir/final.v
link_design iq_crosspoint

# SHIFT MODE
# The shift SDC on the netlist alone: every object that it names must exist
if {$::env(READ) eq "shift"} {
    read_sdc $view_dir/final_shift.sdc
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    result [expr {$clocks eq {clk reg_clk}}] sdc_shift "clocks $clocks"
    exit
}

# PARASITICS
# Every driver whose net has a load must be annotated. Unannotated drivers
# without a net are unused outputs (QN, tie LO, the SRAM's port-0 data).
read_sdc $view_dir/final_func.sdc
read_spef $view_dir/final.$corner.spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set open 0
set loaded {}
set partial 0
foreach line [split $report \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial] || [regexp {^Found \d+} $name] || $name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [sta::find_port $name] }
    if {$pin eq "NULL"} {
        lappend loaded $name
        continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
        incr open
        continue
    }
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        if {[[$iterator next] is_load]} {
            lappend loaded $name
            break
        }
    }
    $iterator finish
}
result [expr {![llength $loaded] && !$partial}] spef_$corner \
    "$rc RC, [llength $loaded] loaded drivers unannotated[first_of $loaded], $partial partly annotated, $open unused outputs"

# TIMING
# Read back and reported, not judged: the block is not signed off
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
result 1 timing_$corner [format "worst setup %.3f ns, worst hold %.3f ns, with the functional SDC" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
