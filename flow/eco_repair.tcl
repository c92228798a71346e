# Drive of the new cells
#
# The copied cones come at the smallest sizes that synthesis gave them, and
# they are placed beside their loads, so some of their wires reach across a
# lane column. A wire longer than twice the link limit of the scan stitching
# is driven harder: a new cell takes the next larger drive of its function,
# and where the kit has none it gets a buffer beside it, and a release net
# gets a buffer for its new loads alone, so that no release driver sees the
# longer wire. Release cells keep their masters and places.

# Places of the new cells, again
# The first places are means over all neighbours, so a cone between a lane's
# pass store and the centre drifts to the middle of the wire. Each new cell
# of the patch now goes to the median of the release cells that drive its
# inputs or take its outputs, so that one far input, such as a select line
# from the centre, does not pull it away from the rest. A cell that meets only new cells goes to the mean of those,
# repeated as before. The new
# registers, whose clock leaves and chain places are chosen, the scan
# buffers and the tie cells keep their places.
set patch_cells {}
foreach name [lsort [array names new_cells]] {
    if {[lsearch -exact $new_registers $new_cells($name)] < 0} { lappend patch_cells $new_cells($name) }
}
set moving [dict create]
foreach inst $patch_cells { dict set moving $inst 1 }

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc release_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] > 40} continue
        set input [$iterm isInputSignal]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [dict exists $::moving $other_inst]} continue
            if {$input && ![$other isOutputSignal]} continue
            lassign [$other_inst getLocation] ox oy
            lappend xs $ox
            lappend ys $oy
        }
    }
    if {![llength $xs]} { return {} }
    return [list [median $xs] [median $ys]]
}

set floating {}
foreach inst $patch_cells {
    set centre [release_centre $inst]
    if {$centre eq ""} {
        lappend floating $inst
        continue
    }
    lassign $centre place_x($inst) place_y($inst)
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $floating {
        set centre [neighbours_centre $inst]
        if {$centre ne ""} { lassign $centre next_x($inst) next_y($inst) }
    }
    foreach inst $floating {
        if {[info exists next_x($inst)]} {
            set place_x($inst) $next_x($inst)
            set place_y($inst) $next_y($inst)
        }
    }
}
foreach inst $patch_cells {
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], int($place_x($inst))))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], int($place_y($inst))))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
detailed_placement

set repair_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set repair_limit [expr {40 * $unit}]
set repair_count 0
set new_cell [dict create]
foreach inst $added { dict set new_cell $inst 1 }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# buffer beside the driver of net for the given loads
proc buffer_loads {net driver loads} {
    set buffer [odb::dbInst_create $::block $::repair_buffer "$::prefix[incr ::repair_count]_drive_buffer"]
    set output [new_net "${::prefix}net_[incr ::net_count]"]
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::added $buffer
    touch $net $output
    note drive_buffer [$buffer getName] [[$driver getInst] getName] [llength $loads]
}

# The next larger drive of a new cell's own function, where the kit has one
set upsize_count 0
proc upsize {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_([A-Z]+)$} $master -> function size suffix vt]} { return 0 }
    foreach larger {2 3 4} {
        if {$larger <= $size} continue
        set bigger [$::db findMaster ${function}x${larger}${suffix}_ASAP7_75t_$vt]
        if {$bigger eq "NULL"} { set bigger [$::db findMaster ${function}x${larger}_ASAP7_75t_$vt] }
        if {$bigger eq "NULL"} continue
        $inst swapMaster $bigger
        incr ::upsize_count
        note drive_upsize [$inst getName] $master [$bigger getName]
        return 1
    }
    return 0
}

foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set from_new [dict exists $new_cell [$driver getInst]]
    set loads {}
    set far 0
    set clock 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} { set clock 1 }
        if {!$from_new && ![dict exists $new_cell [$iterm getInst]]} continue
        lappend loads $iterm
        if {[distance [$driver getInst] [$iterm getInst]] > $repair_limit} { set far 1 }
    }
    if {!$far || $clock} continue
    if {$from_new && [upsize [$driver getInst]]} continue
    buffer_loads $net $driver $loads
}
puts "Drive buffers: $repair_count, new cells upsized: $upsize_count"
