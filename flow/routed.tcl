# Global route outputs: timing by clock at each corner, the clock report
# and the worst paths, on the global routes' parasitics

source [file join [file dirname [info script]] clock_reports.tcl]

set report [open $::env(REPORTS_DIR)/routed_timing.rpt w]
puts $report "Timing at global route (ps), propagated clocks, parasitics of the global routes.\n"
write_slack_table $report
with_output_to_variable area { report_design_area }
puts $report "\n$area"
dict for {kind count} [count_instances] { puts $report [format "%-12s %8d" $kind $count] }
foreach {side corner} {max slow min fast} {
    with_output_to_variable paths {
        report_checks -path_delay $side -scenes $corner -group_path_count 1 -fields {fanout capacitance slew} -digits 1
    }
    puts $report $paths
}
close $report

set report [open $::env(REPORTS_DIR)/routed_clocks.rpt w]
write_clock_report $report
close $report
