set outline_dir $::env(BUILD_DIR)/$::env(OUTLINE)
set_thread_count $::env(NUM_THREADS)
read_db $outline_dir/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# NETLIST WITH SUPPLIES
# Taps stay in, since they tie the wells to the supply nets. Fill has no function.
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8} $outline_dir/final_pg.v

# PIN ORDER
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
    if {[llength $boxes] != 1} { error "abstract: [$bterm getName] has [llength $boxes] pin shapes" }
    set box [lindex $boxes 0]
    if {[$box xMin] == [$die xMin]} {
        set edge WEST
        set rank [expr {-[$box yMin]}]
    } elseif {[$box xMax] == [$die xMax]} {
        set edge EAST
        set rank [expr {-[$box yMin]}]
    } elseif {[$box yMin] == [$die yMin]} {
        set edge SOUTH
        set rank [$box xMin]
    } elseif {[$box yMax] == [$die yMax]} {
        set edge NORTH
        set rank [$box xMin]
    } else {
        error "abstract: [$bterm getName] lies away from the die edge"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend pins [list $edge $rank $x $y [[$box getTechLayer] getName] [string tolower [$bterm getIoType]] [$bterm getName]]
}

set output [open $outline_dir/final_pins.txt w]
puts $output "# Pin order of iq_crosspoint, $::env(OUTLINE) outline, written by flow/scripts/abstract.tcl from the final database"
puts $output [format "# die %.3f x %.3f um, pin centres in um, WEST and EAST from north to south, SOUTH and NORTH from west to east" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $output [format "%-6s %9s %9s  %-5s %-6s %s" "#edge" x y layer dir pin]
foreach edge {WEST EAST SOUTH NORTH} {
    set side [lsearch -all -inline -index 0 $pins $edge]
    foreach pin [lsort -integer -index 1 $side] {
        lassign $pin edge rank x y layer direction name
        puts $output [format "%-6s %9.3f %9.3f  %-5s %-6s %s" $edge $x $y $layer $direction $name]
    }
}
close $output
puts "abstract: [llength $pins] signal pins"

# SUPPLY PINS
# The abstract carries every met4 and met5 strap as a pin shape, not only the
# strap ends on the edges, so that a parent sees where it may join the grid
# and that met5 between the straps is free. Only the session's copy of the
# database changes.
foreach net_name {VDD VSS} {
    set bpin [odb::dbBPin_create [$block findBTerm $net_name]]
    set straps 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
        }
    }
    $bpin setPlacementStatus FIRM
    puts "abstract: $net_name pin with $straps strap shapes"
}

# LEF ABSTRACT
# write_abstract_lef blocks every layer that holds a shape, met5 included.
# The met5 obstruction is taken out, because met5 holds only the straps,
# which are pins, and the parent may route over the block between them.
write_abstract_lef -bloat_occupied_layers $outline_dir/final_abstract.lef.tmp
set input [open $outline_dir/final_abstract.lef.tmp]
set lines [split [read -nonewline $input] \n]
close $input
set obs [lsearch -exact $lines "  OBS"]
set first [lsearch -exact -start [expr {max($obs, 0)}] $lines "    LAYER met5 ;"]
if {$obs < 0 || $first < 0} { error "abstract: no met5 obstruction in the written LEF" }
set last $first
while {[string match "*RECT *" [lindex $lines [expr {$last + 1}]]]} { incr last }
set lines [lreplace $lines $first $last]
set output [open $outline_dir/final_abstract.lef w]
puts $output [join $lines \n]
close $output
file delete $outline_dir/final_abstract.lef.tmp
