source $::env(FLOW_DIR)/scripts/setup.tcl
read_db $outline_dir/8_eco.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/constraints/flow.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# FILLERS
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# NET NAMES
# A Verilog module keeps instances and nets in one namespace, so a net that
# shares an instance's name (the trunk buffers of older trees) gets a suffix.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_output
        incr renamed
    }
}
puts "finish: $renamed nets renamed apart from instances"

# SUPPLIES
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} { error "finish: [llength $floating] supply pins without a net, first [lindex $floating 0]" }

# TAPS
# Every cell must lie within 15 um of a tap along both of its wells, the
# kit's limit. Taps stand in a checkerboard, and each well is shared with
# the row above or below, so a well counts as tapped by its own row's taps or
# by those of the row that shares it.
set tap_limit [expr {round(15.0 * $dbu)}]
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getType] eq "CORE_WELLTAP"} {
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    } elseif {![string match sky130_fd_sc_hd__fill_* [$master getName]]} {
        lappend cells [list [$inst getName] [$box yMin] [$box getDY] [$box xMin] [$box xMax]]
    }
}
proc nearest_tap {rows x0 x1} {
    global taps
    set nearest inf
    foreach y $rows {
        if {![dict exists $taps $y]} continue
        foreach tap [dict get $taps $y] {
            lassign $tap tap_x0 tap_x1
            set distance [expr {max(0, max($tap_x0 - $x1, $x0 - $tap_x1))}]
            if {$distance < $nearest} { set nearest $distance }
        }
    }
    return $nearest
}
set far {}
foreach cell $cells {
    lassign $cell name y height x0 x1
    set below [nearest_tap [list $y [expr {$y - $height}]] $x0 $x1]
    set above [nearest_tap [list $y [expr {$y + $height}]] $x0 $x1]
    if {max($below, $above) > $tap_limit} { lappend far $name }
}
puts "finish: [llength $cells] cells, [llength $far] with a well farther than 15 um from a tap"
if {[llength $far]} { error "finish: [llength $far] cells without a tap within 15 um, first [lindex $far 0]" }

# VIEWS
# Database and DEF are written before extraction, which drops the router's
# patches. The netlist leaves out fill and taps, which have no function.
write_db $outline_dir/final.odb
write_def $outline_dir/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $outline_dir/final.v
write_abstract_lef -bloat_occupied_layers $outline_dir/final.lef

# PARASITICS
set spef_prefix $outline_dir/final
source $::env(FLOW_DIR)/scripts/parasitics.tcl

# REPORTS
set stage final
source $::env(FLOW_DIR)/scripts/stage_reports.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl
report_design_area
