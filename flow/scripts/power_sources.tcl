read_db $::env(BUILD_DIR)/$::env(OUTLINE)/3_pdn.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# One feed point at the middle of every supply pin, which pdngen puts at each
# strap end on the die edge: met5 on the west and east edges, met4 on the
# north and south edges
set output [open $::env(BUILD_DIR)/$::env(OUTLINE)/power_sources.toml w]
puts $output "# Written by flow/scripts/power_sources.tcl from the power grid of the $::env(OUTLINE) outline"
puts $output "\[power.sources\]"
foreach net_name {VDD VSS} {
    set points {}
    foreach bpin [[$block findBTerm $net_name] getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend points [format {["%s", %.3f, %.3f]} [[$box getTechLayer] getName] $x $y]
        }
    }
    if {![llength $points]} { error "power sources: $net_name has no pins" }
    puts $output "$net_name = \[\n    [join [lsort $points] ",\n    "],\n\]"
}
close $output
