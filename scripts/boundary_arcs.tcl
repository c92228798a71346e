# Boundary arcs of the block at one corner, timed flat from the netlist and
# SPEF, or from the Liberty view in an empty top

set out $::env(ARC_OUT)
foreach library $::env(ARC_LIBS) {
    read_liberty $library
}

# Flat block, or the view in a top with the same ports
if {[info exists ::env(ARC_VIEW)]} {
    read_liberty $::env(ARC_VIEW)
    set wrapper [file rootname $out].v
    set ports {}
    set declarations {}
    set netlist [open $::env(ARC_NETLIST)]
    while {[gets $netlist line] >= 0 && ![regexp {^\s*wire} $line]} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} $line -> direction range name]} {
            lappend ports $name
            lappend declarations "  $direction $range $name;"
        }
    }
    close $netlist
    set connections [lmap name $ports { string cat ".$name" "($name)" }]
    set file [open $wrapper w]
    puts $file "module boundary_top ([join $ports {, }]);"
    puts $file [join $declarations \n]
    puts $file "  meadowlark_sync u_block ([join $connections {, }]);"
    puts $file endmodule
    close $file
    read_verilog $wrapper
    link_design boundary_top
} else {
    read_verilog $::env(ARC_NETLIST)
    link_design meadowlark_sync
    read_spef $::env(ARC_SPEF)
}

# The block's functional constraints, as the views were written from them
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(ARC_SDC)

# Each arc is timed from the clock edge at the port, with no uncertainty,
# so that the slack gives the arc itself on either side.
set_clock_uncertainty 0 [all_clocks]
set arcs {
    smp_tdata[0] clk_smp input
    res_tdata[0] clk_core output
    pwdata[0] pclk input
    prdata[0] pclk output
}
foreach {port clock direction} $arcs {
    set_${direction}_delay 0 -clock $clock [get_ports $port]
}
set_input_delay 0 -clock pclk [get_ports {paddr[*]}]

# Setup and hold at an input, the latest and earliest delay to an output
proc time_arc {file name clock kind args} {
    set period [get_property [get_clocks $clock] period]
    set labels [dict get {check {max setup min hold} delay {max late min early}} $kind]
    foreach delay {max min} {
        set ends [find_timing_paths {*}$args -path_delay $delay]
        set label $name/[dict get $labels $delay]
        if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
            puts $file "$label missing"
            continue
        }
        set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
        if {$delay eq "max"} {
            set arc [expr {$period - $slack}]
        } else {
            set arc [expr {$kind eq "check" ? -$slack : $slack}]
        }
        puts $file [format "%s %.1f" $label $arc]
    }
}

# The APB read through from paddr
set file [open $out w]
time_arc $file {paddr-prdata[0]} pclk delay -from [get_ports {paddr[*]}] -to [get_ports {prdata[0]}]

# Arcs from the clocks alone
# The other inputs' delays can't be unset where they have a reference pin,
# so their paths are cut instead.
set others {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $arcs} {
        lappend others $port
    }
}
set_false_path -from $others
foreach {port clock direction} $arcs {
    if {$direction eq "input"} {
        time_arc $file $port $clock check -from [get_ports $port]
    } else {
        time_arc $file $port $clock delay -to [get_ports $port]
    }
}
close $file
