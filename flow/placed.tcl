# Placed outputs: a DEF for the early sign-off run, and setup and hold by
# clock at each corner with the flow's estimated wires

# Every placed cell must sit on the supply rails, or the flow stops here.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_def $::env(RESULTS_DIR)/3_place.def

# Worst and total negative slack of each path group
proc slack_by_group {side corner} {
    with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -format end -group_path_count 1000000 -digits 1
    }
    set worst {}
    set total {}
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {group (.+?)\s*$} $line -> name]} {
            set group $name
            continue
        }
        if {$group ne "" && [regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
            if {![dict exists $total $group]} { dict set total $group 0.0 }
            if {$slack < 0} { dict set total $group [expr {[dict get $total $group] + $slack}] }
        }
    }
    set rows {}
    dict for {name slack} $worst { lappend rows [list $name $slack [dict get $total $name]] }
    return $rows
}

set report [open $::env(REPORTS_DIR)/placed_timing.rpt w]
puts $report "Placed timing (ps), ideal clocks, estimated wires, 5% OCV and the constraints' uncertainty."
puts $report "The group 'path delay' holds the crossings and resets that set_max_delay bounds.\n"
puts $report [format "%-6s %-6s %-12s %10s %12s" side corner group WNS TNS]
foreach {side corner} {max slow max fast min slow min fast} {
    foreach row [slack_by_group $side $corner] {
        lassign $row name worst total
        puts $report [format "%-6s %-6s %-12s %10.1f %12.1f" [expr {$side eq "max" ? "setup" : "hold"}] $corner $name $worst $total]
    }
}
with_output_to_variable area { report_design_area }
puts $report "\n$area"

# Worst setup paths of each clock at the slow corner
with_output_to_variable paths {
    report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} -digits 1
}
puts $report $paths
close $report
