# Worst setup and hold of one mode at one corner
source flow/corner_session.tcl

set mode $::env(MODE)
set period [get_property [get_clocks clk_core] period]
set line [format "%-8s %-5s %7.3f" $mode $corner $period]
foreach check {max min} {
    set worst [lindex [find_timing_paths -path_delay $check -sort_by_slack] 0]
    if {$worst eq ""} {
        error "mode timing: no $check path in $mode at $corner"
    }
    append line [format " %8.3f %s" [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

set report [open $::env(REPORT_FILE) w]
puts $report $line
close $report
puts "mode timing: $line"
report_checks -path_delay max -format end -group_path_count 3 -digits 3
report_checks -path_delay min -format end -group_path_count 3 -digits 3
