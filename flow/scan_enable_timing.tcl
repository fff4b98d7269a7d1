# Setup or hold of scan_en at the test enables of the scan flops and clock gates, in capture mode
# One corner a session, so that the fast corner's hold sees only fast delays.
source flow/corner_session.tcl

set check [dict get {slow max typ max fast min} $corner]
set test_enables [get_pins -hierarchical */SCE]
if {![llength $test_enables]} {
    error "scan_en: no test enable pins"
}

# Worst path of each clock
set summary {}
foreach path [find_timing_paths -from [get_ports scan_en] -to $test_enables -path_delay $check -sort_by_slack] {
    lappend summary [format "scan_en: %s %s %s, slack %.3f ns, arrival %.3f ns at %s" $corner \
        [dict get {max setup min hold} $check] [get_name [get_property $path endpoint_clock]] \
        [get_property $path slack] [get_property $path arrival] [get_full_name [get_property $path endpoint]]]
}
if {![llength $summary]} {
    error "scan_en: no path to the test enables at $corner"
}

# Worst paths
with_output_to_variable paths {
    report_checks -from [get_ports scan_en] -to $test_enables -path_delay $check -format full -digits 3
    report_checks -from [get_ports scan_en] -to $test_enables -path_delay $check -format end -digits 3 \
        -group_path_count 5 -endpoint_path_count 1
}
set report [open $::env(REPORT_FILE) w]
puts $report "scan_en: $corner corner, [llength $test_enables] test enable pins"
puts $report [join $summary \n]
puts $report $paths
close $report
puts [join $summary \n]
