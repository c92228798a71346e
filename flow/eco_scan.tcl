# Scan chains of the new registers
#
# Each new register joins a chain beside the nearest flop of its own clock
# tree. The chains keep the stitching's balance: with N flops in all, chain
# k holds (k+1)N/8 - kN/8 of them, each term rounded down, so they stay
# within one flop of each other. A chain without a flop of that tree may
# take the register at its end, behind a lockup latch, as the stitching does
# where a chain passes from one tree to the next, but only where the chain
# ends on the tree just before the register's own. Those crossings (clk_smp
# to clk_core, clk_core to pclk) are the ones that the constraints bound in
# every mode; clk_smp to pclk has no bound, since the design has no such
# path, and a scan link across it is timed at the nearest edges of two
# unrelated periods.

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

# The next chain element that a scan net reaches, through any buffers,
# hold cells and inverter pairs on the way: the pin that takes the chain's
# bit into it (a scan input, a lockup latch's input, or the input of the
# cell that drives the scan_out port), and its kind. A buffer or inverter on
# the way may also drive functional logic, so the chain is only ever cut at
# that last pin.
proc drives_output {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { return 1 }
    }
    return 0
}

proc chain_step {net} {
    set found {}
    set queue {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend queue $iterm }
    }
    if {[drives_output $net]} { error "scan net [$net getName] drives a port without a port buffer" }
    while {[llength $queue]} {
        set queue [lassign $queue iterm]
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
            lappend found [list $iterm flop]
        } elseif {[string match DLL* $master] && $pin eq "D"} {
            lappend found [list $iterm latch]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
            set next_net [[$inst findITerm Y] getNet]
            if {[drives_output $next_net]} { lappend found [list $iterm port] }
            foreach next [$next_net getITerms] {
                if {[$next isInputSignal]} { lappend queue $next }
            }
        }
    }
    if {[llength $found] != 1} { error "scan net [$net getName] reaches [llength $found] chain elements" }
    return [lindex $found 0]
}

# Chains as they stand, from each scan_in port
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while 1 {
        lassign [chain_step $net] iterm kind
        if {$kind eq "port"} break
        set inst [$iterm getInst]
        if {$kind eq "latch"} {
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

set total [llength $new_registers]
for {set chain 0} {$chain < 8} {incr chain} { incr total $length($chain) }
for {set chain 0} {$chain < 8} {incr chain} {
    set chain_target($chain) [expr {($chain + 1) * $total / 8 - $chain * $total / 8}]
}

# Each new register after the nearest flop of its tree in a chain below its
# length, or at the end of a chain that ends on the tree before its own.
# Registers are taken tree by tree from the last tree in the chain order
# back to the first: the later trees lie in fewer chains, so they choose
# first, and an earlier tree's register can still go beside any flop of
# its own tree, also ahead of a lockup latch that a later register brought.
set ordered [lsort -integer -decreasing -index 0 [lmap flop $new_registers {list [tree_of $flop] $flop}]]
set lockup_count 0
foreach flop [lmap item $ordered {lindex $item 1}] {
    set tree [tree_of $flop]
    set best ""
    for {set chain 0} {$chain < 8} {incr chain} {
        if {$length($chain) >= $chain_target($chain)} continue
        set members [lindex $chains $chain]
        foreach member $members {
            if {[tree_of $member] != $tree} continue
            set cost [distance $flop $member]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $member after] }
        }
        set last [lindex $members end]
        if {[tree_of $last] == $tree - 1} {
            set cost [expr {[distance $flop $last] + 200 * $unit}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $last end] }
        }
    }
    if {$best eq ""} {
        for {set chain 0} {$chain < 8} {incr chain} {
            set counts [dict create]
            foreach member [lindex $chains $chain] { dict incr counts [tree_of $member] }
            puts "chain $chain: $length($chain) flops, by tree $counts"
        }
        error "no chain can take [$flop getName] (tree $tree)"
    }
    lassign $best cost chain previous where

    set next [lindex [chain_step [[$previous findITerm QN] getNet]] 0]
    set link [$next getNet]
    $next disconnect
    if {$where eq "end"} {
        set latch [odb::dbInst_create $block $lockup_master "${prefix}lockup_[incr lockup_count]"]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $link
        set link [new_net "${prefix}net_[incr ::net_count]"]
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

# Long scan links
# A link from the chain to a new register far away would load a flop's
# functional output, or a lockup latch, with a long wire. Each such link
# gets a buffer beside its driver.
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set link_limit [expr {20 * $unit}]
set buffer_count 0

proc buffer_link {load} {
    set net [$load getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || [distance $driver [$load getInst]] <= $::link_limit} return
    set buffer [odb::dbInst_create $::block $::buffer_master "$::prefix[incr ::buffer_count]_scan_buffer"]
    set output [new_net "${::prefix}net_[incr ::net_count]"]
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $load connect $output
    lassign [$driver getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::added $buffer
    touch $net $output
    note scan_buffer [$buffer getName] [$driver getName] [[$load getInst] getName]
}

foreach flop $new_registers {
    buffer_link [$flop findITerm SI]
    buffer_link [lindex [chain_step [[$flop findITerm QN] getNet]] 0]
}
puts "Scan links buffered: $buffer_count"
