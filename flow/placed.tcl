# Placed outputs: a DEF for the early sign-off run, and setup and hold by
# clock at each corner with the flow's estimated wires

# Every placed cell must sit on the supply rails, or the flow stops here.
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v

source [file join [file dirname [info script]] clock_reports.tcl]

set report [open $::env(REPORTS_DIR)/placed_timing.rpt w]
puts $report "Placed timing (ps), ideal clocks, estimated wires, 5% OCV and the constraints' uncertainty."
puts $report "The group 'path delay' holds the crossings and resets that set_max_delay bounds.\n"
write_slack_table $report
with_output_to_variable area { report_design_area }
puts $report "\n$area"

# Worst setup paths of each clock at the slow corner
with_output_to_variable paths {
    report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout capacitance slew} -digits 1
}
puts $report $paths
close $report

# Cells after repair
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set counts {instances 0 flops 0 latches 0 slvt 0 taps 0 macros 0}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
        continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        dict incr counts taps
        continue
    }
    dict incr counts instances
    if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
    if {[regexp {^(DHL|DLL)} $name]} { dict incr counts latches }
    if {[string match *_SL $name]} { dict incr counts slvt }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $unit / $unit}]
}
set report [open $::env(REPORTS_DIR)/placed_cells.rpt w]
puts $report [format "%-24s %10d" instances [dict get $counts instances]]
puts $report [format "%-24s %10d" flops [dict get $counts flops]]
puts $report [format "%-24s %10d" latches [dict get $counts latches]]
puts $report [format "%-24s %10d" "register files" [dict get $counts macros]]
puts $report [format "%-24s %10d" "taps" [dict get $counts taps]]
puts $report [format "%-24s %10d  (%.1f%%)" "SLVT instances" [dict get $counts slvt] \
    [expr {100.0 * [dict get $counts slvt] / [dict get $counts instances]}]]
puts $report [format "%-24s %10.1f um2" "cell area" $cell_area]
close $report

# Failing setup endpoints by unit at the slow corner
# A unit is the instance path up to the first name that is not an instance
# of the RTL (u_...), with the lane number left out.
proc unit_of {pin} {
    set unit {}
    foreach part [split [regsub {/[^/]*$} [get_full_name $pin] ""] .] {
        if {![string match u_* $part]} break
        lappend unit [regsub {^u_lane[0-9]+$} $part u_lane*]
    }
    return [expr {[llength $unit] ? [join $unit .] : "(top)"}]
}

set failing [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack]
set units {}
foreach path_end $failing {
    set slack [get_property $path_end slack]
    set unit [unit_of [get_property $path_end endpoint]]
    if {![dict exists $units $unit]} { dict set units $unit [list 0 $slack 0.0 $path_end] }
    lassign [dict get $units $unit] count worst total worst_path
    dict set units $unit [list [incr count] $worst [expr {$total + $slack}] $worst_path]
}

set report [open $::env(REPORTS_DIR)/placed_paths.rpt w]
puts $report "Failing setup endpoints at the slow corner by the unit that captures them (ps)\n"
puts $report [format "%-28s %9s %10s %12s" unit endpoints WNS TNS]
foreach row [lsort -real -index 2 [lmap {unit row} $units {list $unit {*}[lrange $row 0 2]}]] {
    lassign $row unit count worst total
    puts $report [format "%-28s %9d %10.1f %12.1f" $unit $count $worst $total]
}

puts $report "\nThe 20 worst endpoints\n"
puts $report [format "%8s  %-22s %-22s %s" slack "from unit" "to unit" "startpoint -> endpoint"]
foreach path_end [lrange $failing 0 19] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    puts $report [format "%8.1f  %-22s %-22s %s -> %s" [get_property $path_end slack] \
        [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
}

puts $report "\nThe worst path into each unit"
foreach unit [dict keys $units] {
    set path_end [lindex [dict get $units $unit] 3]
    with_output_to_variable path {
        report_checks -path_delay max -scenes slow -through [get_property $path_end startpoint] \
            -to [get_property $path_end endpoint] -fields {fanout capacitance slew} -digits 1
    }
    puts $report "\n$unit\n$path"
}
close $report
