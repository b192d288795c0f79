package require json

# PATH REPORT
# Reads one corner's report_checks -format json and returns one entry per
# cell on a path: instance, cell, input and output port, the cell and port
# that drive the input, output load (pF), cell delay and path delay (ns). The
# launching register's clock pin and its driver are the last two points of
# the clock path, so its clock-to-output delay counts too.
proc eco_path_stages {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[catch {json::json2dict $text} report] || ![dict exists $report checks]} {
        error "eco ranking: $file is not a JSON path report"
    }
    set checks [dict get $report checks]
    if {![llength $checks]} {
        error "eco ranking: $file holds no path"
    }

    set stages {}
    foreach check $checks {
        foreach key {source_path data_arrival_time} {
            if {![dict exists $check $key]} {
                error "eco ranking: a path in $file has no $key"
            }
        }
        set points [dict get $check source_path]
        set start [lindex $points 0]
        if {[dict exists $check source_clock_path]} {
            set clock_points [lrange [dict get $check source_clock_path] end-1 end]
            if {[dict get [lindex $clock_points end] instance] eq [dict get $start instance]} {
                set points [concat $clock_points $points]
                set start [lindex $clock_points end]
            }
        }
        set path_delay [expr {([dict get $check data_arrival_time] - [dict get $start arrival]) * 1e9}]
        if {$path_delay <= 0} {
            error "eco ranking: a path in $file to [dict get $check endpoint] has no positive delay"
        }

        for {set index 1} {$index < [llength $points]} {incr index} {
            set output [lindex $points $index]
            set input [lindex $points $index-1]
            set instance [dict get $output instance]
            if {$instance eq "" || ![dict exists $output capacitance] || [dict get $input instance] ne $instance} {
                continue
            }
            set driver_cell ""
            set driver_port ""
            if {$index >= 2} {
                set driver [lindex $points $index-2]
                if {[dict get $driver instance] ne "" && [dict exists $driver capacitance]} {
                    set driver_cell [dict get $driver cell]
                    set driver_port [lindex [split [dict get $driver pin] /] end]
                }
            }
            lappend stages [list $instance [dict get $output cell] \
                [lindex [split [dict get $input pin] /] end] [lindex [split [dict get $output pin] /] end] \
                $driver_cell $driver_port [expr {[dict get $output capacitance] * 1e12}] \
                [expr {([dict get $output arrival] - [dict get $input arrival]) * 1e9}] $path_delay]
        }
    }
    return $stages
}

# CORNER WEIGHTS
# w = softmax(v / tau) over the corners, v being the share of setup endpoints
# that violate at that corner
proc eco_corner_weights {ratios tau} {
    if {![string is double -strict $tau] || $tau <= 0} {
        error "eco ranking: temperature $tau is not a positive number"
    }
    set total 0.0
    dict for {corner ratio} $ratios {
        if {![string is double -strict $ratio] || $ratio < 0 || $ratio > 1} {
            error "eco ranking: violation ratio '$ratio' of corner $corner is not between 0 and 1"
        }
        set total [expr {$total + exp($ratio / $tau)}]
    }
    set weights {}
    dict for {corner ratio} $ratios {
        dict set weights $corner [expr {exp($ratio / $tau) / $total}]
    }
    return $weights
}

# RANKING
# Critical instance selection after Algorithm 1 of "ECOpilot: A Circuit-Aware
# Multimodal LLM Representation Learning Framework for Timing Reasoning and
# Optimization", section 3.4.1. Score of an instance: the sum over corners of
# weight times its share of the path delay times its headroom, the best
# effort among its equivalent cells (effort_command returns candidate and
# effort pairs, the current cell having 0). Of several violating paths
# through one instance at one corner, the one with the largest product
# counts. Returns the count best instances with a positive score, each with
# its score and its candidates in order.
proc eco_rank {ratios tau stages_by_corner effort_command count} {
    set weights [eco_corner_weights $ratios $tau]
    if {![dict size $stages_by_corner]} {
        error "eco ranking: no violating path to rank"
    }
    dict for {corner ratio} $ratios {
        if {$ratio > 0 && ![dict exists $stages_by_corner $corner]} {
            error "eco ranking: corner $corner has violations but no path report"
        }
    }

    set terms {}
    dict for {corner stages} $stages_by_corner {
        if {![dict exists $weights $corner]} {
            error "eco ranking: corner $corner has paths but no violation ratio"
        }
        if {![llength $stages]} {
            error "eco ranking: the paths of corner $corner pass no cell"
        }
        foreach stage $stages {
            lassign $stage instance cell input_port output_port driver_cell driver_port load delay path_delay
            set share [expr {$delay / $path_delay}]
            set efforts [{*}$effort_command $corner $stage]
            set headroom 0.0
            foreach {candidate effort} $efforts {
                set headroom [expr {max($headroom, $effort)}]
            }
            set gain [expr {$share * $headroom}]
            if {![dict exists $terms $instance $corner] || $gain > [lindex [dict get $terms $instance $corner] 0]} {
                dict set terms $instance $corner [list $gain $share $efforts]
            }
        }
    }

    set ranked {}
    dict for {instance corners} $terms {
        set score 0.0
        set candidate_scores {}
        dict for {corner term} $corners {
            lassign $term gain share efforts
            set weight [dict get $weights $corner]
            set score [expr {$score + $weight * $gain}]
            foreach {candidate effort} $efforts {
                if {![dict exists $candidate_scores $candidate]} {
                    dict set candidate_scores $candidate 0.0
                }
                dict set candidate_scores $candidate [expr {[dict get $candidate_scores $candidate] + $weight * $share * $effort}]
            }
        }
        if {$score <= 0} continue
        set candidates {}
        foreach {candidate candidate_score} [lsort -stride 2 -index 1 -real -decreasing $candidate_scores] {
            if {$candidate_score > 0} { lappend candidates $candidate }
        }
        lappend ranked [list $instance $score $candidates]
    }
    set ranked [lsort -index 0 $ranked]
    return [lrange [lsort -index 1 -real -decreasing $ranked] 0 [expr {$count - 1}]]
}

# NORMALIZED EFFORT
# The effort of a cell in an instance's place is the share of the instance's
# RC delay that it removes, 1 - t(cell) / t(current), where
# t = R(cell) * load + R(driver) * Cin(cell). R is the Liberty drive
# resistance (the delay table's slope over load) and Cin the input pin's
# capacitance, both at the corner. Drive per unit of input capacitance alone
# would favour the smallest size of every one-stage cell in this library.
# Candidates share the cell's name up to its drive suffix, are functionally
# equivalent, have a layout and are not barred.
proc eco_efforts {corner stage} {
    global corner_libraries dont_use_cells
    lassign $stage instance cell input_port output_port driver_cell driver_port load
    set library [dict get $corner_libraries $corner]
    set current [get_lib_cells -quiet $library/$cell]
    if {$current eq "" || ![regexp {^(.*)_[0-9]+$} $cell -> family]} {
        return {}
    }

    set driver_resistance 0.0
    if {$driver_cell ne ""} {
        set driver_pin [get_lib_pins -quiet $library/$driver_cell/$driver_port]
        if {$driver_pin ne ""} {
            set driver_resistance [get_property $driver_pin drive_resistance]
        }
    }
    set resistance [get_property [get_lib_pins $library/$cell/$output_port] drive_resistance]
    set capacitance [get_property [get_lib_pins $library/$cell/$input_port] capacitance]
    set current_delay [expr {$resistance * $load + $driver_resistance * $capacitance}]
    if {$current_delay <= 0} {
        return {}
    }

    set efforts {}
    foreach candidate [get_lib_cells -quiet $library/${family}_*] {
        set name [get_name $candidate]
        if {$name eq $cell || ![regexp "^${family}_\[0-9\]+\$" $name] || ![sta::equiv_cells $current $candidate]} {
            continue
        }
        if {[[ord::get_db] findMaster $name] eq "NULL"} continue
        set barred 0
        foreach pattern $dont_use_cells {
            if {[string match $pattern $name]} { set barred 1 }
        }
        if {$barred} continue
        set resistance [get_property [get_lib_pins $library/$name/$output_port] drive_resistance]
        set capacitance [get_property [get_lib_pins $library/$name/$input_port] capacitance]
        lappend efforts $name [expr {1.0 - ($resistance * $load + $driver_resistance * $capacitance) / $current_delay}]
    }
    return $efforts
}
