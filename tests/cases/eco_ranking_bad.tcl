source [file dirname [info script]]/../../flow/scripts/eco_ranking.tcl
set cases [file dirname [info script]]
set failed 0

proc report {name passed text} {
    global failed
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
    if {!$passed} { incr failed }
}

# Efforts of a made-up library, in place of the Liberty
proc test_efforts {corner stage} {
    set efforts {
        sky130_fd_sc_hd__nand2_1 {sky130_fd_sc_hd__nand2_2 0.4 sky130_fd_sc_hd__nand2_4 0.6}
        sky130_fd_sc_hd__buf_1 {sky130_fd_sc_hd__buf_2 0.3}
        sky130_fd_sc_hd__dfxtp_1 {sky130_fd_sc_hd__dfxtp_2 0.1}
    }
    return [dict get $efforts [lindex $stage 1]]
}

# RANKING OF A SMALL PATH
# Register, NAND and buffer take 0.5, 2.0 and 0.5 ns of a 3.15 ns path, so
# the NAND comes first and its score is w(ss) * 2.0 / 3.15 * 0.6.
set stages [eco_path_stages $cases/eco_paths_small.json]
set ratios {ss 0.2 tt 0.0 ff 0.0}
set ranked [eco_rank $ratios 0.5 [dict create ss $stages] test_efforts 10]
set order [lmap entry $ranked { lindex $entry 0 }]
report ranking_order [expr {$order eq {u_nand u_buf reg_a}}] "order $order"
set weight [expr {exp(0.4) / (exp(0.4) + 2.0)}]
set expected [expr {$weight * 2.0 / 3.15 * 0.6}]
set score [lindex $ranked 0 1]
report ranking_score [expr {abs($score - $expected) < 1e-6}] "score $score, expected $expected"
set candidates [lindex $ranked 0 2]
report ranking_candidates [expr {$candidates eq {sky130_fd_sc_hd__nand2_4 sky130_fd_sc_hd__nand2_2}}] "candidates $candidates"

# BAD INPUTS
# Each must stop the ranking with an error
proc expect_error {name pattern script} {
    if {[catch {uplevel 1 $script} message]} {
        report $name [string match $pattern $message] "error '$message'"
    } else {
        report $name 0 "no error"
    }
}
expect_error empty_report "*holds no path*" {
    eco_path_stages $cases/eco_paths_empty.json
}
expect_error corner_without_ratio "*corner ss has paths but no violation ratio*" {
    eco_rank {tt 0.0 ff 0.0} 0.5 [dict create ss $stages] test_efforts 10
}
expect_error corner_without_paths "*corner tt has violations but no path report*" {
    eco_rank {ss 0.2 tt 0.1 ff 0.0} 0.5 [dict create ss $stages] test_efforts 10
}
expect_error no_paths "*no violating path to rank*" {
    eco_rank {ss 0.0 tt 0.0 ff 0.0} 0.5 {} test_efforts 10
}

puts "eco ranking cases: $failed failed"
exit [expr {$failed ? 1 : 0}]
