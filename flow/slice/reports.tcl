# worst setup and hold at each corner, limits and skew of a stage
proc report_stage {stage} {
    upvar #0 reports reports corners corners
    set file $reports/${stage}_timing.txt
    set channel [open $file w]
    foreach corner $corners {
        foreach {side name} {max setup min hold} {
            set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] 0]
            set slack [expr {$path eq "" ? "none" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
            puts $channel [format "%-3s %-6s worst slack %8s ps" $corner $name $slack]
        }
    }
    puts $channel [format "setup tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel [format "hold tns %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
    close $channel
    report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $file
    report_clock_skew -digits 1 >> $file
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.txt
    puts [read [set channel [open $file]]][close $channel]
}
