source $::env(FLOW_DIR)/scripts/zones.tcl

# UNITS BY ZONE
# Placed area is the netlist area times the growth from netlist to global
# placement that the runs have measured. Slot banks go to their regions,
# egress units and broadcast registers to their cluster's strip, ingress units,
# the event counters of their link and the counter read-back of their SRAM row
# to the channel that faces their SRAM's port-0 pins, readers and transport
# registers to the east part of their read channel. The rest (control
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
        set zone [expr {$link < 4 ? "north_read_east" : "south_read_east"}]
    } elseif {[regexp {^u_crosspoint/gen_cluster\[(\d)\]} $name -> cluster]} {
        set zone [expr {$cluster == 0 ? "strip_north" : "strip_south"}]
    } elseif {[regexp {^u_crosspoint/gen_channel\[(\d)\]} $name -> channel]} {
        set zone [expr {$channel == 0 ? "north_read_east" : "south_read_east"}]
    }
    if {$zone eq ""} {
        set pool [expr {$pool + $cell}]
    } else {
        dict set planned $zone [expr {([dict exists $planned $zone] ? [dict get $planned $zone] : 0) + $cell}]
    }
}

# Common density of the pooled logic: raise the level until the room under
# it in the open zones holds the pool
set open_zones {strip_north strip_south north_read_east south_read_east north_margin middle_write south_margin}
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
        [expr {100 * $cells / [dict get $free $name]}] [expr {[string match bank_* $name] ? 60 : 65}]]
}

# BUSES BY CUT
# Wires that the plan sends across each cut. A link word is 30 data bits and
# valid, a read channel's stream two link words with 8 controls beside them,
# and the broadcast four link words with the same controls. The RX and TX
# buses are counted from the ports.
set rx_link 0
foreach bterm [$block getBTerms] {
    if {[regexp {^rx_(\w+)\[(\d+)\]$} [$bterm getName] -> bus bit] && ($bus eq "data" ? $bit < 30 : $bit == 0)} { incr rx_link }
}
set tx_link $rx_link
set stream [expr {2 * 31 + 8}]
set broadcast [expr {4 * 31 + 8}]
set mapping [expr {7 + 6 + 3 + 7}]
set sram_read [expr {2 * 32}]
set reader_controls [expr {4 * 7}]
set ingress_events [expr {4 * 4}]
set plan [dict create \
    strip_north_of_write [list [expr {2 * $stream + 2 * $rx_link}] "two crossing streams, RX of links 2 and 3"] \
    strip_middle [list [expr {2 * $stream}] "two crossing streams"] \
    strip_south_of_write [list [expr {2 * $stream + 2 * $rx_link}] "two crossing streams, RX of links 4 and 5"] \
    read_mouth [list [expr {$stream + $broadcast + 2 * $tx_link + $mapping}] "stream out, broadcast in, TX of two banks, mapping"] \
    read_west_column [list [expr {$stream + $broadcast + $tx_link + $mapping + $sram_read}] "stream, broadcast and TX of the far bank, mapping, west SRAM data"] \
    read_gap [list [expr {$stream + $mapping + $sram_read}] "stream, mapping, west SRAM data"] \
    read_cluster_end [list [expr {$stream + $mapping + $sram_read + $reader_controls}] "stream, mapping, west SRAM data, reader controls"] \
    middle_write_mouth [list [expr {4 * $rx_link + $ingress_events}] "RX of four links, ingress events"] \
    middle_write_west_column [list [expr {4 * $rx_link + $ingress_events}] "RX of four links, ingress events"] \
    middle_write_gap [list [expr {2 * $rx_link + $ingress_events / 2}] "RX of two links, ingress events"] \
    margin_mouth [list [expr {2 * $rx_link + $ingress_events / 2}] "RX of two links, ingress events"] \
    margin_west_column [list [expr {2 * $rx_link + $ingress_events / 2}] "RX of two links, ingress events"] \
    margin_gap [list [expr {$rx_link + $ingress_events / 4}] "RX of one link, ingress events"]]

puts $budget ""
puts $budget [format "%-26s %7s %8s %7s %7s  %s" cut wires derated share budget buses]
foreach cut $cuts {
    set name [lindex $cut 0]
    regsub {^(north|south)_read_} $name read_ key
    regsub {^(north|south)_margin_} $key margin_ key
    if {![dict exists $plan $key]} { error "budget: no planned buses for cut $name" }
    lassign [dict get $plan $key] count buses
    set derated [derated_tracks $cut]
    puts $budget [format "%-26s %7d %8.0f %6.1f%% %6.0f%%  %s" $name $count $derated [expr {100 * $count / $derated}] 60 $buses]
}
close $budget
puts [exec cat $report_dir/budget.txt]
