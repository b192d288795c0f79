source $::env(FLOW_DIR)/scripts/zones.tcl

# CELLS BY ZONE
set area {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach zone $zones {
        lassign $zone name x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            dict set area $name [expr {([dict exists $area $name] ? [dict get $area $name] : 0) + [$box getDX] * double([$box getDY])}]
            break
        }
    }
}

set table [open $report_dir/region_table.txt w]
puts $table [format "%-16s %10s %10s %8s %7s" zone area_um2 cells_um2 density budget]
foreach zone $zones {
    set name [lindex $zone 0]
    set free [expr {[free_area $zone] / double([$tech getDbUnitsPerMicron]) ** 2}]
    set cells [expr {([dict exists $area $name] ? [dict get $area $name] : 0) / double([$tech getDbUnitsPerMicron]) ** 2}]
    puts $table [format "%-16s %10.0f %10.0f %7.1f%% %6.0f%%" $name $free $cells [expr {100 * $cells / $free}] \
        [expr {[string match bank_* $name] ? 70 : 65}]]
}


# WIRES BY CUT
set wires {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        set box [$guide getBox]
        foreach cut $cuts {
            lassign $cut name direction position from to
            if {$layer ni [dict get $across $direction]} continue
            if {$direction eq "horizontal"} {
                set hit [expr {[$box yMin] <= $position && [$box yMax] > $position && [$box xMax] > $from && [$box xMin] < $to}]
            } else {
                set hit [expr {[$box xMin] <= $position && [$box xMax] > $position && [$box yMax] > $from && [$box yMin] < $to}]
            }
            if {$hit} { dict incr wires $name }
        }
    }
}

puts $table ""
puts $table [format "%-26s %9s %7s %8s %7s %7s" cut length_um wires derated share budget]
foreach cut $cuts {
    lassign $cut name direction position from to
    set length [um [expr {$to - $from}]]
    set derated [derated_tracks $cut]
    set count [expr {[dict exists $wires $name] ? [dict get $wires $name] : 0}]
    puts $table [format "%-26s %9.1f %7d %8.0f %6.1f%% %6.0f%%" $name $length $count $derated [expr {100 * $count / $derated}] 60]
}
close $table
puts [exec cat $report_dir/region_table.txt]
