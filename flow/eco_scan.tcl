# Scan chains of the new registers
#
# Each new register joins the shortest chains, beside the nearest flop of
# its own clock tree, so that the eight chains stay within two flops of
# each other. A chain without a flop of that tree takes the register at its
# end, behind a lockup latch, as the stitching does where a chain passes
# from one tree to the next.

set tree_order {u_smp_clock u_core_clock u_pclk_mux}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]

# First cell on a clock path that is neither buffer nor inverter
proc tree_of {flop} {
    set net [[$flop findITerm CLK] getNet]
    set start [$net getName]
    if {[info exists ::tree_cache($start)]} { return $::tree_cache($start) }
    while {![llength [$net getBTerms]]} {
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
        }
        if {![regexp {^(BUF|INV|CKINV)} [[$source getMaster] getName]]} break
        set net [[$source findITerm A] getNet]
    }
    set root [expr {[llength [$net getBTerms]] ? "port" : [lindex [split [$source getName] .] 0]}]
    set ::tree_cache($start) [lsearch $::tree_order $root]
    if {$::tree_cache($start) < 0} { error "[$flop getName] is clocked from $root, outside the chain order" }
    return $::tree_cache($start)
}

# The chain pin that a scan net reaches, through any buffers on the way
proc chain_pin {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found $iterm
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found $iterm
            } elseif {[string match scan_out_buffer_* [$inst getName]]} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    if {[llength $found] != 1} { error "scan net [$net getName] reaches [llength $found] chain pins" }
    return [lindex $found 0]
}

# Chains as they stand: each flop with the chain pin after it
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    set members {}
    while 1 {
        set iterm [chain_pin $net]
        set inst [$iterm getInst]
        if {[string match scan_out_buffer_* [$inst getName]]} break
        if {[string match DLL* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Q] getNet]
            continue
        }
        set net [[$inst findITerm QN] getNet]
        lappend members $inst
    }
    lappend chains $members
    set length($chain) [llength $members]
}
puts "Scan chains before: [lmap chain [lsort -integer [array names length]] {set length($chain)}]"

# Each new register after the nearest flop of its tree in one of the
# shortest chains, or at the end of a chain that has none
foreach flop $new_registers {
    set tree [tree_of $flop]
    set shortest [tcl::mathfunc::min {*}[lmap chain [array names length] {set length($chain)}]]
    set best ""
    for {set chain 0} {$chain < 8} {incr chain} {
        if {$length($chain) > $shortest + 1} continue
        set members [lindex $chains $chain]
        foreach member $members {
            if {[tree_of $member] != $tree} continue
            set cost [distance $flop $member]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $member after] }
        }
        set last [lindex $members end]
        if {[tree_of $last] < $tree} {
            set cost [expr {[distance $flop $last] + 200 * $unit}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $last end] }
        }
    }
    if {$best eq ""} { error "no chain can take [$flop getName]" }
    lassign $best cost chain previous where

    set next [chain_pin [[$previous findITerm QN] getNet]]
    set link [$next getNet]
    $next disconnect
    if {$where eq "end"} {
        set latch [odb::dbInst_create $block $lockup_master "${prefix}lockup_$chain"]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $link
        set link [new_net "${prefix}lockup_${chain}_q"]
        [$latch findITerm Q] connect $link
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        lappend added $latch
        touch [[$previous findITerm CLK] getNet] $link
    }
    [$flop findITerm SI] connect $link
    $next connect [pin_net $flop QN]
    touch $link [pin_net $flop QN]

    set members [lindex $chains $chain]
    set index [lsearch -exact $members $previous]
    lset chains $chain [linsert $members [expr {$index + 1}] $flop]
    incr length($chain)
    note scan [$flop getName] chain $chain after [$previous getName] $where
}
puts "Scan chains after: [lmap chain [lsort -integer [array names length]] {set length($chain)}]"
