# Scan chains of a stitched netlist, traced from each scan_out back to its scan_in
#
# Usage: tclsh chains.tcl NETLIST OUTPUT_FOLDER
# Writes the expected length and inversion of every chain to chains.args for
# the shift test, and exits 1 when the structure is wrong.

lassign $argv netlist output
set chain_count 8

set file [open $netlist]
set text [read $file]
close $file

# Driver of every net, pins of every cell
set flop_total 0
set lockup_total 0
foreach statement [split $text ";"] {
    if {![regexp {^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$} $statement -> cell name pins]} continue
    if {$cell in {module input output inout wire}} continue
    set name [string trimleft $name \\]
    set master($name) $cell
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*([^()]*?)\s*\)} $pins] {
        set net [string trimleft $net \\]
        if {$pin in {Y QN Q GCLK}} {
            set driver($net) $name
        }
        dict set connection($name) $pin $net
    }
    if {[string match SDF* $cell]} {
        incr flop_total
    } elseif {[string match DLL* $cell]} {
        incr lockup_total
    }
}
unset text

set errors 0
proc error_line {message} {
    puts "scan chains: $message"
    incr ::errors
}

# Clock tree of a cell: the first cell on its clock path that is not a buffer,
# an inverter or a clock gate outside the controllers, or the clock port
proc clock_root {name} {
    set net [dict get $::connection($name) CLK]
    for {set step 0} {$step < 100} {incr step} {
        if {![info exists ::driver($net)]} { return $net }
        set cell $::driver($net)
        if {[string match ICG* $::master($cell)] && ![regexp {^u_(smp_clock|core_clock|pclk_mux)\.} $cell]} {
            set net [dict get $::connection($cell) CLK]
            continue
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $::master($cell)]} { return $cell }
        set net [dict get $::connection($cell) A]
    }
    return unknown
}

# Each chain back from its output port through buffers, inverters, flops (SI
# to QN) and lockup latches (D to Q), to its input port
set on_chain {}
set args_file [open $output/chains.args w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set balanced [expr {($chain + 1) * $flop_total / $chain_count - $chain * $flop_total / $chain_count}]
    set net "scan_out\[$chain\]"
    set cells {}
    set inverters 0
    set broken ""
    while {$net ne "scan_in\[$chain\]"} {
        if {![info exists driver($net)]} {
            set broken "net $net has no driver"
            break
        }
        set name $driver($net)
        if {[dict exists $on_chain $name]} {
            set broken "$name is on chain [dict get $on_chain $name] already"
            break
        }
        dict set on_chain $name $chain
        switch -glob $master($name) {
            SDF* {
                set cells [linsert $cells 0 $name]
                set net [dict get $connection($name) SI]
            }
            DLL* {
                set cells [linsert $cells 0 $name]
                set net [dict get $connection($name) D]
            }
            BUF* - HB* {
                set net [dict get $connection($name) A]
            }
            INV* {
                incr inverters
                set net [dict get $connection($name) A]
            }
            default {
                set broken "net $net is driven by $name ($master($name)), which is no scan cell"
                break
            }
        }
    }

    # A lockup latch on the launching clock wherever the clock tree changes,
    # and nowhere else
    set flops 0
    set lockups {}
    set previous_root ""
    set latch_root ""
    foreach name $cells {
        set root [clock_root $name]
        if {[string match DLL* $master($name)]} {
            lappend lockups $name
            if {$root ne $previous_root} {
                error_line "chain $chain: lockup latch $name runs on $root, not on the launching clock $previous_root"
            }
            set latch_root $root
            continue
        }
        incr flops
        if {$previous_root ne "" && $root ne $previous_root && $latch_root eq ""} {
            error_line "chain $chain: no lockup latch from $previous_root to $root before $name"
        }
        if {$latch_root ne "" && $root eq $previous_root} {
            error_line "chain $chain: lockup latch within the clock of $root before $name"
        }
        set previous_root $root
        set latch_root ""
    }

    # The simulation expects the balanced length and the inversion that it
    # gives. A lockup latch passes its bit in the low half of the same cycle,
    # so a chain is as many cycles long as it has flops.
    if {$broken ne ""} {
        error_line "chain $chain is broken, $flops flops from scan_out: $broken"
        set inverters 0
    } else {
        set latches [expr {[llength $lockups] ? "lockup latch [join $lockups {, }]" : "no lockup latch"}]
        puts "chain $chain: $flops scan flops, $latches, $inverters inverters"
        if {$flops != $balanced} {
            error_line "chain $chain has $flops flops, where $flop_total flops in $chain_count balanced chains give it $balanced"
        }
    }
    puts $args_file "+chain${chain}_length=$balanced"
    puts $args_file "+chain${chain}_parity=[expr {($balanced + $inverters) % 2}]"
}
close $args_file

# Every scan flop and lockup latch on a chain
set flops_on_chains 0
set lockups_on_chains 0
dict for {name chain} $on_chain {
    switch -glob $master($name) {
        SDF* { incr flops_on_chains }
        DLL* { incr lockups_on_chains }
    }
}
puts "scan flops: $flop_total in the netlist, $flops_on_chains on the chains"
puts "lockup latches: $lockup_total in the netlist, $lockups_on_chains on the chains"
if {$flops_on_chains != $flop_total} {
    error_line "scan flops on no chain: [expr {$flop_total - $flops_on_chains}]"
}
if {$lockups_on_chains != $lockup_total} {
    error_line "lockup latches on no chain: [expr {$lockup_total - $lockups_on_chains}]"
}
exit [expr {$errors > 0}]
