set timing_file $report_dir/${stage}_timing.txt
set report [open $timing_file w]
puts $report [format "setup WNS %.3f ns TNS %.3f ns (worst of ss and ff)" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold  WNS %.3f ns TNS %.3f ns (worst of ss and ff)" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $report
report_checks -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $timing_file
report_checks -scenes ff -path_delay min -group_path_count 5 -digits 3 >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
check_setup -verbose -unconstrained_endpoints >> $timing_file
puts [exec head -2 $timing_file]

# Worst paths with their logic depth (cells between launch and capture)
set report [open $report_dir/${stage}_worst_paths.txt w]
puts $report [format "%-8s %-6s %-70s %s" slack depth startpoint endpoint]
foreach path_end [find_timing_paths -scenes ss -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![$pin is_top_level_port]} { incr depth }
    }
    puts $report [format "%-8.3f %-6d %-70s %s" [get_property $path_end slack] [expr {$depth - 1}] \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $report
