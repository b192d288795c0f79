source $::env(FLOW_DIR)/scripts/zones.tcl

# UNITS BY ZONE
# Placed area is the netlist area times the growth from netlist to global
# placement that the runs have measured. Slot banks go to their boxes in the
# stack, egress units, mouth and broadcast registers to the strip beside
# their bank or mouth, ingress units, the event counters of their link and
# the counter read-back of their SRAM row to the channel that faces their
# SRAM's port-0 pins, readers to their read channel. The rest (control
# registers, register port, timer, resets, port buffers) is spread over the
# zones that are open to it, to one common density.
set growth 1.08
set ingress_zone {0 north_margin 1 north_margin 2 middle_write 3 middle_write
                  4 middle_write 5 middle_write 6 south_margin 7 south_margin}
set planned {}
set pool 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell [expr {[$master getWidth] * [$master getHeight] / double([$tech getDbUnitsPerMicron]) ** 2 * $growth}]
    set name [string map {\\ {}} [$inst getName]]
    set zone ""
    if {[regexp {gen_output\[(\d)\]\.u_slot_bank} $name -> output]} {
        set zone bank_$output
    } elseif {[regexp {^gen_link\[(\d)\]\.u_egress} $name -> link]} {
        set zone [expr {$link < 4 ? "strip_north" : "strip_south"}]
    } elseif {[regexp {^gen_link\[(\d)\]\.u_(ingress|counters)/} $name -> link]} {
        set zone [dict get $ingress_zone $link]
    } elseif {[regexp {^gen_pair\[(\d)\]\.u_read_back/} $name -> pair]} {
        set zone [dict get $ingress_zone [expr {2 * $pair}]]
    } elseif {[regexp {^gen_link\[(\d)\]\.u_reader} $name -> link]} {
        set zone [expr {$link < 4 ? "north_read" : "south_read"}]
    } elseif {[regexp {^u_crosspoint/gen_(channel|table_read)\[(\d)\]} $name -> kind index]} {
        set zone [expr {$index == 0 ? "strip_north" : "strip_south"}]
    } elseif {[regexp {^gen_stream\[(\d)\]} $name -> stream]} {
        set zone [expr {$stream < 2 ? "north_read" : "south_read"}]
    }
    if {$zone eq ""} {
        set pool [expr {$pool + $cell}]
    } else {
        dict set planned $zone [expr {([dict exists $planned $zone] ? [dict get $planned $zone] : 0) + $cell}]
    }
}

# Common density of the pooled logic: raise the level until the room under
# it in the open zones holds the pool
set open_zones {strip_north strip_south north_read south_read north_margin middle_write south_margin}
set free {}
foreach zone $zones {
    dict set free [lindex $zone 0] [expr {[free_area $zone] / double([$tech getDbUnitsPerMicron]) ** 2}]
}
set low 0.0
set high 1.0
for {set step 0} {$step < 40} {incr step} {
    set level [expr {($low + $high) / 2}]
    set room 0.0
    foreach zone $open_zones {
        set used [expr {[dict exists $planned $zone] ? [dict get $planned $zone] : 0}]
        set room [expr {$room + max(0.0, $level * [dict get $free $zone] - $used)}]
    }
    if {$room < $pool} { set low $level } else { set high $level }
}
foreach zone $open_zones {
    set used [expr {[dict exists $planned $zone] ? [dict get $planned $zone] : 0}]
    dict set planned $zone [expr {max($used, $high * [dict get $free $zone])}]
}

set budget [open $report_dir/budget.txt w]
puts $budget [format "growth %.2f, pooled logic %.0f um2 at a common density of %.1f%%" $growth $pool [expr {100 * $high}]]
puts $budget [format "%-16s %10s %10s %8s %7s" zone area_um2 placed_um2 density budget]
foreach zone $zones {
    set name [lindex $zone 0]
    set cells [expr {[dict exists $planned $name] ? [dict get $planned $name] : 0}]
    puts $budget [format "%-16s %10.0f %10.0f %7.1f%% %6.0f%%" $name [dict get $free $name] $cells \
        [expr {100 * $cells / [dict get $free $name]}] [expr {[string match bank_* $name] ? 70 : 65}]]
}

# BUSES BY CUT
# Wires that the plan sends across each cut. A merged column stream is 31
# wires, and 8 controls run beside a channel's two streams and beside the
# trunk of each mouth. The RX bus is counted from the ports.
set rx_link 0
foreach bterm [$block getBTerms] {
    if {[regexp {^rx_(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit] && ($bus eq "data" ? $bit < 30 : $bit == 0)} { incr rx_link }
}
set read_back 18
set crossing 9
set link_controls 3
set reader_controls 7
set schedule 7
set side_pins 14
set east_pins 6
set timer_schedule 23
set stream [expr {2 * 31 + 8}]
set trunk [expr {4 * 31 + 2 * 8}]
set mapping [expr {7 + 6 + 3 + 7}]
set plan [dict create \
    margin_mouth [list [expr {2 * $rx_link + $read_back + $crossing}] "RX of two links, read-back, west link's crossing"] \
    margin_west_column [list [expr {$rx_link + 2 * $link_controls}] "RX of the east link, link controls"] \
    margin_east_column [list [expr {2 * $link_controls}] "link controls"] \
    middle_write_mouth [list [expr {4 * $rx_link + 2 * $read_back + 2 * $crossing}] "RX of four links, read-backs, west links' crossings"] \
    middle_write_west_column [list [expr {2 * $rx_link + 4 * $link_controls}] "RX of the east links, link controls"] \
    middle_write_east_column [list [expr {4 * $link_controls}] "link controls"] \
    read_mouth [list $stream "two column streams with controls"] \
    read_west_column [list [expr {31 + $schedule + 2 * $reader_controls}] "east column stream, schedule, west readers' controls"] \
    read_east_column [list [expr {$schedule + 4 * $reader_controls}] "schedule, readers' controls"] \
    gap [list [expr {$side_pins + $crossing}] "side pins, east link's crossing"] \
    east_margin [list [expr {$east_pins + $timer_schedule}] "side pins, timer schedule"]]

# RX buses along the strip: a link's bus runs from its pins at the middle of
# its bank to the channel that faces its SRAM's port-0 pins
set rx_ends {}
for {set link 0} {$link < 8} {incr link} {
    lassign [dict get $banks $link] x0 y0 x1 y1
    set channel [dict get $ingress_zone $link]
    set index [lsearch -exact $channels $channel]
    dict set rx_ends $link [list [expr {($y0 + $y1) / 2}] [expr {([lindex $channels $index+1] + [lindex $channels $index+2]) / 2}]]
}
proc rx_across {y} {
    set count 0
    dict for {link ends} $::rx_ends {
        lassign $ends pin_y channel_y
        if {($pin_y - $y) * ($channel_y - $y) < 0} { incr count }
    }
    return $count
}

puts $budget ""
puts $budget [format "%-26s %7s %8s %7s %7s  %s" cut wires derated share budget buses]
foreach cut $cuts {
    lassign $cut name direction position from to
    if {[regexp {^strip_} $name]} {
        set links [rx_across $position]
        set count [expr {$trunk + $mapping + $links * $rx_link}]
        set buses "trunk with controls, mapping, RX of $links links"
    } else {
        regsub {^(north|south)_(read|margin)_} $name {\2_} key
        regsub {^(gap|east_margin)_row\d$} $key {\1} key
        if {![dict exists $plan $key]} { error "budget: no planned buses for cut $name" }
        lassign [dict get $plan $key] count buses
    }
    set derated [derated_tracks $cut]
    puts $budget [format "%-26s %7d %8.0f %6.1f%% %6.0f%%  %s" $name $count $derated [expr {100 * $count / $derated}] 60 $buses]
}
close $budget
puts [exec cat $report_dir/budget.txt]
