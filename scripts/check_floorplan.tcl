# Usage: openroad -exit scripts/check_floorplan.tcl
# Environment: OUTLINE (base or revb), BUILD_DIR, FLOW_DIR; CHECK_DB names the
# database to check (default BUILD_DIR/OUTLINE/4_place.odb). ALLOW_UNSTITCHED=1
# lets the chain check report "not stitched" without failing.

set outline $::env(OUTLINE)
set build_dir $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/$outline/4_place.odb"}]
set scan_db $build_dir/scan/1_scan.odb
set base_db $build_dir/base/2_floorplan.odb
set sram_master_name sky130_sram_2kbyte_1rw1r_32x512_8

# TARGETS
set base_utilization 42.0
set utilization_tolerance 0.1
set revb_utilization_max 48.0
set revb_band_share 0.12
set keep_out 5.0
set gap_wires 23                             ;# crossing the column gap at a row
set east_wires 29                            ;# crossing the east margin
set lane_track_share 0.60                    ;# of the derated vertical tracks
set vertical_derating {met2 0.35 met4 0.10}
set stack_growth 1.08                        ;# placed over netlist area
set bank_density_max 70.0
set row_orients {R0 MX R0 MX}
set top_signal_layer met4

set passed 0
set failed 0
proc result {ok name detail} {
    global passed failed
    if {$ok} { incr passed; puts "PASS $name: $detail" } else { incr failed; puts "FAIL $name: $detail" }
}
proc um {value} { expr {$value / double($::dbu)} }

proc open_db {path} {
    if {![file exists $path]} { error "check_floorplan: $path does not exist" }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

proc srams_of {block} {
    set srams {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::sram_master_name} { lappend srams $inst }
    }
    return $srams
}

proc sram_area {block} {
    set area 0.0
    foreach inst [srams_of $block] {
        set box [$inst getBBox]
        set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
    }
    return $area
}

proc core_area {block} {
    set core [$block getCoreArea]
    expr {[um [$core dx]] * [um [$core dy]]}
}

# Side of a port: the die edge that its pin touches
proc pin_side {bterm die} {
    set sides {}
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box xMin] <= [$die xMin]} { lappend sides west }
        if {[$box xMax] >= [$die xMax]} { lappend sides east }
        if {[$box yMin] <= [$die yMin]} { lappend sides south }
        if {[$box yMax] >= [$die yMax]} { lappend sides north }
    }
    return [lsort -unique $sides]
}

# Link of a west port: data bits by their 30-bit word, other buses by bit
proc port_link {name} {
    if {![regexp {^(rx|tx)_(\w+)\[(\d+)\]$} $name -> direction bus bit]} { return -1 }
    expr {$bus eq "data" ? $bit / 30 : $bit}
}

# Output of a slot-bank cell, from its name with or without escaped brackets
proc bank_output {name} {
    if {[regexp {gen_output\\?\[(\d+)\\?\]\.u_slot_bank\M} $name -> output]} { return $output }
    return -1
}

proc bank_cells {block} {
    set banks [dict create]
    foreach inst [$block getInsts] {
        set output [bank_output [$inst getName]]
        if {$output >= 0} { dict lappend banks $output $inst }
    }
    return $banks
}

proc master_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $area
}

set db [open_db $check_db]
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $check_db, outline $outline"

# UTILIZATION
# Standard-cell area of the scan-replaced netlist over the core less the SRAMs
set scan_block [[[open_db $scan_db] getChip] getBlock]
set netlist_area [cell_area $scan_block]
set free_area [expr {[core_area $block] - [sram_area $block]}]
set utilization [expr {100.0 * $netlist_area / $free_area}]
set final_utilization [expr {100.0 * [cell_area $block] / $free_area}]
set detail [format "%.2f%% (netlist %.0f um2 over %.0f um2), %.2f%% with taps and repair" \
    $utilization $netlist_area $free_area $final_utilization]
if {$outline eq "base"} {
    result [expr {abs($utilization - $base_utilization) <= $utilization_tolerance}] utilization $detail
} else {
    result [expr {$utilization <= $revb_utilization_max}] utilization $detail
}
set recorded [odb::dbDoubleProperty_find $block netlist_cell_area_um2]
result [expr {$recorded ne "NULL" && abs([$recorded getValue] - $netlist_area) < 1.0}] same_netlist \
    "floorplan sized from [expr {$recorded eq "NULL" ? "no record" : [format %.0f [$recorded getValue]]}] um2"

# SRAMS
set srams [srams_of $block]
result [expr {[llength $srams] == 8}] sram_count "[llength $srams] instances of $sram_master_name"

# Rows from the south, by the SRAMs' y positions
set bottoms [lsort -real -unique [lmap inst $srams { um [[$inst getBBox] yMin] }]]
set columns [lsort -integer -unique [lmap inst $srams { [$inst getBBox] xMin }]]
set problems {}
foreach inst $srams {
    set name [$inst getName]
    set box [$inst getBBox]
    if {![regexp {(\d+)} $name -> link]} { lappend problems "$name has no link number"; continue }
    set row [lsearch -exact $bottoms [um [$box yMin]]]
    if {$row != 3 - $link / 2} { lappend problems "link $link in row $row" }
    if {[$inst getOrient] ne [lindex $row_orients $row]} { lappend problems "link $link row $row is [$inst getOrient]" }
    if {[llength $columns] != 2 || [lsearch $columns [$box xMin]] != $link % 2} { lappend problems "link $link in the wrong column" }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "link $link outside the core"
    }
    if {![string match {*FIRM} [$inst getPlacementStatus]] && [$inst getPlacementStatus] ne "LOCKED"} {
        lappend problems "link $link is [$inst getPlacementStatus]"
    }
    set grid_offset [expr {fmod([um [$box yMax]] - 0.8 + 1e-6, 6.9)}]
    if {$grid_offset > 0.01 && $grid_offset < 6.89} { lappend problems [format "link %d top edge %.2f is off the 6.9 um grid" $link [um [$box yMax]]] }
}
result [expr {[llength $bottoms] == 4 && ![llength $problems]}] sram_placement \
    [expr {[llength $problems] ? [join $problems {; }] : "two columns of four, rows R0 MX R0 MX from the south, links 0 to 3 north"}]

# Rows and columns as placed, in database units
set row_spans [lsort -integer -index 0 -unique [lmap inst $srams { list [[$inst getBBox] yMin] [[$inst getBBox] yMax] }]]
set array_ok [expr {[llength $srams] == 8 && [llength $row_spans] == 4 && [llength $columns] == 2}]
set no_array "no array of two columns and four rows to measure from"
set site [[[lindex [$block getRows] 0] getSite] getWidth]
if {$array_ok} {
    set west_x0 [lindex $columns 0]
    set east_x0 [lindex $columns 1]
    set west_x1 $west_x0
    set east_x1 $east_x0
    foreach inst $srams {
        set box [$inst getBBox]
        if {[$box xMin] == $west_x0} { set west_x1 [expr {max($west_x1, [$box xMax])}] } else { set east_x1 [expr {max($east_x1, [$box xMax])}] }
    }
}

# Slot bank boxes as the floorplan recorded them, in database units
set bank_boxes [dict create]
set record_problems {}
for {set output 0} {$output < 8} {incr output} {
    set record [odb::dbStringProperty_find $block "region bank_$output"]
    if {$record eq "NULL"} {
        lappend record_problems "no box recorded for bank_$output"
    } elseif {[regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+)$} [$record getValue] -> x0 y0 x1 y1] && $x0 < $x1 && $y0 < $y1} {
        dict set bank_boxes $output [list $x0 $y0 $x1 $y1]
    } else {
        lappend record_problems "unreadable box of bank_$output: [$record getValue]"
    }
}

# Gap and east margin each as wide as the wires that cross them at their
# share of the derated vertical tracks, rounded up to sites. Snapping the
# columns to sites may add less than one site.
set vertical_per_um 0.0
foreach {layer_name adjustment} $vertical_derating {
    set pitch [um [[[$db getTech] findLayer $layer_name] getPitch]]
    set vertical_per_um [expr {$vertical_per_um + (1.0 - $adjustment) / $pitch}]
}
set lane_widths [lmap wires [list $gap_wires $east_wires] {
    expr {round(ceil($wires / ($lane_track_share * $vertical_per_um) / [um $site] - 1e-9)) * $site}
}]
if {$array_ok} {
    set lanes [list [expr {$east_x0 - $west_x1}] [expr {[$core xMax] - $east_x1}]]
    set ok 1
    foreach lane $lanes width $lane_widths {
        if {$lane < $width || $lane - $width >= $site} { set ok 0 }
    }
    result $ok sram_lanes [format "gap %.2f um against %.2f um for %d wires, east margin %.2f um against %.2f um for %d wires (%.0f%% of %.3f derated vertical tracks per um), each to be no narrower and less than a site wider" \
        [um [lindex $lanes 0]] [um [lindex $lane_widths 0]] $gap_wires [um [lindex $lanes 1]] [um [lindex $lane_widths 1]] $east_wires \
        [expr {100 * $lane_track_share}] $vertical_per_um]
} else {
    result 0 sram_lanes $no_array
}

# Keep-out: no standard cell within keep_out of an SRAM
set margin [expr {round($keep_out * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
            [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            lappend intruders [$inst getName]
            break
        }
    }
}
result [expr {![llength $intruders]}] sram_keep_out \
    "[llength $intruders] cells within $keep_out um of an SRAM [lrange $intruders 0 4]"

# PINS
set side_rules {
    west  {^(rx|tx)_}
    east  {^(reg|tim|stat)_}
    south {^(clk|rst_n|scan_\w+)(\[\d+\])?$}
}
set misplaced {}
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set sides [pin_side $bterm $die]
    set expected ""
    dict for {side pattern} $side_rules { if {[regexp $pattern $name]} { set expected $side } }
    if {$expected eq "" || $sides ne [list $expected]} { lappend misplaced "$name on {$sides}" }
    dict incr counts $sides
}
result [expr {![llength $misplaced]}] pin_sides \
    [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] {, }] : "west [dict get $counts west], east [dict get $counts east], south [dict get $counts south]"}]

# Link order on the west edge: link 0 at the north, RX beside TX
set order_ok 1
set previous ""
for {set link 0} {$link < 8} {incr link} {
    foreach bus {rx_valid tx_valid} {
        set y [um [[[lindex [[$block findBTerm "$bus\[$link\]"] getBPins] 0] getBBox] yMin]]
        if {$previous ne "" && $y >= $previous} { set order_ok 0 }
        set previous $y
    }
}
result $order_ok west_link_order "link 0 to 7 from north to south, RX then TX"

# South pins lie under the west strip, west of every SRAM
set strip_x1 [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]
set outside {}
foreach bterm [$block getBTerms] {
    if {[pin_side $bterm $die] ne "south" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[[[lindex [$bterm getBPins] 0] getBBox] xMax] >= $strip_x1} { lappend outside [$bterm getName] }
}
result [expr {![llength $outside]}] south_pins_under_strip "[llength $outside] south pins east of the west strip $outside"

# West pins of each link within the height of its bank's box
set astray {}
set per_link [dict create]
foreach bterm [$block getBTerms] {
    set link [port_link [$bterm getName]]
    if {[pin_side $bterm $die] ne "west" || $link < 0} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {![dict exists $bank_boxes $link]} {
        lappend astray "[$bterm getName] (link $link) with no box for bank_$link"
        continue
    }
    lassign [dict get $bank_boxes $link] x0 y0 x1 y1
    if {[$box yMin] < $y0 || [$box yMax] > $y1} {
        lappend astray [format "%s (link %d) at y %.2f, bank_%d from %.2f to %.2f" [$bterm getName] $link [um [$box yMin]] $link [um $y0] [um $y1]]
    } else {
        dict incr per_link $link
    }
}
set link_counts [lmap link {0 1 2 3 4 5 6 7} { expr {[dict exists $per_link $link] ? [dict get $per_link $link] : 0} }]
result [expr {![llength $astray] && 0 ni $link_counts}] west_pins_at_banks \
    "pins of links 0 to 7 within their bank's height: $link_counts; [llength $astray] outside [join [lrange $astray 0 4] {, }]"

# East pins inside the channel openings, a keep-out clear of the SRAM edges
if {$array_ok} {
    set clearance [expr {round($keep_out * $dbu)}]
    set openings [list \
        south_margin [$core yMin] [expr {[lindex $row_spans 0 0] - $clearance}] \
        south_read [expr {[lindex $row_spans 0 1] + $clearance}] [expr {[lindex $row_spans 1 0] - $clearance}] \
        middle_write [expr {[lindex $row_spans 1 1] + $clearance}] [expr {[lindex $row_spans 2 0] - $clearance}] \
        north_read [expr {[lindex $row_spans 2 1] + $clearance}] [expr {[lindex $row_spans 3 0] - $clearance}] \
        north_margin [expr {[lindex $row_spans 3 1] + $clearance}] [$core yMax]]
    set per_opening [dict create]
    set facing {}
    foreach bterm [$block getBTerms] {
        if {[pin_side $bterm $die] ne "east"} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set inside ""
        foreach {name y0 y1} $openings {
            if {[$box yMin] >= $y0 && [$box yMax] <= $y1} { set inside $name }
        }
        if {$inside eq ""} {
            lappend facing [format "%s at y %.2f" [$bterm getName] [um [$box yMin]]]
        } else {
            dict incr per_opening $inside
        }
    }
    set opening_counts [join [lmap {name y0 y1} $openings { list $name [expr {[dict exists $per_opening $name] ? [dict get $per_opening $name] : 0}] }] {, }]
    result [expr {![llength $facing]}] east_pin_openings \
        "$opening_counts; [llength $facing] pins facing an SRAM or its keep-out [join [lrange $facing 0 4] {, }]"
} else {
    result 0 east_pin_openings $no_array
}

# SLOT BANK STACK
# Eight boxes in output order from the north, in one column over the height
# of the west strip
set problems $record_problems
if {!$array_ok} { lappend problems $no_array }
set outputs [lsort -integer [dict keys $bank_boxes]]
foreach output $outputs {
    lassign [dict get $bank_boxes $output] x0 y0 x1 y1
    if {$array_ok && ($x0 < [$core xMin] || $x1 > $west_x0)} { lappend problems "bank_$output outside the west strip" }
    if {$y0 < [$core yMin] || $y1 > [$core yMax]} { lappend problems "bank_$output outside the core" }
    foreach other $outputs {
        if {$other <= $output} continue
        lassign [dict get $bank_boxes $other] other_x0 other_y0 other_x1 other_y1
        if {$x0 < $other_x1 && $other_x0 < $x1 && $y0 < $other_y1 && $other_y0 < $y1} { lappend problems "bank_$output overlaps bank_$other" }
    }
}
if {[dict size $bank_boxes] == 8} {
    lassign [dict get $bank_boxes 0] stack_x0 - stack_x1 stack_y1
    set stack_y0 [lindex [dict get $bank_boxes 7] 1]
    if {$stack_y1 != [$core yMax]} { lappend problems [format "bank_0 ends at y %.2f, not at the core's north edge" [um $stack_y1]] }
    if {$stack_y0 != [$core yMin]} { lappend problems [format "bank_7 starts at y %.2f, not at the core's south edge" [um $stack_y0]] }
    for {set output 1} {$output < 8} {incr output} {
        lassign [dict get $bank_boxes $output] x0 y0 x1 y1
        set north [expr {$output - 1}]
        if {$y1 != [lindex [dict get $bank_boxes $north] 1]} { lappend problems "bank_$output not directly south of bank_$north" }
        if {$x0 != $stack_x0 || $x1 != $stack_x1} { lappend problems "bank_$output out of bank_0's column" }
    }
    set detail [format "8 boxes from x %.2f to %.2f um, %.2f um tall, bank_0 to bank_7 from the core's north edge to its south edge" \
        [um $stack_x0] [um $stack_x1] [um [expr {($stack_y1 - $stack_y0) / 8.0}]]]
}
result [expr {![llength $problems]}] bank_boxes [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] : $detail}]

# Planned density: netlist area of each bank, grown by placement, over its box
set density_max $bank_density_max
set netlist_banks [bank_cells $scan_block]
set densities {}
set problems {}
for {set output 0} {$output < 8} {incr output} {
    if {![dict exists $bank_boxes $output] || ![dict exists $netlist_banks $output]} { lappend problems "bank_$output not measured"; continue }
    lassign [dict get $bank_boxes $output] x0 y0 x1 y1
    set area [expr {$stack_growth * [master_area [dict get $netlist_banks $output]]}]
    set density [expr {100.0 * $area / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
    if {$density > $density_max} { lappend problems [format "bank_%d at %.1f%%" $output $density] }
    lappend densities [format "bank_%d %.1f%%" $output $density]
}
result [expr {![llength $problems]}] bank_density \
    "[join $densities {, }] at [format %.2f $stack_growth] times netlist area, against [format %.0f $density_max]% [join $problems {; }]"

# SLOT BANK TILES
# A floorplan database has only its well taps placed, so the tiles are
# judged on a placed one.
set placed_cells 0
set well_taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    if {[$master getType] eq "CORE_WELLTAP"} { incr well_taps } else { incr placed_cells }
}

if {!$placed_cells} {
    result 1 bank_tiles "not applicable, no standard cell placed beyond $well_taps well taps: the tiles are judged on a placed database"
} else {
    # Cells of each slot bit by name, bit 30 being the valid bit
    set parts {u_source_select/gen_bit select slot_word register u_shift_select/gen_bit shift_select shift_word shift}
    set tiles [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {gen_output\[(\d)\]\.u_slot_bank/gen_slot\[(\d)\]\.(\w+(?:/gen_bit)?)\[(\d+)\]} $name -> output slot stem bit]} continue
        if {[dict exists $parts $stem]} { dict set tiles [list $output $slot $bit] [dict get $parts $stem] $inst }
    }

    set tap_width [[$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1] getWidth]
    set tile_taps [dict create]
    foreach inst [$block getInsts] {
        if {[string match TILE_TAP_* [$inst getName]]} { dict set tile_taps "[[$inst getBBox] xMin] [[$inst getBBox] yMin]" 1 }
    }

    # Source select, slot register, tap, shift select, shift register, west to east
    set labels {select "source select" register "slot register" shift_select "shift select" shift "shift register"}
    set tile_count 0
    set offenders {}
    for {set output 0} {$output < 8} {incr output} {
        for {set slot 0} {$slot < 8} {incr slot} {
            for {set bit 0} {$bit < 31} {incr bit} {
                incr tile_count
                set key [list $output $slot $bit]
                set parts [expr {[dict exists $tiles $key] ? [dict get $tiles $key] : {}}]
                set faults {}
                set boxes [dict create]
                foreach {part label} $labels {
                    if {![dict exists $parts $part]} { lappend faults "no $label"; continue }
                    set inst [dict get $parts $part]
                    if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$label [$inst getPlacementStatus]" }
                    set box [$inst getBBox]
                    dict set boxes $part [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {![dict exists $bank_boxes $output]} continue
                    lassign [dict get $bank_boxes $output] x0 y0 x1 y1
                    if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} { lappend faults "$label outside bank_$output" }
                }
                if {![dict exists $bank_boxes $output]} { lappend faults "no box for bank_$output" }
                if {[dict size $boxes] == 4} {
                    lassign [dict get $boxes select] - select_y select_x1
                    lassign [dict get $boxes register] register_x0 register_y register_x1
                    lassign [dict get $boxes shift_select] shift_select_x0 shift_select_y shift_select_x1
                    lassign [dict get $boxes shift] shift_x0 shift_y
                    if {[llength [lsort -unique [list $select_y $register_y $shift_select_y $shift_y]]] != 1} {
                        lappend faults "not in one row"
                    } else {
                        if {$register_x0 != $select_x1} { lappend faults "slot register not against its source select" }
                        if {$shift_select_x0 - $register_x1 != $tap_width} {
                            lappend faults [format "%.2f um from slot register to shift select" [um [expr {$shift_select_x0 - $register_x1}]]]
                        } elseif {![dict exists $tile_taps "$register_x1 $register_y"]} {
                            lappend faults "no tile tap before the shift select"
                        }
                        if {$shift_x0 != $shift_select_x1} { lappend faults "shift register not against its shift select" }
                    }
                }
                if {[llength $faults]} { lappend offenders "bank $output slot $slot bit $bit: [join $faults {, }]" }
            }
        }
    }
    result [expr {![llength $offenders]}] bank_tiles \
        "[expr {$tile_count - [llength $offenders]}] of $tile_count tiles FIRM and abutted in one row inside their bank's box with [dict size $tile_taps] tile taps, [llength $offenders] out of place [join [lrange $offenders 0 4] {; }]"
}

# SCAN
set plain {}
set scan_flops {}
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master getName] eq $sram_master_name} continue
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    } elseif {[regexp {__sdlclkp_} [$master getName]]} {
        incr gates
    } else {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
result [expr {![llength $plain] && [llength $scan_flops] > 0}] scan_flops \
    "[llength $scan_flops] scan flops, $gates clock gates, [llength $plain] plain sequential cells [lrange $plain 0 4]"

# Scan nets can pass through buffers from repair and hold fixing
proc is_buffer {inst} {
    regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} [[$inst getMaster] getName]
}

# Scan flops and output ports that a net reaches through buffers
proc scan_loads {net} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [list flop $inst]
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend loads {*}[scan_loads [$output getNet]] }
            }
        }
    }
    return $loads
}

# Source of an input pin behind any buffers. A clock is also traced through
# clock gates and inverters.
proc source_of {iterm {clock 0}} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        if {[is_buffer $driver]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$clock && [regexp {__s?dlclkp_} [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {$clock && [regexp {__(clk)?inv_} [[$driver getMaster] getName]]} {
            set inverted [expr {!$inverted}]
            set net [[$driver findITerm A] getNet]
        } else {
            return [$driver getName]
        }
    }
    return none
}

# Chains from scan_in[k] through SCD and Q towards scan_out[k]
set chains {}
set chain_problems {}
set on_chain [dict create]
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    if {[llength $loads]} { set stitched 1 }
    set flops {}
    while {1} {
        set next [lsearch -all -inline -index 0 -exact $loads flop]
        if {[llength $next] > 1} { lappend chain_problems "chain $chain forks after [llength $flops] flops"; break }
        if {![llength $next]} {
            if {[list port "scan_out\[$chain\]"] ni $loads} { lappend chain_problems "chain $chain stops after [llength $flops] flops, short of scan_out\[$chain\]" }
            break
        }
        set flop [lindex $next 0 1]
        if {[dict exists $on_chain $flop]} { lappend chain_problems "chain $chain runs into chain [dict get $on_chain $flop]"; break }
        dict set on_chain $flop $chain
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
        set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    }
    lappend chains $flops
}
set lengths [lmap flops $chains { llength $flops }]

if {!$stitched && [info exists ::env(ALLOW_UNSTITCHED)] && $::env(ALLOW_UNSTITCHED)} {
    puts "NOT CHECKED scan_chains: no scan_in port drives a flop yet"
} else {
    set off_chain [expr {[llength $scan_flops] - [dict size $on_chain]}]
    if {$off_chain} { lappend chain_problems "$off_chain of [llength $scan_flops] scan flops on no chain" }
    set no_enable {}
    foreach flop $scan_flops {
        if {[source_of [$flop findITerm SCE]] ne "scan_en"} { lappend no_enable [$flop getName] }
    }
    if {[llength $no_enable]} { lappend chain_problems "[llength $no_enable] scan flops without scan_en [lrange $no_enable 0 2]" }
    result [expr {![llength $chain_problems]}] scan_chains \
        "8 chains, [dict size $on_chain] flops on them [join $chain_problems {; }]"

    # One clock a chain, reg_clk alone on chain 7
    set clock_problems {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set clocks [lsort -unique [lmap flop [lindex $chains $chain] { source_of [$flop findITerm CLK] 1 }]]
        set expected [expr {$chain == 7 ? "reg_clk" : "clk"}]
        if {$clocks ne [list $expected]} { lappend clock_problems "chain $chain on {$clocks}" }
    }
    result [expr {![llength $clock_problems]}] scan_chain_clocks \
        [expr {[llength $clock_problems] ? [join $clock_problems {; }] : "chains 0 to 6 on clk, chain 7 on reg_clk"}]

    # No chain ends in a synchronizer, whose first stage can go metastable in capture
    set synchronizers {}
    foreach file [glob [file dirname $flow_dir]/rtl/*.v] {
        set stream [open $file]
        set text [read $stream]
        close $stream
        regsub -all {\mmodule\s+\w+} $text {} text
        foreach {match name} [regexp -all -inline {\m(?:reset_)?synchronizer\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
            lappend synchronizers $name
        }
    }
    set end_problems {}
    if {![llength $synchronizers]} { lappend end_problems "no synchronizer instances found in the RTL" }
    for {set chain 0} {$chain < 8} {incr chain} {
        if {![llength [lindex $chains $chain]]} continue
        set last [string map {\\ {}} [[lindex $chains $chain end] getName]]
        if {[regexp "(^|\[/.\])([join [lsort -unique $synchronizers] |])/" $last]} { lappend end_problems "chain $chain ends on $last" }
    }
    result [expr {![llength $end_problems]}] scan_chain_ends \
        [expr {[llength $end_problems] ? [join $end_problems {; }] : "no chain ends in one of [llength [lsort -unique $synchronizers]] synchronizers"}]

    # Chains 0 to 6 balanced to one flop
    set core_lengths [lrange $lengths 0 6]
    set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
    result [expr {$spread <= 1 && [lindex $lengths 7] > 0}] scan_chain_lengths "lengths $lengths"
}

# ROUTING LAYERS
# The flow's setting, and the global routes where the database has them
set grt_script [open $flow_dir/scripts/route_layers.tcl]
set settings [regexp -all -inline -line {^\s*set_routing_layers.*$} [read $grt_script]]
close $grt_script
result [expr {[llength $settings] == 1 && [regexp "^\\s*set_routing_layers -signal met1-$top_signal_layer -clock met3-$top_signal_layer\\s*$" [lindex $settings 0]]}] \
    routing_layers_setting [string trim [lindex $settings 0]]
set high {}
set guided 0
set top_level [[[$db getTech] findLayer $top_signal_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach guide [$net getGuides] {
        set guided 1
        if {[[$guide getLayer] getRoutingLevel] > $top_level} { lappend high [$net getName]; break }
    }
}
set max_level [$block getMaxRoutingLayer]
if {$max_level > 0} {
    result [expr {$max_level <= $top_level}] routing_layers_database \
        "signal layers up to [[[$db getTech] findRoutingLayer $max_level] getName]"
}
if {$guided} {
    result [expr {![llength $high]}] routing_layers_routes "[llength $high] signal nets above $top_signal_layer [lrange $high 0 4]"
}

# REVISION B AGAINST THE BASE
if {$outline eq "revb"} {
    set base_block [[[open_db $base_db] getChip] getBlock]
    set base_die [$base_block getDieArea]
    set base_free [expr {[core_area $base_block] - [sram_area $base_block]}]
    set base_core [$base_block getCoreArea]
    set band [expr {[$base_die xMax] - [$die xMax]}]
    set share [expr {[um $band] * [um [$core dy]] / $base_free}]
    set share_max [expr {$revb_band_share + [um $site] * [um [$core dy]] / $base_free}]
    set heights_ok [expr {[$core dy] == [$base_core dy] && [$die dy] == [$base_die dy]}]
    set ok [expr {$share >= $revb_band_share && $share < $share_max && [$base_core dx] - [$core dx] == $band && $heights_ok}]
    result $ok revb_band [format "%g sites (%.2f um) off the east edge and the core, %.3f%% of the base free area against %.1f%% to under %.3f%%, %s" \
        [expr {double($band) / $site}] [um $band] [expr {100 * $share}] [expr {100 * $revb_band_share}] [expr {100 * $share_max}] \
        [expr {$heights_ok ? "core and die heights as in the base" : "core or die height differs from the base"}]]

    set moved {}
    set east_base {}
    set east_revb {}
    foreach base_bterm [$base_block getBTerms] {
        set name [$base_bterm getName]
        if {[$base_bterm getSigType] in {POWER GROUND}} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { lappend moved "$name missing"; continue }
        set old [[lindex [$base_bterm getBPins] 0] getBBox]
        set new [[lindex [$bterm getBPins] 0] getBBox]
        if {[pin_side $base_bterm $base_die] eq "east"} {
            lappend east_base [list [$old yMin] $name]
            lappend east_revb [list [$new yMin] $name]
            if {[$new yMin] != [$old yMin] || [$new yMax] != [$old yMax] ||
                [$new xMin] != [$old xMin] - ([$base_die xMax] - [$die xMax]) || [$new xMax] != [$die xMax]} {
                lappend moved "$name (east)"
            }
        } elseif {[$new xMin] != [$old xMin] || [$new xMax] != [$old xMax] || [$new yMin] != [$old yMin] || [$new yMax] != [$old yMax]} {
            lappend moved $name
        }
    }
    set order_base [lmap entry [lsort -integer -index 0 $east_base] { lindex $entry 1 }]
    set order_revb [lmap entry [lsort -integer -index 0 $east_revb] { lindex $entry 1 }]
    if {$order_base ne $order_revb} { lappend moved "east order differs" }
    result [expr {![llength $moved]}] revb_pins \
        [expr {[llength $moved] ? [join [lrange $moved 0 9] {, }] : "west, north and south pins in place, [llength $east_base] east pins moved [format %.2f [um $band]] um with the edge"}]
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
