set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc to_dbu {value} { expr {round($value * $::dbu)} }

# SRAM FACES
# Global placement takes the SRAMs as crossable, so the units that talk to
# one SRAM port are held in a fence at that port's face until global
# placement ends. R0 rows write from the south face and read from the north
# one, MX rows the other way round.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master_name} continue
    if {![regexp {(\d+)} [$inst getName] -> link]} { error "fences: no link number in [$inst getName]" }
    dict set srams $link $inst
}

# Channel half at a face: from the face to the middle of the channel, or to
# the core edge for a margin
proc face_band {inst face} {
    global core
    set box [$inst getBBox]
    if {$face eq "south"} {
        set y1 [$box yMin]
        set below [lmap other [dict values $::srams] { expr {[[$other getBBox] yMax] <= $y1 ? [[$other getBBox] yMax] : [$core yMin]} }]
        set floor [tcl::mathfunc::max {*}$below]
        set y0 [expr {$floor == [$core yMin] ? $floor : ($floor + $y1) / 2}]
    } else {
        set y0 [$box yMax]
        set above [lmap other [dict values $::srams] { expr {[[$other getBBox] yMin] >= $y0 ? [[$other getBBox] yMin] : [$core yMax]} }]
        set ceiling [tcl::mathfunc::min {*}$above]
        set y1 [expr {$ceiling == [$core yMax] ? $ceiling : ($ceiling + $y0) / 2}]
    }
    list [$box xMin] $y0 [$box xMax] $y1
}

proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^gen_link\[(\d)\]\.u_(ingress|counters)/(.*)$} $name -> link unit cell]} {
        if {[string match port_* $cell]} { return band_$link }
        return write_$link
    }
    if {[regexp {^gen_link\[(\d)\]\.u_egress/} $name -> link]} { return band_$link }
    if {[regexp {^gen_link\[(\d)\]\.u_reader/} $name -> link]} { return read_$link }
    if {[regexp {^gen_stream\[(\d)\]\.u_stream_merge/} $name -> stream]} { return read_[expr {4 * ($stream / 2) + $stream % 2}] }
    if {[regexp {^u_crosspoint/gen_channel\[(\d)\]\.(mouth|broadcast)_} $name -> channel]} { return mouth_$channel }
    if {[regexp {^u_crosspoint/gen_output\[(\d)\]\.u_slot_bank/} $name -> output]} { return bank_$output }
    return ""
}

set members {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} continue
    set fence [unit_of [$inst getName]]
    if {$fence ne ""} { dict lappend members $fence $inst }
}

# The write fence covers the west half of its SRAM, where the port-0 data
# and mask pins lie, and the read fence ends east of the port-1 data pins.
# The rest of each channel is left to the control logic.
set write_share 0.5
set read_share 0.82
set boxes {}
dict for {link inst} $srams {
    set write_face [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]
    set read_face [expr {$write_face eq "south" ? "north" : "south"}]
    lassign [face_band $inst $write_face] x0 y0 x1 y1
    dict set boxes write_$link [list $x0 $y0 [expr {$x0 + round($write_share * ($x1 - $x0))}] $y1]
    lassign [face_band $inst $read_face] x0 y0 x1 y1
    dict set boxes read_$link [list $x0 $y0 [expr {$x0 + round($read_share * ($x1 - $x0))}] $y1]
}

# SLOT BANKS
# The cells of a bank that are not tiles (entries, match logic, clock gates,
# frame control) stay in the bank's box in the stack, east of its tiles.
for {set output 0} {$output < 8} {incr output} {
    set record [odb::dbStringProperty_find $block "region bank_$output"]
    if {$record eq "NULL"} { error "fences: the floorplan left no box for bank $output" }
    dict set boxes bank_$output [$record getValue]
}

# PIN BANDS
# Each link's port registers and egress stay in the band along the west edge
# beside its bank, where its pins stand.
for {set link 0} {$link < 8} {incr link} {
    lassign [dict get $boxes bank_$link] x0 y0 x1 y1
    dict set boxes band_$link [list [$core xMin] $y0 $x0 $y1]
}

# MOUTH REGISTERS
# Each read channel's mouth and broadcast registers stand in the strip east
# of the tiles, at the mouth, so the trunk is driven from there both ways.
set tile_x1 0
foreach inst [$block getInsts] {
    if {[string match TILE_TAP_* [$inst getName]]} { set tile_x1 [expr {max($tile_x1, [[$inst getBBox] xMax])}] }
}
if {!$tile_x1} { error "fences: the tile stage placed no taps" }
set west_x [tcl::mathfunc::min {*}[lmap inst [dict values $srams] {[$inst getBBox] xMin}]]
foreach channel {0 1} {
    set north [dict get $srams [expr {4 * $channel}]]
    set south [dict get $srams [expr {4 * $channel + 2}]]
    set y0 [expr {[[$south getBBox] yMax] - [to_dbu 40]}]
    set y1 [expr {[[$north getBBox] yMin] + [to_dbu 40]}]
    dict set boxes mouth_$channel [list $tile_x1 $y0 [expr {$west_x - [to_dbu 5]}] $y1]
}

# FENCES
# A bank box loses the part that a mouth fence takes from it
proc subtract {box cut} {
    lassign $box x0 y0 x1 y1
    lassign $cut cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} { return [list $box] }
    set parts {}
    if {$cy1 < $y1} { lappend parts [list $x0 $cy1 $x1 $y1] }
    if {$cy0 > $y0} { lappend parts [list $x0 $y0 $x1 $cy0] }
    if {$cx0 > $x0} { lappend parts [list $x0 [expr {max($y0, $cy0)}] $cx0 [expr {min($y1, $cy1)}]] }
    if {$cx1 < $x1} { lappend parts [list $cx1 [expr {max($y0, $cy0)}] $x1 [expr {min($y1, $cy1)}]] }
    return $parts
}

set fences {}
dict for {name box} $boxes {
    if {![dict exists $members $name]} { error "fences: no cells for $name" }
    set parts [list $box]
    if {[string match bank_* $name]} {
        foreach channel {0 1} {
            set parts [concat {*}[lmap part $parts {subtract $part [dict get $boxes mouth_$channel]}]]
        }
    }
    set region [odb::dbRegion_create $block fence_$name]
    $region setRegionType EXCLUSIVE
    set room 0.0
    foreach part $parts {
        odb::dbBox_create $region {*}$part
        lassign $part x0 y0 x1 y1
        set room [expr {$room + ($x1 - $x0) * double($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region fence_$name]
    set area 0.0
    foreach inst [dict get $members $name] {
        $group addInst $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    lappend fences [format "%s %d cells %.0f%%" $name [llength [dict get $members $name]] [expr {100.0 * $area / $room}]]
}
puts "fences: [join $fences {, }]"

proc remove_fences {} {
    foreach region [[ord::get_db_block] getRegions] {
        if {![string match fence_* [$region getName]]} continue
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}
