# Skew, insertion delay, register file clock lead and scan trees of the final layout

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set layout_def [setting LAYOUT_DEF build/final/meadowlark_sync.def]
set layout_spef [setting LAYOUT_SPEF build/final/meadowlark_sync.spef]
set parasitics [setting LAYOUT_PARASITICS spef]
set clock_reports [setting CLOCK_REPORTS flow/clock_reports.tcl]
set modes [setting CLOCK_MODES {func capture}]
set work [setting CLOCK_WORK build/final/clocks]
set skew_limit [setting SKEW_LIMIT 80]
set insertion_limit [setting INSERTION_LIMIT 350]
set capture_cycles [setting CAPTURE_CYCLES 3]
set shift_settle [setting SHIFT_SETTLE 10000]
set corners {slow fast}
set clocks {clk_smp clk_core pclk}

# Libraries of each corner, as the flow lists them
proc library_files {corner} {
    set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set process [dict get {slow SS fast FF} $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach {kind date extension} {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SEQ 220123 .lib SIMPLE 211120 .lib.gz} {
            lappend files $folder/asap7sc7p5t_${kind}_${vt}_${process}_nldm_$date$extension
        }
    }
    foreach macro {32x46 64x64 128x64} {
        lappend files $folder/fakeregfile_$macro.lib
    }
    return $files
}

proc spef_of {corner} {
    return [setting LAYOUT_SPEF_[string toupper $corner] $::layout_spef]
}

# Hold cells: the repair's hold buffers by name, and any cell of the kit's
# hold buffer family
proc is_hold_cell {cell} {
    expr {[regexp {^hold[0-9]+$} [get_full_name $cell]] || [string match HB* [get_property $cell ref_name]]}
}

# Hold cells between a register file's data inputs and the registers that
# drive them
proc register_file_hold_cells {inst_name} {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ni {rclk wclk}} { lappend inputs $pin }
    }
    set count 0
    foreach cell [get_fanin -to $inputs -flat -only_cells] {
        if {[is_hold_cell $cell]} { incr count }
    }
    return $count
}

# Pins that a port's buffer tree reaches, past buffers and inverters
proc tree_sinks {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set sinks {}
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            } else {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Largest late arrival over rise and fall that a clock's edge launched, or
# empty where none. The arrival property is not used, because it also counts
# the unclocked arrivals of every other input.
proc late_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
    set values {}
    foreach line [split $text "\n"] {
        if {![string match "($clock ^)*" [string trim $line]]} continue
        foreach {match late} [regexp -all -inline {[rf] -?[0-9.]+:(-?[0-9.]+)} $line] { lappend values $late }
    }
    if {![llength $values]} { return {} }
    tcl::mathfunc::max {*}$values
}

# Worst setup slack from a port to the registers of one clock, with the
# port's change launched at a given time after that clock's edge
proc port_slack {port clock launch cycles} {
    set_input_delay $launch -clock $clock [get_ports $port]
    set_multicycle_path -setup $cycles -from [get_ports $port]
    with_output_to_variable text [list report_checks -from [get_ports $port] -to [get_clocks $clock] -path_delay max -format end -digits 1]
    unset_input_delay -clock $clock [get_ports $port]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin required arrival slack]} {
            return [list $slack $pin]
        }
    }
    return {}
}

# Session of one mode and corner
# Each session loads one corner, as the sign-off timing does, so that no
# latency of one corner is mixed into the other. It leaves its figures in a
# file for the main run.
if {[info exists ::env(CLOCK_SESSION)]} {
    lassign $::env(CLOCK_SESSION) mode corner figures_file

    define_corners $corner
    foreach file [library_files $corner] {
        read_liberty -corner $corner $file
    }
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $platform/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {32x46 64x64 128x64} {
        read_lef $platform/fakeregfile_$macro.lef
    }
    read_def $layout_def

    # Wires estimated from placement serve only while no extracted SPEF exists.
    if {$parasitics eq "placement"} {
        if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7 }
        source flow/layer_rc.tcl
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    } else {
        read_spef -corner $corner [spef_of $corner]
    }

    set clock_tree_built 1
    read_sdc constraints/$mode.sdc
    source $clock_reports

    set figures {}
    set problems {}

    # Unclocked registers
    # A register that no clock reaches drops out of every clock's set, so it
    # is counted here, or a cut clock net would go unseen.
    set clocked {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock [get_clocks -quiet $clocks]] {
        dict set clocked [get_full_name $pin] 1
    }
    set unclocked 0
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[dict exists $clocked [get_full_name $pin]]} continue
        if {[incr unclocked] <= 5} { lappend problems "no clock reaches [get_full_name $pin] in $mode at $corner" }
    }
    if {$unclocked > 5} { lappend problems "no clock reaches [expr {$unclocked - 5}] more registers in $mode at $corner" }

    # Registers behind each clock controller
    foreach clock $clocks {
        if {[llength [get_clocks -quiet $clock]] == 0} {
            lappend problems "no clock $clock in $mode"
            continue
        }
        lassign [clock_sinks $clock] behind ahead
        set mids {}
        set lates {}
        set missing 0
        foreach pin $behind {
            set arrival [clock_arrival $pin $corner $clock]
            if {![llength $arrival]} {
                if {[incr missing] <= 5} { lappend problems "[get_full_name $pin] has no $clock arrival in $mode at $corner" }
                continue
            }
            lassign $arrival early late
            lappend mids [expr {($early + $late) / 2.0}]
            lappend lates $late
        }
        if {$missing > 5} { lappend problems "[expr {$missing - 5}] more registers of $clock have no arrival in $mode at $corner" }
        if {![llength $mids]} {
            lappend problems "no register behind the $clock controller has an arrival in $mode at $corner"
            continue
        }
        set own {}
        foreach pin $ahead {
            set arrival [clock_arrival $pin $corner $clock]
            if {[llength $arrival]} { lappend own [expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}] }
        }
        set mids [lsort -real $mids]
        dict set figures clock $clock [dict create \
            registers [llength $mids] \
            least [lindex $mids 0] \
            mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] \
            most [lindex $mids end] \
            late_mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] \
            late_most [tcl::mathfunc::max {*}$lates] \
            controller [llength $ahead] \
            controller_most [expr {[llength $own] ? [tcl::mathfunc::max {*}$own] : ""}]]
    }

    # Register file leads
    set files [register_files]
    if {![llength $files]} { lappend problems "no register files in $layout_def" }
    foreach name $files {
        set drivers [register_file_drivers $name]
        if {![llength $drivers]} {
            lappend problems "register file $name has no driving registers"
            continue
        }
        foreach pin [concat [get_pins $name/rclk] [get_pins $name/wclk] $drivers] {
            if {![llength [clock_arrival $pin $corner]]} { lappend problems "[get_full_name $pin] has no clock arrival in $mode at $corner" }
        }
        set lead [register_file_lead $name $drivers $corner]
        if {![llength $lead]} {
            lappend problems "register file $name has no lead in $mode at $corner"
            continue
        }
        if {[catch {register_file_hold_cells $name} hold]} {
            lappend problems "hold cells into register file $name cannot be counted: $hold"
            continue
        }
        dict set figures file $name [dict create drivers [llength $drivers] mid [lindex $lead 0] derated [lindex $lead 1] hold $hold]
    }

    # Scan enable and scan mode trees
    # Case analysis holds both pins in every mode, so the timer never sees
    # their trees. It is set aside here, after the figures above, and each pin
    # is timed alone, in the capture mode at the slow corner.
    if {$mode eq "capture" && $corner eq "slow"} {
        set domains {}
        foreach clock $clocks {
            foreach cell [all_registers -cells -edge_triggered -clock [get_clocks $clock]] {
                dict set domains [get_full_name $cell] $clock
            }
        }
        set periods {}
        foreach clock {clk_smp clk_core pclk scan_clk} {
            dict set periods $clock [get_property [get_clocks $clock] period]
        }

        # Latest clock at each synchronizer's first stage
        set launches {}
        foreach port {scan_en scan_mode} {
            foreach clock {clk_smp clk_core} controller {u_smp_clock u_core_clock} {
                set pin [get_pins -quiet $controller.u_${port}_sync.stage1*/CLK]
                set arrival [expr {[llength $pin] == 1 ? [clock_arrival $pin $corner $clock] : {}}]
                if {![llength $arrival]} {
                    lappend problems "no $clock arrival at the $port synchronizer of $controller"
                    continue
                }
                dict set launches $port $clock [lindex $arrival 1]
            }
        }

        unset_case_analysis [get_ports {scan_mode scan_en}]

        # Outputs are left out, because no controller pulses them.
        set_false_path -from [get_ports {scan_mode scan_en}] -to [all_outputs]
        set scan {}
        foreach port {scan_en scan_mode} {
            set_input_delay 0 -clock scan_clk [get_ports $port]
            set largest {}
            set counts {}
            set reached 0
            foreach pin [tree_sinks $port] {
                incr reached
                set arrival [late_arrival $pin $corner scan_clk]
                if {$arrival eq ""} {
                    lappend problems "$port has no arrival at [get_full_name $pin]"
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set inst [get_full_name $cell]
                if {[regexp {^(u_smp_clock|u_core_clock|u_pclk_mux)\.} $inst]} continue
                if {[get_property $pin lib_pin_name] eq "SE" && [string match SDF* [get_property $cell ref_name]]} {
                    set kind "SE [expr {[dict exists $domains $inst] ? [dict get $domains $inst] : {unclocked}}]"
                } else {
                    set kind logic
                }
                dict incr counts $kind
                if {![dict exists $largest $kind] || $arrival > [lindex [dict get $largest $kind] 0]} {
                    dict set largest $kind [list $arrival [get_full_name $pin]]
                }
            }
            if {!$reached} { lappend problems "the tree of $port reaches no pin" }

            # Controller inputs: the synchronizer and the multiplexer select
            foreach controller {u_smp_clock u_core_clock u_pclk_mux} {
                set pins [get_pins -quiet [list $controller.u_mux.u_cell/A2 $controller.u_mux.u_cell/B2 \
                    $controller.u_cell/A2 $controller.u_cell/B2 $controller.u_${port}_sync.stage1*/D]]
                set expected [expr {$controller eq "u_pclk_mux" ? 2 : 3}]
                if {[llength $pins] != $expected} {
                    lappend problems "$controller has [llength $pins] of its $expected $port input pins"
                    continue
                }
                foreach pin $pins {
                    set arrival [late_arrival $pin $corner scan_clk]
                    if {$arrival eq ""} {
                        lappend problems "$port has no arrival at [get_full_name $pin]"
                        continue
                    }
                    set kind "controller $controller"
                    dict incr counts $kind
                    if {![dict exists $largest $kind] || $arrival > [lindex [dict get $largest $kind] 0]} {
                        dict set largest $kind [list $arrival [get_full_name $pin]]
                    }
                }
            }
            unset_input_delay -clock scan_clk [get_ports $port]

            # Timed checks
            # A change caught just after the synchronizer's clock gives the
            # first pulse the capture cycles later, and the tester's first
            # shift or pclk edge comes the settling time after the change.
            set slacks {}
            set checks {}
            foreach clock {clk_core clk_smp} {
                if {[dict exists $launches $port $clock]} {
                    lappend checks $clock [dict get $launches $port $clock] $capture_cycles
                }
            }
            foreach clock {scan_clk pclk} {
                lappend checks $clock [expr {[dict get $periods $clock] - $shift_settle}] 1
            }
            foreach {clock launch cycles} $checks {
                set slack [port_slack $port $clock $launch $cycles]
                if {![llength $slack]} {
                    lappend problems "no timed path from $port to the $clock registers"
                    continue
                }
                dict set slacks $clock [list {*}$slack $launch $cycles]
            }
            dict set scan $port [dict create reached $reached largest $largest counts $counts slacks $slacks]
        }
        dict set figures scan [dict create ports $scan periods $periods]
    }

    set handle [open $figures_file w]
    puts $handle [list set figures $figures]
    puts $handle [list set session_problems $problems]
    close $handle
    exit 0
}

# Inputs
set problems {}
foreach file [list $layout_def $clock_reports constraints/func.sdc constraints/capture.sdc] {
    if {![file readable $file]} { lappend problems "cannot read $file" }
}
if {$parasitics eq "placement"} {
    set parasitics_text "estimated from placement (for development only, not a sign-off figure)"
} elseif {$parasitics eq "spef"} {
    set parasitics_text "SPEF [lsort -unique [lmap corner $corners {spef_of $corner}]]"
    foreach file [lsort -unique [lmap corner $corners {spef_of $corner}]] {
        if {![file readable $file]} { lappend problems "cannot read $file" }
    }
} else {
    lappend problems "LAYOUT_PARASITICS is $parasitics, not spef or placement"
}
foreach corner $corners {
    foreach file [library_files $corner] {
        if {![file readable $file]} { lappend problems "cannot read $file" }
    }
}
if {[llength $problems]} {
    foreach problem $problems { puts "     $problem" }
    puts "FAIL clocks: the check cannot run"
    exit 1
}

# Sessions, side by side
file mkdir $work
set script [file normalize [info script]]
set sessions {}
foreach mode $modes {
    foreach corner $corners {
        set figures_file [file normalize $work/$mode.$corner.tcl]
        set log [file normalize $work/$mode.$corner.log]
        file delete $figures_file
        set ::env(CLOCK_SESSION) [list $mode $corner $figures_file]
        set channel [open |[list openroad -exit -no_splash -threads 1 $script >& $log] w]
        lappend sessions [list $mode $corner $figures_file $log $channel]
    }
}
unset ::env(CLOCK_SESSION)

set results {}
foreach session $sessions {
    lassign $session mode corner figures_file log channel
    if {[catch {close $channel}] || ![file readable $figures_file]} {
        lappend problems "the $mode session at $corner failed, see $log"
        continue
    }
    source $figures_file
    dict set results $mode $corner $figures
    lappend problems {*}$session_problems
}

# Arrival table
puts "Clock arrival at the registers behind each clock controller (ps), from the block pin."
puts "Parasitics: $parasitics_text."
puts "Mid is the mean of the early and late arrival, late the late-derated arrival. The controller's"
puts "own flops are counted apart, with their latest mid arrival. pclk passes a clock multiplexer only.\n"
puts [format "%-8s %-6s %-9s %9s %8s %8s %8s %8s %9s %9s  %s" mode corner clock registers least mean most skew "late mean" "late most" "controller flops"]
foreach mode $modes {
    foreach corner $corners {
        if {![dict exists $results $mode $corner clock]} continue
        dict for {clock row} [dict get $results $mode $corner clock] {
            dict with row {
                set own [expr {$controller_most eq "" ? "" : [format ", %.1f" $controller_most]}]
                puts [format "%-8s %-6s %-9s %9d %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f  %d%s" $mode $corner $clock \
                    $registers $least $mean $most [expr {$most - $least}] $late_mean $late_most $controller $own]
            }
        }
    }
}

# Lead table
puts "\nRegister file clock lead over the registers that drive its inputs (ps), reported and not held."
puts "Mid: earliest driver less the file's later clock pin, both at mid arrival. Derated: early driver, late file."
puts "Hold cells: the repair's hold buffers and the kit's hold cells between the file's data inputs and their registers.\n"
puts [format "%-8s %-40s %7s %9s %9s %9s %9s %10s" mode "register file" drivers "mid slow" "der slow" "mid fast" "der fast" "hold cells"]
foreach mode $modes {
    set names {}
    foreach corner $corners {
        if {[dict exists $results $mode $corner file]} { lappend names {*}[dict keys [dict get $results $mode $corner file]] }
    }
    foreach name [lsort -unique $names] {
        set count "-"
        set hold "-"
        set cells ""
        foreach corner $corners {
            if {[dict exists $results $mode $corner file $name]} {
                set lead [dict get $results $mode $corner file $name]
                set count [dict get $lead drivers]
                set hold [dict get $lead hold]
                append cells [format " %9.1f %9.1f" [dict get $lead mid] [dict get $lead derated]]
            } else {
                append cells [format " %9s %9s" - -]
            }
        }
        puts [format "%-8s %-40s %7s%s %10s" $mode $name $count $cells $hold]
    }
}

# Scan trees
# A fall of scan_en or scan_mode caught just after a synchronizer's clock
# gives the controller's first pulse the capture cycles later. The tester
# gives the settling time after a change of scan_en before the next edge of
# scan_clk or pclk, which is the longer wait for scan_mode.
set scan {}
if {[dict exists $results capture slow scan]} {
    set scan [dict get $results capture slow scan]
} else {
    lappend problems "no figures of the scan trees, which the capture session at slow measures"
}
set allowed {}
if {[llength $scan]} {
    set periods [dict get $scan periods]
    set capture_smp [expr {$capture_cycles * [dict get $periods clk_smp]}]
    set capture_core [expr {$capture_cycles * [dict get $periods clk_core]}]
    set allowed [dict create \
        "SE clk_core" [expr {min($capture_core, $shift_settle)}] \
        "SE clk_smp" [expr {min($capture_smp, $shift_settle)}] \
        "SE pclk" $shift_settle \
        "controller u_core_clock" [expr {min($capture_core, $shift_settle)}] \
        "controller u_smp_clock" [expr {min($capture_smp, $shift_settle)}] \
        "controller u_pclk_mux" $shift_settle]

    puts "\nScan enable and scan mode trees at slow, with their case analysis set aside (ps)."
    puts "Delay: largest late arrival from the pin. Allowed: the earlier of the controller's first capture pulse,"
    puts [format "%d cycles after the fall (%.1f for clk_core, %.1f for clk_smp), and the tester's %.1f before a shift or pclk edge." \
        $capture_cycles $capture_core $capture_smp $shift_settle]
    puts "Other logic has no limit of its own: it feeds the controllers' pins, or registers that the timed checks cover.\n"
    puts [format "%-10s %8s  %-26s %7s %9s %9s  %s" pin reached to pins delay allowed "at"]
    foreach port {scan_en scan_mode} {
        if {![dict exists $scan ports $port]} continue
        set figures [dict get $scan ports $port]
        set reached [dict get $figures reached]
        dict for {kind largest} [dict get $figures largest] {
            set limit [expr {[dict exists $allowed $kind] ? [format %.1f [dict get $allowed $kind]] : "-"}]
            puts [format "%-10s %8s  %-26s %7d %9.1f %9s  %s" $port $reached $kind \
                [dict get $figures counts $kind] [lindex $largest 0] $limit [lindex $largest 1]]
            set reached ""
        }
    }

    puts "\nTimed checks of the same trees: setup at the registers of each clock, with the change launched after the"
    puts "clock's edge (the latest clock at the synchronizer, or the period less the tester's time) and its cycles.\n"
    puts [format "%-10s %-9s %8s %6s %9s  %s" pin registers launch cycles slack endpoint]
    foreach port {scan_en scan_mode} {
        if {![dict exists $scan ports $port]} continue
        dict for {clock row} [dict get $scan ports $port slacks] {
            lassign $row slack pin launch cycles
            puts [format "%-10s %-9s %8.1f %6d %9.1f  %s" $port $clock $launch $cycles $slack $pin]
        }
    }
}

# Judgement
# Skew is held at both corners and insertion at the slow one, both at mid
# arrival. pclk has no insertion limit. The register file lead is reported
# only, because the sign-off hold check covers every file input.
set checks 0
set misses {}
foreach mode $modes {
    foreach corner $corners {
        if {![dict exists $results $mode $corner]} continue
        foreach clock $clocks {
            incr checks
            if {![dict exists $results $mode $corner clock $clock]} {
                lappend misses "$clock has no figures in $mode at $corner"
                continue
            }
            set row [dict get $results $mode $corner clock $clock]
            set skew [expr {[dict get $row most] - [dict get $row least]}]
            if {$skew > $skew_limit} { lappend misses [format "skew of %s in %s at %s is %.1f ps, over %s" $clock $mode $corner $skew $skew_limit] }
            if {$corner eq "slow" && $clock ne "pclk"} {
                incr checks
                set most [dict get $row most]
                if {$most > $insertion_limit} { lappend misses [format "insertion of %s in %s at %s is %.1f ps, over %s" $clock $mode $corner $most $insertion_limit] }
            }
        }
        if {![dict exists $results $mode $corner file]} { lappend problems "no register file leads in $mode at $corner" }
    }
}

# Scan trees: each expected figure is read and under its allowed time
set expected {scan_en {{SE clk_core} {SE clk_smp} {SE pclk} {controller u_core_clock} {controller u_smp_clock} {controller u_pclk_mux}}
    scan_mode {{controller u_core_clock} {controller u_smp_clock} {controller u_pclk_mux}}}
if {[llength $scan]} {
    dict for {port kinds} $expected {
        foreach kind $kinds {
            if {![dict exists $scan ports $port largest $kind]} { lappend problems "no delay from $port to $kind" }
        }
        foreach clock {clk_core clk_smp scan_clk pclk} {
            if {![dict exists $scan ports $port slacks $clock]} { lappend problems "no timed check from $port to the $clock registers" }
        }
        if {![dict exists $scan ports $port]} continue
        dict for {kind largest} [dict get $scan ports $port largest] {
            if {[string match "SE unclocked" $kind]} {
                incr checks
                lappend misses "[dict get $scan ports $port counts $kind] scan flops that $port reaches have no clock in capture"
                continue
            }
            if {![dict exists $allowed $kind]} continue
            incr checks
            set delay [lindex $largest 0]
            set limit [dict get $allowed $kind]
            if {$delay >= $limit} { lappend misses [format "%s reaches %s after %.1f ps, not within %.1f" $port [lindex $largest 1] $delay $limit] }
        }
        dict for {clock row} [dict get $scan ports $port slacks] {
            incr checks
            lassign $row slack pin
            if {$slack < 0} { lappend misses [format "%s to the %s registers misses by %.1f ps at %s" $port $clock [expr {-$slack}] $pin] }
        }
    }
}

puts ""
foreach problem [lrange $problems 0 19] { puts "     cannot read a figure: $problem" }
if {[llength $problems] > 20} { puts "     ... and [expr {[llength $problems] - 20}] more figures unread" }
foreach miss $misses { puts "     $miss" }
set summary "skew $skew_limit ps, insertion $insertion_limit ps at slow, scan trees within $capture_cycles cycles and $shift_settle ps"
if {[llength $problems] || [llength $misses] || $checks == 0} {
    puts "FAIL clocks ($summary): [llength $misses] of $checks checks missed, [llength $problems] figures unread"
    exit 1
}
puts "PASS clocks ($summary): $checks checks"
