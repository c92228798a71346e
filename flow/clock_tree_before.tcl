# Clock controllers at their pins, register files off the clock nets, and
# the tree's cells and wire values

set block [ord::get_db_block]

# Clock controllers at their pins
# Placement leaves a controller where its registers pull it, up to 64 um
# from its pin, and the trunk then starts there. The controller is the set
# of instances under the module that the clock port enters.
set core [$block getCoreArea]
foreach port {clk_core clk_smp pclk} {
    set bterm [$block findBTerm $port]
    set prefixes {}
    foreach iterm [[$bterm getNet] getITerms] {
        set name [[$iterm getInst] getName]
        if {[regexp {^(u_[a-z_]+)\.} $name -> prefix] && $prefix ni $prefixes} { lappend prefixes $prefix }
    }
    if {[llength $prefixes] != 1} {
        error "clock port $port enters [llength $prefixes] modules: $prefixes"
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match "[lindex $prefixes 0].*" [$inst getName]]} continue
        $inst setLocation $x $y
        incr moved
    }
    puts "Moved $moved cells of [lindex $prefixes 0] to the $port pin"
}
detailed_placement

# Register files leave the clock nets until the register tree stands
# They are hung on the register tree afterwards, ahead of the registers that
# drive them, so that their input hold is met mostly by skew. Both ports of
# a file run on one clock.
set ::register_file_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "register file [$inst getName] has no net on $pin"
        }
        if {[dict exists $::register_file_clocks [$inst getName]] &&
            [dict get $::register_file_clocks [$inst getName]] ne [$net getName]} {
            error "register file [$inst getName] has its ports on two clock nets"
        }
        dict set ::register_file_clocks [$inst getName] [$net getName]
        $iterm disconnect
    }
}
puts "Took [dict size $::register_file_clocks] register files off the clock nets"

# Tree cells
# Left to itself the tree builder takes RVT buffers. LVT ones are faster
# at the slow corner, where insertion is bounded.
set_cts_config -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# The platform's clock wire value (51 ohm/um) is that of a thin layer. The
# trees are priced at M5 (19 ohm/um), which lies between the leaves on M4
# and the trunk on M6 and M7.
set_wire_rc -clock -layer M5
