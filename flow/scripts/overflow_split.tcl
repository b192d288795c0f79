# Splits the global router's congestion report into the overflow on gcells
# inside an SRAM, whose met1 to met4 are all obstruction (capacity 0), and
# the overflow in the free area. A route inside an SRAM is one that the
# detailed router cannot follow. Sourced after global_route with
# $congestion_file and $overflow_report set; writes nothing but the report.
set split_block [ord::get_db_block]
set sram_boxes {}
foreach inst [$split_block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master_name} { lappend sram_boxes [$inst getBBox] }
}
if {[llength $sram_boxes] != 8} { error "overflow_split: expected 8 SRAMs, found [llength $sram_boxes]" }
set split_dbu [$split_block getDbUnitsPerMicron]

proc inside_sram {x y} {
    foreach box $::sram_boxes {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { return 1 }
    }
    return 0
}

set split_sums [dict create sram 0 free 0]
set split_nets [dict create]
set split_entries 0
if {[file exists $congestion_file]} {
    set stream [open $congestion_file]
    set sources {}
    set capacity ""
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> text]} {
            set sources [regexp -all -inline {net:\S+} $text]
        } elseif {[regexp {capacity:(\d+) usage:(\d+) overflow:(\d+)} $line -> capacity usage overflow]} {
        } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            if {$capacity eq ""} { error "overflow_split: a box without capacity in $congestion_file" }
            set x [expr {round(($x0 + $x1) / 2 * $split_dbu)}]
            set y [expr {round(($y0 + $y1) / 2 * $split_dbu)}]
            set where [expr {$capacity == 0 && [inside_sram $x $y] ? "sram" : "free"}]
            dict incr split_sums $where $overflow
            if {$where eq "sram"} { foreach net $sources { dict set split_nets $net 1 } }
            incr split_entries
            set capacity ""
        } elseif {[regexp {^violation type:} $line] || [string trim $line] eq ""} {
        } else {
            error "overflow_split: unparsed line in $congestion_file: $line"
        }
    }
    close $stream
}
set stream [open $overflow_report w]
# The router lists at most 20,000 gcells, so a full report undercounts both sums
puts $stream "congestion report entries [format %d $split_entries][expr {$split_entries >= 20000 ? " (the router's limit: both sums are lower bounds)" : ""}]"
puts $stream "overflow inside SRAMs [dict get $split_sums sram] on [dict size $split_nets] nets"
puts $stream "overflow in the free area [dict get $split_sums free]"
close $stream
puts [exec cat $overflow_report]
