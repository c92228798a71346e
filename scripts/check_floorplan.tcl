# Holds the placed design and the flow's settings to the floorplan targets.
# Reads the DEF in LAYOUT_DEF and the settings in FLOW_CONFIG, writes the
# utilization by column to COLUMNS_REPORT, and exits 1 on a miss.

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {32x46 64x64 128x64} {
    read_lef $platform/fakeregfile_$macro.lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
set checks 0

proc verdict {name problems} {
    global failures checks
    incr checks
    if {[llength $problems] == 0} {
        puts "PASS $name"
        return
    }
    incr failures
    puts "FAIL $name"
    foreach problem [lrange $problems 0 19] { puts "     $problem" }
    if {[llength $problems] > 20} { puts "     ... and [expr {[llength $problems] - 20}] more" }
}

proc microns {value} {
    global unit
    return [expr {$value / $unit}]
}

# Flow settings
set settings {}
set handle [open $::env(FLOW_CONFIG)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $handle

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} { return "(unset)" }
    return [dict get $settings $name]
}

set problems {}
foreach {name wanted} {DIE_AREA {0 0 428.468 110.117} CORE_AREA {2.052 2.16 426.438 108.0} MAX_ROUTING_LAYER M7 GPL_TIMING_DRIVEN 1} {
    if {[setting $name] ne $wanted} { lappend problems "$name is [setting $name], not $wanted" }
}
if {[setting MIN_ROUTING_LAYER] ni {M1 M2}} { lappend problems "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER]" }
verdict "flow settings: frozen outline, signals on M1 to M7, timing-driven placement" $problems

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_west [microns [$core xMin]]
set core_south [microns [$core yMin]]
set core_east [microns [$core xMax]]
set core_north [microns [$core yMax]]
set core_width [expr {$core_east - $core_west}]
set core_height [expr {$core_north - $core_south}]
set die_west [microns [$die xMin]]
set die_south [microns [$die yMin]]
set die_east [microns [$die xMax]]
set die_north [microns [$die yMax]]

# The outline was frozen with the RTL: die 428.468 by 110.117 um.
set problems {}
set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 4.0) > 0.1} { lappend problems [format "core is %.1f by %.1f um, %.2f:1" $core_width $core_height $ratio] }
set outline [format "%.3f %.3f %.3f %.3f" $die_west $die_south $die_east $die_north]
if {$outline ne "0.000 0.000 428.468 110.117"} { lappend problems "die is $outline, not the frozen 0 0 428.468 110.117" }
verdict [format "outline: die %.3f by %.3f um, core %.1f by %.1f um, 4:1 strip" [expr {$die_east - $die_west}] [expr {$die_north - $die_south}] $core_width $core_height] $problems

# Instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}

# Utilization: taps and repair add to the 52% start, so the placed design
# may stand up to ten points above it.
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set problems {}
if {$utilization < 50.0 || $utilization > 62.0} { lappend problems [format "%.1f%% of the core, not within 50 to 62%%" $utilization] }
verdict [format "utilization: %.1f%% (cells and register files over the core)" $utilization] $problems

# Lane columns: four of equal width and a 22 um centre column between lanes 1 and 2
set centre_width 22.0
set lane_width [expr {($core_width - $centre_width) / 4.0}]
proc lane_span {lane} {
    global core_west lane_width centre_width
    set start [expr {$core_west + $lane * $lane_width + ($lane >= 2 ? $centre_width : 0.0)}]
    return [list $start [expr {$start + $lane_width}]]
}

# Register files
set expected {fakeregfile_32x46 4 fakeregfile_64x64 4 fakeregfile_128x64 8}
set counts {}
set problems {}
set tolerance 0.001
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_pitch [microns [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]
foreach inst $macros {
    set name [$inst getName]
    set kind [[$inst getMaster] getName]
    dict incr counts $kind
    set box [$inst getBBox]
    set west [microns [$box xMin]]
    set south [microns [$box yMin]]
    set east [microns [$box xMax]]
    set north [microns [$box yMax]]
    if {![regexp {^u_lane([0-3])\.} $name -> lane]} {
        lappend problems "$name lies in no lane"
        continue
    }
    lassign [lane_span $lane] column_west column_east
    if {$west < $column_west - $tolerance || $east > $column_east + $tolerance} {
        lappend problems [format "%s spans x %.2f to %.2f, outside lane %d (%.2f to %.2f)" $name $west $east $lane $column_west $column_east]
    }
    # A 32x46 file may stand up to one M4 pitch below the north edge, where
    # the floorplan moves it so that its pins lie on M4 tracks.
    if {$kind eq "fakeregfile_32x46"} {
        if {$north > $core_north + $tolerance || $north < $core_north - $m4_pitch - $tolerance} { lappend problems [format "%s top at %.3f, not flush with the north core edge %.3f" $name $north $core_north] }
    } elseif {abs($south - $core_south) > $tolerance} {
        lappend problems [format "%s bottom at %.3f, not flush with the south core edge %.3f" $name $south $core_south]
    }

    # Pins lie on the master's west edge, which MY and R180 turn east.
    set orientation [$inst getOrient]
    set pin_edge [expr {$orientation in {MY R180} ? "east" : "west"}]
    set centre_side [expr {$lane < 2 ? "east" : "west"}]
    if {$pin_edge ne $centre_side || $orientation ni {R0 MY}} {
        lappend problems "$name is $orientation, pins $pin_edge, but its logic lies $centre_side"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend problems "$name is [$inst getPlacementStatus], not fixed" }
    if {$west < $core_west - $tolerance || $east > $core_east + $tolerance || $south < $core_south - $tolerance || $north > $core_north + $tolerance} {
        lappend problems "$name reaches outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
foreach {kind number} $expected {
    if {![dict exists $counts $kind] || [dict get $counts $kind] != $number} {
        lappend problems "[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] of $kind, not $number"
    }
}
verdict "register files: inside the core apart, in their lane columns, flush with the core edge, pins towards the centre" $problems

# Keep-outs: no cell within the row halo of a register file
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]
set problems {}
set zones {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend zones [list [$inst getName] \
        [expr {[$box xMin] - $halo_x * $unit}] [expr {[$box yMin] - $halo_y * $unit}] \
        [expr {[$box xMax] + $halo_x * $unit}] [expr {[$box yMax] + $halo_y * $unit}]]
}
foreach inst $cells {
    set box [$inst getBBox]
    set west [$box xMin]
    set south [$box yMin]
    set east [$box xMax]
    set north [$box yMax]
    foreach zone $zones {
        lassign $zone macro zone_west zone_south zone_east zone_north
        if {$west < $zone_east && $east > $zone_west && $south < $zone_north && $north > $zone_south} {
            lappend problems "[$inst getName] lies within $halo_x by $halo_y um of $macro"
        }
    }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach zone $zones {
        lassign $zone macro zone_west zone_south zone_east zone_north
        if {[$box xMin] < $zone_east && [$box xMax] > $zone_west && [$box yMin] < $zone_north && [$box yMax] > $zone_south} {
            lappend problems "row [$row getName] runs into the keep-out of $macro"
        }
    }
}
verdict "keep-outs: $halo_x by $halo_y um around each register file hold no row and no cell" $problems

# Pins
proc pin_box {bterm} {
    set found {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] eq "NONE"} continue
        foreach box [$bpin getBoxes] {
            lappend found [list [[$box getTechLayer] getName] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    return $found
}

proc edge_of {box} {
    global die_west die_south die_east die_north
    lassign $box layer west south east north
    set tolerance 0.001
    if {abs($north - $die_north) < $tolerance} { return north }
    if {abs($south - $die_south) < $tolerance} { return south }
    if {abs($west - $die_west) < $tolerance} { return west }
    if {abs($east - $die_east) < $tolerance} { return east }
    return inside
}

set north_ports {clk_smp smp_rst_n smp_tvalid smp_tdata}
set west_ports {scan_clk scan_mode scan_en scan_in scan_out}
set problems {}
set middle [expr {($die_west + $die_east) / 2.0}]
set die_width [expr {$die_east - $die_west}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    set boxes [pin_box $bterm]
    if {$type in {POWER GROUND}} {
        set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
        if {$layers ne "M9"} { lappend problems "supply $name has pins on [expr {$layers eq {} ? "no layer" : $layers}], not on M9 alone" }
        continue
    }
    if {![llength $boxes]} {
        lappend problems "$name is not placed"
        continue
    }
    set box [lindex $boxes 0]
    lassign $box layer west south east north
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} { lappend problems "$name is on $layer, above the signal layers" }
    regsub {\[[0-9]+\]$} $name "" base
    set wanted [expr {$base in $north_ports ? "north" : ($base in $west_ports ? "west" : "south")}]
    set edge [edge_of $box]
    if {$edge ne $wanted} {
        lappend problems "$name is on the $edge edge, not the $wanted"
        continue
    }
    set x [expr {($west + $east) / 2.0}]
    if {[regexp {^smp_tdata\[([0-9]+)\]$} $name -> bit]} {
        set lane [expr {$bit / 32}]
        lassign [lane_span $lane] column_west column_east
        if {$x < $column_west || $x > $column_east} { lappend problems [format "%s at x %.2f is not above lane %d (%.2f to %.2f)" $name $x $lane $column_west $column_east] }
    }
    if {$name in {clk_smp clk_core} && abs($x - $middle) > 2.0} {
        lappend problems [format "%s at x %.2f is not at the middle of its edge (%.2f)" $name $x $middle]
    }
    if {$wanted eq "south" && abs($x - $middle) > 0.2 * $die_width} {
        lappend problems [format "%s at x %.2f is outside the centre of the south edge" $name $x]
    }
}
verdict "pins: samples north above their lanes, results and APB south at the centre, scan west, supplies on M9" $problems

# Supply straps: M5 to M9 carry both supplies over the whole core
set problems {}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend problems "no net $name"
        continue
    }
    # Pads of via stacks are short; straps and rails run over 1 um.
    set layers {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {max([$box getDX], [$box getDY]) > $unit} { dict incr layers [[$box getTechLayer] getName] }
        }
    }
    foreach layer {M1 M2 M5 M6 M7 M8 M9} {
        if {![dict exists $layers $layer]} { lappend problems "$name has no straps or rails on $layer" }
    }
    foreach layer {M3 M4} {
        if {[dict exists $layers $layer]} { lappend problems "$name has wires on $layer, which carries signals" }
    }
}
verdict "power grid: M1 and M2 rails, M5 to M9 straps" $problems

# Scan flops: every flop outside the clock controllers is a scan flop whose
# enable comes from scan_en through buffers and an even number of inverters,
# clock inverters among them
set problems {}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set kind [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF)} $kind]} continue
    set name [$inst getName]
    if {[regexp {^u_(smp|core)_clock\.} $name]} {
        incr plain_flops
        continue
    }
    if {![string match SDF* $kind]} {
        lappend problems "$name is $kind, not a scan flop"
        continue
    }
    incr scan_flops
    set net [[$inst findITerm SE] getNet]
    set inversions 0
    set steps 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [incr steps] < 20} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName] -> kind]} {
            set net NULL
            break
        }
        if {$kind ne "BUF"} { incr inversions }
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inversions % 2} {
        lappend problems "$name has its scan enable off scan_en"
    }
}
if {$scan_flops == 0} { lappend problems "no scan flops" }
verdict "scan flops: $scan_flops on scan_en, $plain_flops plain in the clock controllers" $problems

# Scan chains: eight of equal length from scan_in to scan_out through every
# scan flop once, traced back from each output through buffers, with a
# lockup latch on the launching clock wherever the tree changes, and none
# ending on a synchronizer's first stage
proc driver_of {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_tree {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return "(undriven)" }
    set key [$net getName]
    if {![info exists ::clock_trees($key)]} { set ::clock_trees($key) [trace_clock $net] }
    return $::clock_trees($key)
}

# A register clock gate outside the controllers belongs to the tree above it.
proc trace_clock {net} {
    for {set step 0} {$step < 50 && $net ne "NULL"} {incr step} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "(undriven)" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] && ![regexp {^u_(smp_clock|core_clock|pclk_mux)\.} [$inst getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return "(undriven)"
}

set problems {}
set chain_lengths {}
set chained {}
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        lappend problems "no port scan_out\[$chain\]"
        continue
    }
    set net [$bterm getNet]
    set flops {}
    set latches {}
    set reached_input 0
    for {set step 0} {$step < 100000} {incr step} {
        if {$net eq "NULL"} break
        set input_ports {}
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "INPUT"} { lappend input_ports [$port getName] }
        }
        if {[llength $input_ports]} {
            set reached_input [expr {[llength $input_ports] == 1 && [lindex $input_ports 0] eq "scan_in\[$chain\]"}]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set kind [[$inst getMaster] getName]
        if {[string match SDF* $kind] && [$driver getMTerm] eq [[$inst getMaster] findMTerm QN]} {
            set flops [linsert $flops 0 $inst]
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^DLL} $kind]} {
            set latches [linsert $latches 0 [list [llength $flops] $inst]]
            set net [[$inst findITerm D] getNet]
        } elseif {[regexp {^(BUF|HB)} $kind]} {
            set net [[$inst findITerm A] getNet]
        } else {
            lappend problems "chain $chain passes [$inst getName] ($kind)"
            break
        }
    }
    if {!$reached_input} {
        lappend problems "chain $chain does not reach back to scan_in\[$chain\]"
        continue
    }
    lappend chain_lengths [llength $flops]
    foreach flop $flops {
        if {[dict exists $chained $flop]} { lappend problems "[$flop getName] lies on two chains" }
        dict set chained $flop $chain
    }

    # Tree changes and lockup latches, by position before the latch
    set latch_positions {}
    foreach item $latches {
        lassign $item position latch
        dict set latch_positions [expr {[llength $flops] - $position}] $latch
    }
    for {set position 1} {$position < [llength $flops]} {incr position} {
        set launch [lindex $flops [expr {$position - 1}]]
        set capture [lindex $flops $position]
        set launch_tree [clock_tree $launch]
        set changes [expr {$launch_tree ne [clock_tree $capture]}]
        if {[dict exists $latch_positions $position]} {
            set latch [dict get $latch_positions $position]
            incr lockups
            if {!$changes} { lappend problems "chain $chain has a latch between [$launch getName] and [$capture getName], on one tree" }
            if {[clock_tree $latch] ne $launch_tree} { lappend problems "lockup [$latch getName] is not on the clock of [$launch getName]" }
        } elseif {$changes} {
            lappend problems "chain $chain passes from [$launch getName] to [$capture getName] without a lockup latch"
        }
    }
    if {[llength $flops] && [regexp {\.stage1(\[|\$|$)} [[lindex $flops end] getName]]} {
        lappend problems "chain $chain ends on the synchronizer stage [[lindex $flops end] getName]"
    }
}
set all_scan_flops [llength [lsearch -all -inline -glob [lmap inst $cells {[$inst getMaster] getName}] SDF*]]
if {[dict size $chained] != $all_scan_flops} {
    lappend problems "the chains hold [dict size $chained] of $all_scan_flops scan flops"
}
if {[llength $chain_lengths] && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] > 1} {
    lappend problems "chain lengths differ: $chain_lengths"
}
verdict "scan chains: [llength $chain_lengths] of lengths [lsort -unique $chain_lengths], $lockups lockup latches" $problems

# Register files: on the site grid of the rows
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set problems {}
foreach inst $macros {
    set x [[$inst getBBox] xMin]
    if {($x - [$core xMin]) % $site_width} { lappend problems "[$inst getName] at x [microns $x] is off the site grid" }
}
verdict "register files on the site grid" $problems

# Supplies: every supply pin of every instance on its own net
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
verdict "supplies: every supply pin on a supply net" $problems

# Utilization by lane column and the centre, written for the run record
set columns {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend columns "lane $lane" [lane_span $lane]
    if {$lane == 1} { lappend columns centre [list [lindex [lane_span 1] 1] [lindex [lane_span 2] 0]] }
}
proc overlap {box_west box_east west east} {
    return [expr {max(0.0, min($box_east, $east) - max($box_west, $west))}]
}
set report [open $::env(COLUMNS_REPORT) w]
puts $report [format "%-8s %16s %10s %10s %10s %10s %12s %12s" column "x (um)" "area" "macros" "row area" "cells" "utilization" "row density"]
foreach {name span} $columns {
    lassign $span west east
    set area [expr {($east - $west) * $core_height}]
    set macro_part 0.0
    set cell_part 0.0
    set row_part 0.0
    foreach inst $macros {
        set box [$inst getBBox]
        set macro_part [expr {$macro_part + [overlap [microns [$box xMin]] [microns [$box xMax]] $west $east] * [microns [$box getDY]]}]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set cell_part [expr {$cell_part + [overlap [microns [$box xMin]] [microns [$box xMax]] $west $east] * [microns [$box getDY]]}]
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_part [expr {$row_part + [overlap [microns [$box xMin]] [microns [$box xMax]] $west $east] * [microns [$box dy]]}]
    }
    puts $report [format "%-8s %7.1f to %5.1f %10.1f %10.1f %10.1f %10.1f %11.1f%% %11.1f%%" $name $west $east $area \
        $macro_part $row_part $cell_part [expr {100.0 * ($cell_part + $macro_part) / $area}] [expr {100.0 * $cell_part / $row_part}]]
}
puts $report "\nAreas in um2. Cells include taps and repair buffers. Utilization counts cells and register files over the"
puts $report "column, and row density counts cells over the rows that the register files and their keep-outs leave."
close $report

puts "$checks checks, $failures failed"
if {$failures} { exit 1 }
