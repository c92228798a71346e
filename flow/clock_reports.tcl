# Report procedures of the placed, clock tree and routed stages

# Worst and total negative slack of each path group
proc slack_by_group {side corner} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format end -group_path_count 1000000 -digits 1]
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

proc write_slack_table {channel} {
    puts $channel [format "%-6s %-6s %-12s %10s %12s" side corner group WNS TNS]
    foreach {side corner} {max slow max fast min slow min fast} {
        foreach row [slack_by_group $side $corner] {
            lassign $row name worst total
            puts $channel [format "%-6s %-6s %-12s %10.1f %12.1f" \
                [expr {$side eq "max" ? "setup" : "hold"}] $corner $name $worst $total]
        }
    }
}

# Rising clock arrival at a pin, early and late, or an empty list. Given a
# clock, only that clock's arrival counts. The command goes in as a list
# because OpenROAD's with_output_to_variable runs it in its own scope, where
# the caller's variables are unknown and the error is swallowed.
proc clock_arrival {pin corner {clock ""}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    set name [expr {$clock eq "" ? {\S+} : $clock}]
    if {[regexp "\\(${name} \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

proc mid_arrival {pin corner} {
    set arrival [clock_arrival $pin $corner]
    if {![llength $arrival]} { return {} }
    expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}
}

# Nets of the clock path above a register's clock pin, leaf first, each with
# the count of inverters between it and the pin. The walk ends at the first
# cell that is neither buffer nor inverter, which is the clock controller's
# output, or at the port.
proc clock_path_nets {iterm} {
    set nets {}
    set inversions 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lappend nets [list $net $inversions]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } elseif {![regexp {^(BUF|HB)} $master]} {
            break
        }
        set net "NULL"
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
    }
    return $nets
}

# Registers behind each clock controller: rising-edge flops whose clock path
# passes a cell other than a buffer or inverter. The controllers' own flops,
# clocked at the port, are kept apart.
proc clock_sinks {clock} {
    set behind {}
    set ahead {}
    foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[string match ICG* [[$inst getMaster] getName]]} continue
        set top [lindex [clock_path_nets $iterm] end 0]
        if {[$top getFirstOutput] eq "NULL"} {
            lappend ahead $pin
        } else {
            lappend behind $pin
        }
    }
    return [list $behind $ahead]
}

# Smallest, mean and largest mid arrival over pins
proc arrival_spread {pins corner} {
    set values {}
    foreach pin $pins {
        set value [mid_arrival $pin $corner]
        if {$value ne ""} { lappend values $value }
    }
    if {![llength $values]} { return {0 0 0 0} }
    set values [lsort -real $values]
    list [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]
}

# Register clock pins that drive a register file's inputs. Register files
# that feed it, itself included through a read-modify-write, share its lead
# and are left out.
proc register_file_drivers {inst_name} {
    set inputs [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"]
    set drivers {}
    # Ports go first: OpenROAD crashes on is_clock of a clock port.
    foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        if {![get_property $pin is_clock]} continue
        lappend drivers $pin
    }
    return $drivers
}

# Lead of a register file's clock over the registers that drive it: the
# earliest driver's mid arrival less the file's own, and the same with the
# early driver and the late file, as hold sees them under the derates. The
# file's later clock pin counts.
proc register_file_lead {inst_name drivers corner} {
    set macro {}
    foreach pin {rclk wclk} {
        set arrival [clock_arrival [get_pins $inst_name/$pin] $corner]
        if {![llength $arrival]} { return {} }
        if {![llength $macro] || [tcl::mathop::+ {*}$arrival] > [tcl::mathop::+ {*}$macro]} { set macro $arrival }
    }
    set earliest_mid ""
    set earliest_early ""
    foreach pin $drivers {
        set arrival [clock_arrival $pin $corner]
        if {![llength $arrival]} continue
        lassign $arrival early late
        set mid [expr {($early + $late) / 2.0}]
        if {$earliest_mid eq "" || $mid < $earliest_mid} { set earliest_mid $mid }
        if {$earliest_early eq "" || $early < $earliest_early} { set earliest_early $early }
    }
    if {$earliest_mid eq ""} { return {} }
    lassign $macro macro_early macro_late
    list [expr {$earliest_mid - ($macro_early + $macro_late) / 2.0}] [expr {$earliest_early - $macro_late}]
}

proc register_files {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend names [$inst getName] }
    }
    return [lsort $names]
}

# Skew, insertion and register file leads of each functional clock
proc write_clock_report {channel} {
    puts $channel "Clock arrival at the registers (ps), mid of early and late, from the block pin."
    puts $channel "Skew and insertion are taken over the registers behind each clock controller.\n"
    puts $channel [format "%-9s %-6s %8s %9s %9s %9s %7s %16s" clock corner registers least mean most skew "controller flops"]
    foreach clock {clk_core clk_smp pclk} {
        lassign [clock_sinks $clock] behind ahead
        foreach corner {slow fast} {
            lassign [arrival_spread $behind $corner] count least mean most
            lassign [arrival_spread $ahead $corner] own own_least own_mean own_most
            puts $channel [format "%-9s %-6s %8d %9.1f %9.1f %9.1f %7.1f %6d %4.0f-%-4.0f" \
                $clock $corner $count $least $mean $most [expr {$most - $least}] $own $own_least $own_most]
        }
    }

    puts $channel "\nRegister file clock lead over the registers that drive its inputs (ps)."
    puts $channel "Mid: earliest driver less the file, both at mid arrival. Derated: early driver, late file.\n"
    puts $channel [format "%-40s %8s %9s %9s %9s %9s" "register file" drivers "mid slow" "der slow" "mid fast" "der fast"]
    foreach name [register_files] {
        set drivers [register_file_drivers $name]
        set row [format "%-40s %8d" $name [llength $drivers]]
        foreach corner {slow fast} {
            set lead [register_file_lead $name $drivers $corner]
            if {[llength $lead]} {
                append row [format " %9.1f %9.1f" {*}$lead]
            } else {
                append row [format " %9s %9s" - -]
            }
        }
        puts $channel $row
    }
}

# Instances by kind, fill and taps left out
proc count_instances {} {
    set counts {instances 0 flops 0 buffers 0 inverters 0 macros 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr counts macros
            continue
        }
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
        dict incr counts instances
        set name [$master getName]
        if {[regexp {^(DFF|SDF)} $name]} { dict incr counts flops }
        if {[regexp {^BUF} $name]} { dict incr counts buffers }
        if {[regexp {^(INV|CKINV)} $name]} { dict incr counts inverters }
    }
    return $counts
}
