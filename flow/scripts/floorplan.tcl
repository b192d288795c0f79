source $::env(FLOW_DIR)/scripts/setup.tcl
file mkdir $report_dir
read_db $::env(BUILD_DIR)/scan/1_scan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set outline $::env(OUTLINE)

proc snap {value pitch} { expr {round($value / $pitch) * $pitch} }
proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }
proc to_dbu {value} { expr {round($value * $::dbu)} }

# NETLIST AREA
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $sram_master_name} {
        lappend srams $inst
    } elseif {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
if {[llength $srams] != 8} { error "floorplan: expected 8 instances of $sram_master_name, found [llength $srams]" }
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_area [expr {8 * $sram_width * $sram_height}]

# BASE OUTLINE
# The base core is sized so that the netlist entering placement fills 42% of
# the core area less the SRAMs, at a height of 1.25 times the width.
set site_width 0.46
set row_height 2.72
set utilization 0.42
set aspect 1.25
set free_area [expr {$cell_area / $utilization}]
set core_height [snap [expr {sqrt($aspect * ($free_area + $sram_area))}] $row_height]
set core_width [snap [expr {($free_area + $sram_area) / $core_height}] $site_width]
set base_free_area [expr {$core_width * $core_height - $sram_area}]
set margin_x [expr {12 * $site_width}]
set margin_y [expr {2 * $row_height}]

# REVISION B
# The neighbor takes 12% of the base free area as a band off the east edge.
set band [expr {0.12 * $base_free_area / $core_height}]
set band [snap $band $site_width]
if {$outline eq "revb"} {
    set core_width [expr {$core_width - $band}]
}
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# SRAM COLUMNS
# Two columns of four against the east side, the gap between them carrying
# the odd links' streams and the port-1 address registers.
set east_margin 40.0
set column_gap 60.0
set halo 5.0
set east_column_x [snap_down [expr {$core_x1 - $east_margin - $sram_width - $core_x0}] $site_width]
set east_column_x [expr {$core_x0 + $east_column_x}]
set west_column_x [expr {$east_column_x - $column_gap - $sram_width}]
set west_column_x [expr {$core_x0 + [snap_down [expr {$west_column_x - $core_x0}] $site_width]}]

# CHANNELS
# Heights from the region table, as shares of the height left beside the
# SRAM rows: south margin, read channel of links 4 to 7, middle write channel,
# read channel of links 0 to 3, north margin.
set channel_names {south_margin south_read middle_write north_read north_margin}
set channel_shares {0.08 0.32 0.20 0.32 0.08}
set channel_total [expr {$core_height - 4 * $sram_height}]
set channel_heights {}
foreach share $channel_shares { lappend channel_heights [expr {$share * $channel_total}] }

# SRAM rows, counted from the south. Each top edge sits 0.8 um above a
# multiple of 6.9 um, as the sign-off notes for sky130hd advise for SRAM pin access.
set row_bottoms {}
set cursor [expr {$core_y0 + [lindex $channel_heights 0]}]
for {set row 0} {$row < 4} {incr row} {
    set top [expr {[snap [expr {$cursor + $sram_height - 0.8}] 6.9] + 0.8}]
    set bottom [expr {$top - $sram_height}]
    lappend row_bottoms $bottom
    set cursor [expr {$top + [lindex $channel_heights [expr {$row + 1}]]}]
}
set row_orients {R0 MX R0 MX}

# Link l sits in row 3 - l/2, even links in the west column
foreach inst $srams {
    set name [$inst getName]
    if {![regexp {(\d+)} $name -> link] || $link > 7} { error "floorplan: no link number in $name" }
    set row [expr {3 - $link / 2}]
    set x [expr {$link % 2 == 0 ? $west_column_x : $east_column_x}]
    set y [lindex $row_bottoms $row]
    place_macro -macro_name $name -location [list $x $y] -orientation [lindex $row_orients $row] -exact
    $inst setPlacementStatus FIRM
    dict set sram_link $link $inst
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -tap_prefix TAP_

# WRITE CHANNEL BLOCKAGES
# Write channels and margins carry the port-0 buses. Only a band of write
# registers beside each SRAM's port-0 pins is open to the placer. The east end
# of the middle channel belongs to the east region and stays open.
set write_band [expr {4 * $row_height}]
set columns_x0 [expr {$west_column_x - $halo}]
set columns_x1 [expr {$east_column_x + $sram_width + $halo}]
set row_tops {}
foreach bottom $row_bottoms { lappend row_tops [expr {$bottom + $sram_height}] }
set write_blockages [list \
    [list $columns_x0 $core_y0 $columns_x1 [expr {[lindex $row_bottoms 0] - $halo - $write_band}]] \
    [list $columns_x0 [expr {[lindex $row_tops 1] + $halo + $write_band}] \
          [expr {$west_column_x + $sram_width + $column_gap / 2}] [expr {[lindex $row_bottoms 2] - $halo - $write_band}]] \
    [list $columns_x0 [expr {[lindex $row_tops 3] + $halo + $write_band}] $columns_x1 $core_y1]]
foreach box $write_blockages {
    lassign $box x0 y0 x1 y1
    if {$y1 - $y0 < $row_height} continue
    set blockage [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    $blockage setSoft
}

# PINS
# The pin order file lists each edge's groups. West pins spread over the
# whole edge, east pins over about 150 um around the middle write channel,
# south pins under the west strip. Positions come from the base outline, and
# in revision B the east pins move with the edge.
proc expand {token} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $token -> bus first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        set names {}
        for {set i $first} {$i != $last + $step} {incr i $step} { lappend names "$bus\[$i\]" }
        return $names
    }
    return [list $token]
}
set pin_edges {WEST {} EAST {} SOUTH {}}
set edge ""
set pin_file [open $::env(FLOW_DIR)/pin_order.txt]
foreach line [split [read $pin_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[dict exists $pin_edges $line]} { set edge $line; continue }
    if {$edge eq ""} { error "pin order: group before any edge: $line" }
    foreach token $line { dict lappend pin_edges $edge {*}[expand $token] }
}
close $pin_file

set placed_pins {}
foreach bterm [$block getBTerms] { dict set unplaced [$bterm getName] 1 }
proc put_pin {name layer x y} {
    global block placed_pins unplaced
    if {[$block findBTerm $name] eq "NULL"} { error "pin order: no port $name" }
    if {[dict exists $placed_pins $name]} { error "pin order: $name listed twice" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    dict set placed_pins $name 1
    dict unset unplaced $name
}

set met3_pitch 0.68
set met3_offset 0.34
set met2_pitch 0.46
set met2_offset 0.23

set west_pins [dict get $pin_edges WEST]
set west_span [expr {$core_height - 40.0}]
set west_pitch [expr {$west_span / ([llength $west_pins] - 1)}]
set index 0
foreach name $west_pins {
    set y [expr {$core_y1 - 20.0 - $index * $west_pitch}]
    put_pin $name met3 0 [expr {[snap [expr {$y - $met3_offset}] $met3_pitch] + $met3_offset}]
    incr index
}

set east_pins [dict get $pin_edges EAST]
set east_pitch [expr {2 * $met3_pitch}]
set middle_y [expr {([lindex $row_tops 1] + [lindex $row_bottoms 2]) / 2}]
set east_top [expr {$middle_y + ([llength $east_pins] - 1) * $east_pitch / 2}]
set east_top [expr {[snap [expr {$east_top - $met3_offset}] $met3_pitch] + $met3_offset}]
set index 0
foreach name $east_pins {
    put_pin $name met3 $die_x1 [expr {$east_top - $index * $east_pitch}]
    incr index
}

set south_pins [dict get $pin_edges SOUTH]
set south_pitch [expr {4 * $met2_pitch}]
set index 0
foreach name $south_pins {
    set x [expr {$core_x0 + 10.0 + $index * $south_pitch}]
    put_pin $name met2 [expr {[snap [expr {$x - $met2_offset}] $met2_pitch] + $met2_offset}] 0
    incr index
}
if {[dict size $unplaced]} { error "pin order: ports without a place: [dict keys $unplaced]" }

# RECORD
# The netlist area is kept in the database, so that later checks use the
# plan's definition of utilization.
odb::dbDoubleProperty_create $block netlist_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block base_free_area_um2 $base_free_area
odb::dbDoubleProperty_create $block revb_band_um $band
set free_area [expr {$core_width * $core_height - $sram_area}]
set report [open $report_dir/floorplan.txt w]
puts $report "outline $outline"
puts $report [format "netlist cell area %.0f um2" $cell_area]
puts $report [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_x1 $die_y1]
puts $report [format "free area %.0f um2 (base %.0f um2), utilization %.2f%%" $free_area $base_free_area [expr {100 * $cell_area / $free_area}]]
puts $report [format "revision B band %.2f um" $band]
puts $report [format "columns at x %.2f and %.2f, west strip %.2f um" $west_column_x $east_column_x [expr {$west_column_x - $core_x0}]]
foreach name $channel_names height $channel_heights { puts $report [format "channel %-13s planned %.2f um" $name $height] }
for {set row 0} {$row < 4} {incr row} {
    puts $report [format "row %d bottom %.2f top %.2f %s" $row [lindex $row_bottoms $row] [lindex $row_tops $row] [lindex $row_orients $row]]
}
puts $report [format "actual channels: south %.2f, read %.2f, write %.2f, read %.2f, north %.2f" \
    [expr {[lindex $row_bottoms 0] - $core_y0}] [expr {[lindex $row_bottoms 1] - [lindex $row_tops 0]}] \
    [expr {[lindex $row_bottoms 2] - [lindex $row_tops 1]}] [expr {[lindex $row_bottoms 3] - [lindex $row_tops 2]}] \
    [expr {$core_y1 - [lindex $row_tops 3]}]]
close $report
puts [exec cat $report_dir/floorplan.txt]

write_db $outline_dir/2_floorplan.odb
