# Usage: DB=build/base/7_grt.odb openroad -exit scripts/wire_by_source.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[regexp {(fanout|wire|load_slew|max_length|split|hold|input|output)\d+$} [$inst getName]]
        || [string match "*__buf_*" $master] || [string match "*__clkbuf_*" $master] || [string match "*__dlygate*" $master]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# First cell ahead of the net that is not a buffer, or the input port
proc source_of {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            foreach bterm [$net getBTerms] { return "port:[$bterm getName]" }
            return "undriven"
        }
        if {![is_buffer $driver]} { return [$driver getName] }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet]; break }
        }
        if {$net eq ""} { return "undriven" }
    }
    error "wire_by_source: buffer chain deeper than 40 cells"
}

proc group_of {source} {
    if {[string match "port:scan_en*" $source]} { return "scan enable" }
    if {[string match "port:clk*" $source] || [string match "port:reg_clk*" $source] || [string match "clk_*" $source]} { return "clock tree" }
    if {[string match "port:*" $source]} { return "input ports" }
    # The second floorplan's names (cluster broadcasts, transport registers) still
    # count, so that the run 92 database reads into the same groups
    if {[regexp {gen_(channel|cluster)\[\d\]\.broadcast} $source]} { return "broadcast registers" }
    if {[regexp {u_slot_bank} $source]} { return "slot banks" }
    if {[regexp {gen_channel\[\d\]\.(mouth|transport)} $source]} { return "mouth registers" }
    if {[regexp {^u_crosspoint} $source]} { return "crosspoint, other" }
    if {[regexp {^u_control} $source]} { return "control block" }
    if {[regexp {^gen_stream\[\d\]\.u_stream_merge} $source]} { return "column stream registers" }
    if {[regexp {^gen_link\[\d\]\.(u_\w+)} $source -> unit]} { return "link $unit" }
    if {[regexp {^gen_pair\[\d\]\.(u_\w+)} $source -> unit]} { return "link pair $unit" }
    if {[regexp {^(u_\w+)} $source -> unit]} { return $unit }
    return "other"
}

# GUIDE LENGTH BY SOURCE
# A guide is one gcell wide and runs over a row of gcells on one layer, so
# its wire is its length less one gcell. A guide of a single gcell (a pin
# or a via) adds no wire.
set lengths {}
set total 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
    if {!$length} continue
    dict incr lengths [group_of [string map {\\ {}} [source_of $net]]] $length
    incr total $length
}
if {!$total} { error "wire_by_source: $::env(DB) has no global-route guides" }

set rows {}
dict for {group length} $lengths { lappend rows [list $group [expr {$length / double($dbu) / 1000.0}] [expr {100.0 * $length / $total}]] }
foreach row [lsort -real -decreasing -index 1 $rows] { puts [format "%-30s %8.0f mm %5.1f%%" {*}$row] }
puts [format "total %.0f mm" [expr {$total / double($dbu) / 1000.0}]]
