# Scan chain stitching, after the first global placement

# The scan flops are ordered by clock tree, then in columns 3 um wide that
# run up and down the strip in turn, and cut into eight chains of equal
# length. Where a chain passes from one tree to the next, a latch that is
# open while the launching clock is low holds the bit for half a cycle.
# The scan flop has only QN, so every chain inverts.

# The trees follow one another as sample, core, APB. Those two crossings
# are bounded in every mode already, so the lockup paths need no exception
# of their own.
set tree_order {u_smp_clock u_core_clock u_pclk_mux}

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set chain_count 8
set column_width [expr {3.0 * $unit}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Clock tree of a flop: the first cell on its clock path that is not a
# buffer, an inverter or a register clock gate, or the clock port. The
# gates of the pass store open in shift and sit inside the core tree.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set key [$net getName]
    if {[info exists ::clock_roots($key)]} { return $::clock_roots($key) }
    set ::clock_roots($key) [trace_clock $net]
    return $::clock_roots($key)
}

proc trace_clock {net} {
    for {set step 0} {$step < 50} {incr step} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master] && ![regexp {^u_(smp_clock|core_clock|pclk_mux)\.} [$driver getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return [$driver getName] }
        set net [[$driver findITerm A] getNet]
    }
    error "clock net [$net getName] passes more than 50 buffers"
}

# Scan flops by tree
set trees {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    dict lappend trees [clock_root $inst] $inst
}

# Up and down columns within each tree
set ranked {}
foreach tree [dict keys $trees] {
    set rank [lsearch $tree_order [lindex [split $tree .] 0]]
    if {$rank < 0} { error "scan flops on the clock of $tree, which has no place in the chain order" }
    lappend ranked [list $rank $tree]
}
set order {}
foreach tree [lmap item [lsort -index 0 -integer $ranked] {lindex $item 1}] {
    set keyed {}
    foreach inst [dict get $trees $tree] {
        lassign [$inst getLocation] x y
        set column [expr {int($x / $column_width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
        lassign $item column key inst
        lappend order [list $inst $tree]
    }
}
set flop_count [llength $order]
puts "Scan flops: $flop_count on [dict size $trees] clock trees"
dict for {tree members} $trees { puts [format "  %-40s %6d" $tree [llength $members]] }

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "net $name exists" }
    return $net
}

proc place_beside {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The flow ties the unstitched scan outputs low: those ties go.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} { error "scan_out\[$chain\] is driven by [$inst getName]" }
        odb::dbInst_destroy $inst
    }
}

set lockups 0
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set end [expr {($chain + 1) * $flop_count / $chain_count}]
    set members [lrange $order $start [expr {$end - 1}]]
    set start $end

    # A chain never ends on a synchronizer's first stage.
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
        if {![regexp {\.stage1(\[|\$|$)} [[lindex $members $last 0] getName]]} break
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    # Scan input through a port buffer
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
    set link [new_net "scan_chain${chain}_in"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $link
    place_beside $buffer [lindex $members 0 0]

    set previous_tree ""
    set previous_flop NULL
    set position 0
    foreach member $members {
        lassign $member flop tree
        if {$previous_flop ne "NULL" && $tree ne $previous_tree} {
            set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
            [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
            [$latch findITerm D] connect $link
            set link [new_net "scan_chain${chain}_lockup_$position"]
            [$latch findITerm Q] connect $link
            place_beside $latch $previous_flop
            incr lockups
        }
        [$flop findITerm SI] connect $link
        set link [[$flop findITerm QN] getNet]
        if {$link eq "NULL"} {
            set link [new_net "scan_chain${chain}_$position"]
            [$flop findITerm QN] connect $link
        }
        set previous_tree $tree
        set previous_flop $flop
        incr position
    }

    # Scan output through a port buffer
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $link
    [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
    place_beside $buffer $previous_flop
    puts "Chain $chain: [llength $members] flops"
}

# Supplies of the new cells
global_connect
puts "Scan chains: $chain_count stitched, $lockups lockup latches"
