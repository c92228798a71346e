# Skew, insertion delay and register file clock lead of the final layout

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
set lead_limit [setting LEAD_LIMIT 35]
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
        dict set figures file $name [dict create drivers [llength $drivers] mid [lindex $lead 0] derated [lindex $lead 1]]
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
puts "\nRegister file clock lead over the registers that drive its inputs (ps)."
puts "Mid: earliest driver less the file's later clock pin, both at mid arrival. Derated: early driver, late file.\n"
puts [format "%-8s %-40s %7s %9s %9s %9s %9s" mode "register file" drivers "mid slow" "der slow" "mid fast" "der fast"]
foreach mode $modes {
    set names {}
    foreach corner $corners {
        if {[dict exists $results $mode $corner file]} { lappend names {*}[dict keys [dict get $results $mode $corner file]] }
    }
    foreach name [lsort -unique $names] {
        set count "-"
        set cells ""
        foreach corner $corners {
            if {[dict exists $results $mode $corner file $name]} {
                set lead [dict get $results $mode $corner file $name]
                set count [dict get $lead drivers]
                append cells [format " %9.1f %9.1f" [dict get $lead mid] [dict get $lead derated]]
            } else {
                append cells [format " %9s %9s" - -]
            }
        }
        puts [format "%-8s %-40s %7s%s" $mode $name $count $cells]
    }
}

# Judgement
# Skew is held at both corners, insertion at the slow one and the lead at
# the fast one, all at mid arrival. pclk has no insertion limit.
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
        if {$corner ne "fast"} continue
        if {![dict exists $results $mode $corner file]} {
            incr checks
            lappend misses "no register file leads in $mode at $corner"
            continue
        }
        dict for {name lead} [dict get $results $mode $corner file] {
            incr checks
            set mid [dict get $lead mid]
            if {$mid < $lead_limit} { lappend misses [format "lead of %s in %s at %s is %.1f ps, under %s" $name $mode $corner $mid $lead_limit] }
        }
    }
}

puts ""
foreach problem [lrange $problems 0 19] { puts "     cannot read a figure: $problem" }
if {[llength $problems] > 20} { puts "     ... and [expr {[llength $problems] - 20}] more figures unread" }
foreach miss $misses { puts "     $miss" }
set summary "skew $skew_limit ps, insertion $insertion_limit ps at slow, register file lead $lead_limit ps at fast"
if {[llength $problems] || [llength $misses] || $checks == 0} {
    puts "FAIL clocks ($summary): [llength $misses] of $checks checks missed, [llength $problems] figures unread"
    exit 1
}
puts "PASS clocks ($summary): $checks checks"
