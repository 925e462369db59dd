# Setup and hold at both corners, one line each, and the worst paths

proc write_timing_report {file label} {
    set out [open $file w]
    puts $out "# $label"
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line [format "%-4s setup WNS %7.1f ps TNS %9.1f ps  hold WNS %7.1f ps TNS %9.1f ps" $corner \
            [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
            [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
        puts $out "timing: $line"
        puts "timing: $line"
    }
    close $out
    report_checks -path_delay max -scenes slow -group_path_count 3 -format end >> $file
    report_checks -path_delay min -scenes fast -group_path_count 3 -format end >> $file
    report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1 >> $file
    report_check_types -violators -max_slew -max_capacitance -max_fanout >> $file
}
