proc result {ok name detail} {
    if {$ok} { puts "PASS $name: $detail" } else { puts "FAIL $name: $detail" }
}

proc first_of {items} {
    if {[llength $items]} { return ", first [lindex $items 0]" }
    return ""
}

# pin name -> {edge x y layer direction}, from the pin order view
proc read_pin_order {path} {
    set pins {}
    set input [open $path]
    foreach line [split [read $input] \n] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 6} { error "pin order: unparsed line '$line'" }
        lassign $line edge x y layer direction name
        dict set pins $name [list $edge $x $y $layer $direction]
    }
    close $input
    if {![dict size $pins]} { error "pin order: no pins in $path" }
    return $pins
}

proc compare_names {name found expected} {
    set missing {}
    foreach pin $expected { if {$pin ni $found} { lappend missing $pin } }
    set extra {}
    foreach pin $found { if {$pin ni $expected} { lappend extra $pin } }
    result [expr {![llength $missing] && ![llength $extra]}] $name \
        "[llength $found] pins against [llength $expected] in the pin order, missing [llength $missing][first_of $missing], extra [llength $extra][first_of $extra]"
}

# A parent module that instantiates the block with every pin of the pin order
# on a port of its own, buses as buses
proc write_parent {path pins} {
    set buses {}
    dict for {name pin} $pins {
        set direction [lindex $pin 4]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            set high [expr {[dict exists $buses $base] ? max($index, [lindex [dict get $buses $base] 1]) : $index}]
            dict set buses $base [list $direction $high]
        } else {
            dict set buses $name [list $direction -1]
        }
    }
    set output [open $path w]
    puts $output "module parent ([join [dict keys $buses] {, }]);"
    dict for {base bus} $buses {
        lassign $bus direction high
        puts $output [expr {$high < 0 ? "  $direction $base;" : "  $direction \[$high:0\] $base;"}]
    }
    puts $output "  iq_crosspoint u_crosspoint ([join [lmap base [dict keys $buses] { string cat ".$base" "($base)" }] {, }]);"
    puts $output "endmodule"
    close $output
}
