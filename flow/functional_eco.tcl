# Functional ECO on the final database of a release
#
# The patch file lists the cells that the changed RTL needs beyond the
# database, the pins they connect to, the new registers and the endpoints
# that they now drive. Every cell of the release is locked, so only the new
# cells are placed, and only the nets whose pins changed are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design release.odb release.sdc
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)
set report [open $::env(ECO_REPORT) w]

proc note {args} {
    puts $::report [join $args "\t"]
}

# Names in the database escape the brackets of bus bits.
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} { error "net $name exists" }
    return $net
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net "${::prefix}net_[incr ::net_count]"]
        $iterm connect $net
        touch $net
    }
    return $net
}

# Nets whose pins change are kept by name, since the dead logic is deleted
# before they are rerouted.
proc touch {args} {
    foreach net $args { dict set ::touched_nets [$net getName] 1 }
}

# A net that the patch names: a pin of the database or of a new cell, an
# input port behind its port buffer, or a constant from a tie cell of its own
proc patch_net {kind args} {
    switch $kind {
        pin {
            lassign $args name pin
            return [pin_net [find_inst $name] $pin]
        }
        new_pin {
            lassign $args name pin
            return [pin_net $::new_cells($name) $pin]
        }
        port {
            set net [[$::block findBTerm [lindex $args 0]] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { lappend loads $iterm }
            }
            if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getInst] getMaster] getName]]]} {
                error "input [lindex $args 0] has no single port buffer"
            }
            return [pin_net [[lindex $loads 0] getInst] Y]
        }
        tie {
            set level [lindex $args 0]
            set tie [odb::dbInst_create $::block [$::db findMaster TIE${level}x1_ASAP7_75t_L] "$::prefix[incr ::tie_count]_tie"]
            set net [new_net "${::prefix}net_[incr ::net_count]"]
            [$tie findITerm [expr {$level eq "HI" ? "H" : "L"}]] connect $net
            lappend ::added $tie
            return $net
        }
    }
    error "unknown net kind $kind"
}

set touched_nets [dict create]
set added {}
set tie_count 0
set net_count 0

# Release cells stay where they are
remove_fillers
set release_placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend release_placed $inst
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental

# New cells and registers
# New registers are scan flops of the same size and threshold as the
# synthesized ones.
set lines [split [string trim [read [set handle [open $::env(ECO_PATCH)]]]] "\n"]
close $handle
set connections {}
set endpoints {}
set clock_siblings [dict create]
foreach line $lines {
    set fields [split $line "\t"]
    set kind [lindex $fields 0]
    switch $kind {
        cell {
            lassign $fields - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} { error "cannot create $name ($master)" }
            set new_cells($name) $inst
            lappend added $inst
        }
        register {
            lassign $fields - name master
            if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master -> edge size vt]} {
                error "register $name is a $master, which has no scan twin"
            }
            # The database keeps the brackets of bus bits escaped, as the
            # release's registers have them, so that the netlist and the
            # parasitics name the new registers alike.
            set inst [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] \
                [string map {[ \\[ ] \\]} $name]]
            set new_cells($name) $inst
            lappend added $inst
            lappend new_registers $inst
            set register_name($inst) $name
        }
        clock {
            dict set clock_siblings [lindex $fields 1] [lrange $fields 2 end]
        }
        connect {
            lappend connections [lrange $fields 1 end]
        }
        input -
        output {
            lappend endpoints $fields
        }
        default {
            error "unknown patch line: $line"
        }
    }
}

foreach connection $connections {
    set target [lassign $connection name pin]
    set net [patch_net {*}$target]
    [$new_cells($name) findITerm $pin] connect $net
    touch $net
}

# Endpoints that the new cones drive
# A register or macro input is moved to its new net. An output port keeps
# its port buffer, whose input is moved.
set freed {}
foreach endpoint $endpoints {
    if {[lindex $endpoint 0] eq "input"} {
        set target [lassign $endpoint - name pin]
        if {[info exists new_cells($name)]} {
            set iterm [$new_cells($name) findITerm $pin]
        } else {
            set iterm [[find_inst $name] findITerm $pin]
            note moved_input $name $pin
        }
    } else {
        set target [lassign $endpoint - port]
        set driver NULL
        foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            error "output $port has no port buffer"
        }
        set iterm [$driver findITerm A]
        note moved_output $port [$driver getName]
    }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        $iterm disconnect
        lappend freed [$old_net getName]
        touch $old_net
    }
    set net [patch_net {*}$target]
    $iterm connect $net
    touch $net
}

# Dead logic
# Gates of the old cones that now drive nothing are removed, back to the
# registers and ports.
set removed 0
set removed_cells [dict create]
while {[llength $freed]} {
    set net [$block findNet [lindex $freed 0]]
    set freed [lrange $freed 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq "NULL"} continue
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG)} [$master getName]]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            set other [$iterm getNet]
            if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} { set busy 1 }
        }
    }
    if {$busy} continue
    foreach iterm [$driver getITerms] {
        set input_net [$iterm getNet]
        if {$input_net ne "NULL" && [$iterm isInputSignal]} {
            lappend freed [$input_net getName]
            touch $input_net
        }
    }
    set outputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [[$iterm getNet] getName] }
    }
    note removed [$driver getName] [$master getName]
    dict set removed_cells $driver 1
    odb::dbInst_destroy $driver
    foreach name $outputs {
        dict unset touched_nets $name
        odb::dbNet_destroy [$block findNet $name]
    }
    incr removed
}

# Places of the new cells
# Each new cell starts at the mean of the cells it connects to, repeated so
# that cells which meet only other new cells settle between them.
proc neighbours_centre {inst} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] > 40} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || ![info exists ::place_x($other_inst)]} continue
            set x [expr {$x + $::place_x($other_inst)}]
            set y [expr {$y + $::place_y($other_inst)}]
            incr count
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} { return {} }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} continue
    lassign [$inst getLocation] place_x($inst) place_y($inst)
}
set core [$block getCoreArea]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set centre [neighbours_centre $inst]
        if {$centre eq ""} continue
        lassign $centre cx cy
        set next_x($inst) $cx
        set next_y($inst) $cy
    }
    foreach inst $added {
        if {[info exists next_x($inst)]} {
            set place_x($inst) $next_x($inst)
            set place_y($inst) $next_y($inst)
        }
    }
}
foreach inst $added {
    if {![info exists place_x($inst)]} { error "[$inst getName] connects to nothing that has a place" }
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($place_x($inst))))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($place_y($inst))))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement

# Clock and scan enable of the new registers
# Each takes the clock leaf and the scan enable net of the nearest register
# that shares its clock in the changed netlist.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach flop $new_registers {
    set nearest NULL
    foreach name [dict get $clock_siblings $register_name($flop)] {
        set sibling [find_inst $name]
        if {$nearest eq "NULL" || [distance $flop $sibling] < [distance $flop $nearest]} { set nearest $sibling }
    }
    set clock_net [[$nearest findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect [[$nearest findITerm SE] getNet]
    touch $clock_net [[$nearest findITerm SE] getNet]
    note clock [$flop getName] [$nearest getName] [$clock_net getName]
}

source $::env(ECO_SCAN_SCRIPT)
if {[info exists ::env(ECO_REPAIR_SCRIPT)]} { source $::env(ECO_REPAIR_SCRIPT) }

# Supplies, places and wires of the changed nets
global_connect
detailed_placement
foreach inst $release_placed {
    if {![dict exists $removed_cells $inst]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    note rerouted $name
}
global_route -end_incremental

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
}

# Fillers and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

note summary added [llength $added] removed $removed nets [dict size $touched_nets]
close $report
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
