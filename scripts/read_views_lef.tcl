# Usage: openroad -exit scripts/read_views_lef.tcl
# Environment: VIEW_DIR (the outline's build folder), WORK_DIR

set view_dir $::env(VIEW_DIR)
set work_dir $::env(WORK_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
source [file dirname [info script]]/read_views_pins.tcl

# LIBRARIES
# As a parent reads them: the kit's technology, cells and SRAM, then the block
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_dir/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $view_dir/final_abstract.lef
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram_dir/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $view_dir/final_tt.lib

set master [[ord::get_db] findMaster iq_crosspoint]
if {$master eq "NULL"} {
    result 0 lef_macro "no macro iq_crosspoint"
    exit
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
result [expr {[$master getType] eq "BLOCK"}] lef_macro [format "class %s, %.3f x %.3f um" [$master getType] $width $height]
set output [open $work_dir/lef_size.txt w]
puts $output [format "%.3f %.3f" $width $height]
close $output

# SIGNAL PINS
# Each pin has one shape on the edge and at the place that the pin order gives
set pins [read_pin_order $view_dir/final_pins.txt]
set faults {}
set found {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    lappend found $name
    if {![dict exists $pins $name]} continue
    set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
    if {[llength $boxes] != 1} {
        lappend faults "$name has [llength $boxes] shapes"
        continue
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set layer [[$box getTechLayer] getName]
    lassign [dict get $pins $name] edge pin_x pin_y pin_layer
    if {abs($x - $pin_x) > 0.001 || abs($y - $pin_y) > 0.001 || $layer ne $pin_layer} {
        lappend faults [format "%s at %.3f %.3f on %s, pin order %.3f %.3f on %s" $name $x $y $layer $pin_x $pin_y $pin_layer]
    }
}
compare_names lef_pins $found [dict keys $pins]
result [expr {![llength $faults]}] lef_pin_shapes "[llength $found] pins, [llength $faults] away from the pin order[first_of $faults]"

# SUPPLY PINS
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        result 0 lef_supply_$name "no pin $name"
        continue
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict incr shapes [[$box getTechLayer] getName] }
    }
    set ok [expr {[$mterm getSigType] eq $type && [dict exists $shapes met4] && [dict exists $shapes met5]}]
    result $ok lef_supply_$name "use [$mterm getSigType], shapes by layer: $shapes"
}

# OBSTRUCTIONS
# met1 to met4 blocked over the whole block, met5 free between the straps
set blocked {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        dict set blocked $layer whole
    } elseif {![dict exists $blocked $layer]} {
        dict set blocked $layer part
    }
}
set ok 1
foreach layer {met1 met2 met3 met4} {
    if {![dict exists $blocked $layer] || [dict get $blocked $layer] ne "whole"} { set ok 0 }
}
if {[dict exists $blocked met5]} { set ok 0 }
result $ok lef_obstructions "$blocked"

# PARENT
# A parent that instantiates the block by the pin order, linked against the
# LEF and Liberty
set wrapper $work_dir/parent.v
write_parent $wrapper $pins
read_verilog $wrapper
link_design parent
set inst [[ord::get_db_block] findInst u_crosspoint]
set open {}
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend open [[$iterm getMTerm] getName] }
}
result [expr {![llength $open]}] lef_parent "[llength [$inst getITerms]] pins on the instance, [llength $open] open[first_of $open]"
