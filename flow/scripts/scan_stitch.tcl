set block [ord::get_db_block]

# CLOCK OF EACH FLOP
# Traced from the clock pin back through buffers, inverters and clock gates
# to the port. A falling-edge flop would get a clock of its own here.
proc clock_of {iterm} {
    set net [$iterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$inverted ? "[$bterm getName] falling" : [$bterm getName]}]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {__s?dlclkp_} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?inv_} $master]} {
            set inverted [expr {!$inverted}]
            set net [[$driver findITerm A] getNet]
        } elseif {[regexp {__(clk)?buf_|__clkdlybuf|__dlygate|__dlymetal} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return "none ($master)"
        }
    }
    return none
}

set flops {}
set clocks {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_of [$inst findITerm CLK]]
    dict lappend clocks $clock $inst
    lappend flops $inst
}
foreach clock [dict keys $clocks] {
    if {$clock ni {clk reg_clk}} {
        error "scan_stitch: [llength [dict get $clocks $clock]] scan flops on clock $clock, first [[lindex [dict get $clocks $clock] 0] getName]"
    }
}

# SYNCHRONIZER FLOPS
# Instance names of the synchronizer wrappers come from the RTL. A chain never
# ends in one, because a first stage can go metastable in capture and would
# then drive a scan output directly.
set synchronizers {}
foreach file [glob $::env(PROJECT_ROOT)/rtl/*.v] {
    set stream [open $file]
    set text [read $stream]
    close $stream
    regsub -all {\mmodule\s+\w+} $text {} text
    foreach {match name} [regexp -all -inline {\m(?:reset_)?synchronizer\s*(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
        lappend synchronizers $name
    }
}
if {![llength $synchronizers]} { error "scan_stitch: no synchronizer instances found in rtl/" }
set synchronizer_pattern "(^|\[/.\])([join [lsort -unique $synchronizers] |])/"

# ORDER BY LOCATION
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst point} {
    lassign [center $inst] x y
    expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# Greedy path from a point, always on to the nearest flop left. Flops sit in
# 20 um buckets that are searched ring by ring. On the first placement this
# gave 40% less scan wire than the best serpentine of horizontal bands.
proc nearest_path {insts start} {
    set size [expr {20 * $::dbu}]
    foreach inst $insts {
        lassign [center $inst] x y
        lappend bucket([expr {$x / $size}],[expr {$y / $size}]) [list $x $y $inst]
    }
    set path {}
    lassign $start x y
    for {set left [llength $insts]} {$left > 0} {incr left -1} {
        set column [expr {$x / $size}]
        set row [expr {$y / $size}]
        set best ""
        for {set ring 0} {1} {incr ring} {
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {(abs($i - $column) != $ring && abs($j - $row) != $ring) || ![info exists bucket($i,$j)]} continue
                    foreach entry $bucket($i,$j) {
                        set gap [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
                        if {$best eq "" || $gap < $best_gap} {
                            set best $entry
                            set best_gap $gap
                            set best_key $i,$j
                        }
                    }
                }
            }
            if {$best ne "" && $best_gap <= $ring * $size} break
        }
        set index [lsearch -exact $bucket($best_key) $best]
        set bucket($best_key) [lreplace $bucket($best_key) $index $index]
        lappend path [lindex $best 2]
        lassign $best x y
    }
    return $path
}

# ZONES
# The SRAMs block met1 to met4, so a wire between two channels, or between a
# channel and the west strip of another row, has to run round a row. Run 72
# and 73's global routes put 4,648 and 6,409 gcells of scan-chain hops inside
# SRAMs, because the nearest flop was often across a row. Each zone is one
# band of the core, cut at the middle of each SRAM row as the clock tree's
# bands are, and split at the west SRAM column into its strip part and its
# channel part. A path visits the zones from the south, the strip part of a
# band before its channel, so a hop crosses a zone edge only from one zone to
# the next, and never a row.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master_name} { lappend sram_boxes [$inst getBBox] }
}
if {[llength $sram_boxes] != 8} { error "scan_stitch: expected 8 SRAMs, found [llength $sram_boxes]" }
set west_column_x [tcl::mathfunc::min {*}[lmap box $sram_boxes {$box xMin}]]
set row_middles [lsort -integer -unique [lmap box $sram_boxes {expr {([$box yMin] + [$box yMax]) / 2}}]]
if {[llength $row_middles] != 4} { error "scan_stitch: expected 4 SRAM rows, found [llength $row_middles]" }

proc zone_of {inst} {
    lassign [center $inst] x y
    set band 0
    foreach middle $::row_middles { if {$y >= $middle} { incr band } }
    expr {$x < $::west_column_x ? 2 * $band : 2 * $band + 1}
}

# Nearest path inside each zone in turn, each from where the last one ended
proc zone_path {insts start} {
    set zones {}
    foreach inst $insts { dict lappend zones [zone_of $inst] $inst }
    set path {}
    set point $start
    foreach zone [lsort -integer [dict keys $zones]] {
        set part [nearest_path [dict get $zones $zone] $point]
        lappend path {*}$part
        set point [center [lindex $part end]]
    }
    return $path
}

# CHAINS
# One zone path through all clk flops from the scan pins, cut into chains 0
# to 6 whose counts differ by one at most. Chain 7 takes the reg_clk flops.
set clk_path [zone_path [dict get $clocks clk] [pin_center [$block findBTerm "scan_in\[0\]"]]]
set count [llength $clk_path]
set strips {}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend strips [lrange $clk_path [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
}
lappend strips [dict get $clocks reg_clk]

# A tie or buffer left without loads once scan_out is taken from it
proc remove_dead_driver {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dead_driver $input }
}

set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %-8s %7s %10s  %-50s %s" chain clock length wire_mm first last]
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set entry [pin_center $scan_in]
    if {$chain < 7} {
        set order [lindex $strips $chain]
    } else {
        set order [nearest_path [lindex $strips $chain] $entry]
    }

    # End on the last flop outside a synchronizer
    for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
        if {![regexp $synchronizer_pattern [[lindex $order $last] getName]]} break
    }
    if {$last < 0} { error "scan_stitch: chain $chain holds only synchronizer flops" }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set point $entry
    set wire 0
    foreach flop $order {
        if {[[$flop findITerm SCD] getNet] ne "NULL"} { [$flop findITerm SCD] disconnect }
        [$flop findITerm SCD] connect $net
        set q [$flop findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_$stitched"]
            $q connect $net
        }
        set wire [expr {$wire + [distance $flop $point]}]
        set point [center $flop]
        incr stitched
    }

    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_dead_driver $old_net
    }
    $scan_out connect $net
    set wire [expr {$wire + [distance [lindex $order end] [pin_center $scan_out]]}]

    set clock [expr {$chain == 7 ? "reg_clk" : "clk"}]
    puts $report [format "%-6d %-8s %7d %10.1f  %-50s %s" $chain $clock [llength $order] \
        [expr {$wire / 1e3 / $dbu}] [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
}
close $report
puts [exec cat $report_dir/scan_chains.txt]
puts "scan_stitch: $stitched of [llength $flops] scan flops on 8 chains"
if {$stitched != [llength $flops]} { error "scan_stitch: [expr {[llength $flops] - $stitched}] scan flops left off the chains" }

# SCAN ENABLE TREE
# Scan flops and clock gates take scan_en through a tree of buffers, each
# driving up to 16 neighbours along a nearest path inside one zone, so that no
# group spans an SRAM row. Left to repair_design, the flat net of 9,700 pins
# was still being repaired after 24 minutes, and with leaf buffers alone the
# rest came out 10 buffers deep, 11.7 ns from the port at ss.
proc drive_group {sinks pin master level} {
    set zones {}
    foreach sink $sinks { dict lappend zones [zone_of $sink] $sink }
    set buffers {}
    set point $::scan_en_entry
    foreach zone [lsort -integer [dict keys $zones]] {
        set order [nearest_path [dict get $zones $zone] $point]
        set point [center [lindex $order end]]
        for {set first 0} {$first < [llength $order]} {incr first 16} {
            set group [lrange $order $first [expr {$first + 15}]]
            set name "scan_enable_${level}_[llength $buffers]"
            set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "${name}_buffer"]
            set net [odb::dbNet_create $::block $name]
            [$buffer findITerm X] connect $net
            set x 0
            set y 0
            foreach sink $group {
                set iterm [$sink findITerm $pin]
                if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
                $iterm connect $net
                lassign [center $sink] sink_x sink_y
                incr x $sink_x
                incr y $sink_y
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend buffers $buffer
        }
    }
    return $buffers
}

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} { error "scan_stitch: scan_en has no net" }
set scan_en_entry [pin_center [$block findBTerm scan_en]]
set enable_sinks {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} { lappend enable_sinks $inst }
}
set level [drive_group $enable_sinks SCE sky130_fd_sc_hd__buf_4 0]
set enable_buffers [llength $level]
for {set depth 1} {[llength $level] > 16} {incr depth} {
    set level [drive_group $level A sky130_fd_sc_hd__buf_8 $depth]
    incr enable_buffers [llength $level]
}
foreach buffer $level { [$buffer findITerm A] connect $scan_en_net }
puts "scan_stitch: scan_en reaches [llength $enable_sinks] pins through $enable_buffers buffers in $depth levels"
