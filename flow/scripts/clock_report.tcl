set clock_file $report_dir/${stage}_clock.txt
set report [open $clock_file w]

# LATENCY BY CORNER
# Arrivals are measured as the sign-off SDC measures them, midway between the
# early and the late edge at each register clock pin. SRAM clock pins and clock
# gates are not registers here.
set arrival {}
foreach clock_name {clk reg_clk} {
    lassign [::clock_arrival::measure $clock_name] name pins means
    if {![dict size $means]} { error "clock report: $clock_name has no propagated arrivals" }
    dict for {pin corners} $pins {
        dict set arrival [sta::get_full_name [$pin instance]] [dict map {corner time} $corners { expr {1e9 * $time} }]
    }
    puts $report "clock $clock_name, [dict size $pins] registers"
    foreach corner [lsort [dict keys $means]] {
        set times {}
        set untapped {}
        dict for {pin corners} $pins {
            set time [expr {1e9 * [dict get $corners $corner]}]
            lappend times $time
            if {![string match *u_egress/tx_* [sta::get_full_name [$pin instance]]]} { lappend untapped $time }
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "  %-3s mean %.3f ns, earliest %.3f ns, latest %.3f ns, spread %.3f ns" \
            $corner [expr {1e9 * [dict get $means $corner]}] $low $high [expr {$high - $low}]]
        if {[llength $untapped] < [llength $times]} {
            set low [tcl::mathfunc::min {*}$untapped]
            set high [tcl::mathfunc::max {*}$untapped]
            puts $report [format "      without the TX port registers: earliest %.3f ns, latest %.3f ns, spread %.3f ns" $low $high [expr {$high - $low}]]
        }
        dict set clock_mean $clock_name $corner [expr {1e9 * [dict get $means $corner]}]
    }
}

# BRANCHES
if {[info exists branch_of]} {
    puts $report "\nbranch                     sinks   ss mean   ff mean"
    set members {}
    dict for {inst group} $branch_of {
        if {[dict exists $arrival $inst]} { dict lappend members $group [dict get $arrival $inst] }
    }
    foreach group [lsort [dict keys $members]] {
        set values [dict get $members $group]
        set line [format "%-26s %5d" $group [llength $values]]
        foreach corner {ss ff} {
            set times [lmap corners $values { dict get $corners $corner }]
            append line [format " %9.3f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
        puts $report $line
    }
}
if {[info exists balance_log] && [llength $balance_log]} {
    puts $report "\nbalance"
    foreach line $balance_log { puts $report "  $line" }
}

# PORT REGISTERS
# Registers on a port path, with their offset from the mean of their clock.
# The sign-off bound is 500 ps unless a register is listed as a timing offset.
set interfaces {
    rx      {inputs {rx_*}}
    tx      {outputs {tx_*}}
    tim     {inputs {tim_*}}
    stat    {outputs {stat_*}}
    reg_in  {inputs {reg_req reg_write reg_addr[*] reg_wdata[*]}}
    reg_out {outputs {reg_ack reg_rdata[*]}}
}
puts $report "\nport registers   count corner  earliest    mean  latest  worst offset  beyond 0.5 ns"
foreach {interface spec} $interfaces {
    lassign $spec direction patterns
    set ports [get_ports $patterns]
    if {$direction eq "inputs"} {
        set cells [get_fanout -from $ports -endpoints_only -only_cells -flat]
    } else {
        set cells [get_fanin -to $ports -startpoints_only -only_cells -flat]
    }
    set names [lsort -unique [lmap cell $cells { get_full_name $cell }]]
    set names [lmap name $names { if {![dict exists $arrival $name]} continue; set name }]
    if {![llength $names]} { error "clock report: no registers found on the $interface ports" }
    set clock_name [expr {[string match reg_* $interface] ? "reg_clk" : "clk"}]
    foreach corner {ss ff} {
        set times [lmap name $names { dict get $arrival $name $corner }]
        set mean [dict get $clock_mean $clock_name $corner]
        set worst 0.0
        set beyond 0
        foreach time $times {
            set offset [expr {$time - $mean}]
            if {abs($offset) > abs($worst)} { set worst $offset }
            if {abs($offset) > 0.5} { incr beyond }
        }
        puts $report [format "%-14s %7d %-4s %9.3f %7.3f %7.3f %13.3f %14d" $interface [llength $names] $corner \
            [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::max {*}$times] $worst $beyond]
    }
}

# SKEW
close $report
report_clock_skew -setup -digits 3 >> $clock_file
report_clock_skew -hold -digits 3 >> $clock_file
puts [exec cat $clock_file]
