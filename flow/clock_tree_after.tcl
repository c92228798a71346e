# Register files onto the register tree, constraints of the built tree, and repair

source [file join [file dirname [info script]] clock_reports.tcl]

set block [ord::get_db_block]
set lead_target $::env(REGISTER_FILE_CLOCK_LEAD)
set buffer_cell $::env(REGISTER_FILE_CLOCK_BUFFER)
estimate_parasitics -placement

# Hang each register file on the tree
# The tap is found on the clock path of the driving register nearest the
# file, and the file's own buffer stands beside its clock pins, which load
# 50 fF. Each try moves the buffer's input one level up the tree until the
# lead over the earliest driving register, at mid arrival in the fast
# corner, reaches the target. The tree's root net and the clock
# controller's output are never taps: the long wires to far files slowed
# the root's edge, and with it every register of the domain.
set index 0
dict for {name clock_net} $::register_file_clocks {
    set inst [$block findInst $name]

    # Nearest driver in the file's own clock tree
    # The lead counts against the earliest driver, but the taps follow the
    # clock path of the nearest one. Taps on the earliest driver's path ran
    # to the far half of the die for files whose drivers spread across it.
    lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_path {}
    set drivers {}
    foreach pin [register_file_drivers $name] {
        set iterm [$block findITerm [get_full_name $pin]]
        set path [clock_path_nets $iterm]
        set names [lmap entry $path {[lindex $entry 0] getName}]
        if {[lsearch -exact $names $clock_net] < 0} continue
        lappend drivers $pin
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set nearest_path [lrange $path 0 [lsearch -exact $names $clock_net]]
        }
    }
    if {$nearest eq ""} {
        error "register file $name has no driving register on $clock_net"
    }

    # Taps above the leaf with the clock's own polarity, lowest first
    set taps {}
    foreach entry [lrange $nearest_path 1 end-2] {
        lassign $entry net inversions
        if {$inversions % 2 == 0} { lappend taps $net }
    }
    if {![llength $taps]} {
        error "register file $name finds no tap below the clock controller"
    }

    # Buffer beside the clock pins, outside the file
    set unit [expr {double([$block getDbUnitsPerMicron])}]
    set box [$inst getBBox]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] / $unit - 2.0}]
    } else {
        set x [expr {[$box xMax] / $unit + 2.0}]
    }
    set y [expr {$pin_y / $unit}]

    set level 0
    set tap [[lindex $taps 0] getName]
    foreach pin {rclk wclk} { connect_pin $tap $name/$pin }
    set buffer [get_full_name [insert_buffer -buffer_cell $buffer_cell \
        -load_pins [get_pins [list $name/rclk $name/wclk]] \
        -buffer_name register_file_clock_$index -net_name register_file_clock_$index \
        -location [list $x $y]]]
    incr index

    while 1 {
        estimate_parasitics -placement
        set lead [lindex [register_file_lead $name $drivers fast] 0]
        if {$lead >= $lead_target || $level == [llength $taps] - 1} break
        disconnect_pin $tap $buffer/A
        set tap [[lindex $taps [incr level]] getName]
        connect_pin $tap $buffer/A
    }
    if {$lead < $lead_target} {
        puts "Warning: register file $name leads its registers by [format %.1f $lead] ps at the fast corner, from the highest tap"
    }
    puts [format "Register file %s hung on %s, level %d of %d, lead %.1f ps at the fast corner" \
        $name $tap [expr {$level + 1}] [llength $taps] $lead]

    # Repairs leave the file's buffer as it is
    set_dont_touch [get_cells $buffer]
    set_dont_touch [get_nets -of_objects [get_pins $buffer/Y]]
}
global_connect

# Constraints of the built tree
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)

# Repair at both corners
# scan_en and scan_mode are constant by case analysis in every mode, so the
# timer gives their buffer trees no slew and the flow's repairs pass them by,
# while sign-off holds them to the slew limit (377 ps on the scan_en tree).
estimate_parasitics -placement
set instances_before [dict get [count_instances] instances]
repair_design -case_ports
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set counts [count_instances]

# Reports
set report [open $::env(REPORTS_DIR)/cts_clocks.rpt w]
write_clock_report $report
close $report

set report [open $::env(REPORTS_DIR)/cts_timing.rpt w]
puts $report "Timing after the clock tree and repair (ps), propagated clocks, estimated wires.\n"
write_slack_table $report
puts $report "\nInstances before repair [format %d $instances_before], after [dict get $counts instances]"
dict for {kind count} $counts { puts $report [format "%-12s %8d" $kind $count] }
close $report
