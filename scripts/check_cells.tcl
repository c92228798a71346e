# SLVT share of the final layout and the starting utilization of the floorplan

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set layout_def [setting LAYOUT_DEF build/final/meadowlark_sync.def]
set floorplan_def [setting FLOORPLAN_DEF build/floorplan/meadowlark_sync.def]
set netlist [setting SYNTH_NETLIST build/synth/meadowlark_sync.v]
set slvt_limit [setting SLVT_LIMIT 25]
set start_target [setting START_UTILIZATION 52]
set start_tolerance [setting START_UTILIZATION_TOLERANCE 1.0]

foreach file [list $layout_def $floorplan_def $netlist] {
    if {![file readable $file]} {
        puts "FAIL cells: cannot read $file"
        exit 1
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7/lef
set lefs [list $platform/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    lappend lefs $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {32x46 64x64 128x64} {
    lappend lefs $platform/fakeregfile_$macro.lef
}
foreach lef $lefs {
    read_lef $lef
}
read_def $layout_def
set block [ord::get_db_block]

# The floorplan goes into a database of its own beside the final layout.
set floorplan_db [odb::dbDatabase_create]
foreach lef $lefs {
    odb::read_lef $floorplan_db $lef
}
set floorplan_block [[odb::read_def [$floorplan_db getTech] $floorplan_def] getBlock]

set unit [expr {double([$block getDbUnitsPerMicron])}]
set problems {}

# Fill, decap, tap and end cells carry no logic. They are kept apart from
# the logic cells and counted in the second share only.
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST
    ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}

proc area_of {master} {
    global unit
    expr {[$master getWidth] / $unit * [$master getHeight] / $unit}
}

# Instance counts by threshold and areas of one block
proc survey {block} {
    global physical_classes
    set result [dict create logic {LVT 0 RVT 0 SLVT 0} physical {LVT 0 RVT 0 SLVT 0} \
        macros 0 macro_area 0.0 logic_area 0.0 physical_area 0.0 unknown {}]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict incr result macros
            dict set result macro_area [expr {[dict get $result macro_area] + [area_of $master]}]
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
            dict set result unknown [$master getName] 1
            continue
        }
        set threshold [dict get {L LVT R RVT SL SLVT} $suffix]
        set kind [expr {[$master getType] in $physical_classes ? "physical" : "logic"}]
        dict set result $kind $threshold [expr {[dict get $result $kind $threshold] + 1}]
        dict set result ${kind}_area [expr {[dict get $result ${kind}_area] + [area_of $master]}]
    }
    return $result
}

# Outline of one block (um)
proc outline {block} {
    global unit
    set die [$block getDieArea]
    set core [$block getCoreArea]
    list [expr {[$die dx] / $unit}] [expr {[$die dy] / $unit}] [expr {[$core dx] / $unit}] [expr {[$core dy] / $unit}]
}

proc share {part whole} {
    if {$whole == 0} { return 0.0 }
    expr {100.0 * $part / $whole}
}

set final [survey $block]
set floorplan [survey $floorplan_block]
foreach {name counts} [list $layout_def $final $floorplan_def $floorplan] {
    foreach cell [dict keys [dict get $counts unknown]] { lappend problems "$cell in $name has no threshold in its name" }
}

lassign [outline $block] die_width die_height core_width core_height
lassign [outline $floorplan_block] floorplan_die_width floorplan_die_height floorplan_core_width floorplan_core_height
set core_area [expr {$core_width * $core_height}]
set floorplan_core_area [expr {$floorplan_core_width * $floorplan_core_height}]
if {$core_area <= 0 || $floorplan_core_area <= 0} { lappend problems "a core has no area" }
if {[format "%.3f %.3f %.3f %.3f" $die_width $die_height $core_width $core_height] ne
    [format "%.3f %.3f %.3f %.3f" $floorplan_die_width $floorplan_die_height $floorplan_core_width $floorplan_core_height]} {
    lappend problems [format "the floorplan's die is %.3f by %.3f and its core %.3f by %.3f, not those of the final layout" \
        $floorplan_die_width $floorplan_die_height $floorplan_core_width $floorplan_core_height]
}
if {[dict get $final macros] != [dict get $floorplan macros]} { lappend problems "the final layout and the floorplan hold different register files" }

# Synthesized netlist
# The flow sizes the core on this netlist, before the scan flops are swapped
# in, so it gives the utilization that the flow's setting produced. The
# netlist must be flat, with each instance on a line that begins with its
# cell name.
set modules 0
set netlist_cells 0
set netlist_area 0.0
set handle [open $netlist]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
        incr modules
        continue
    }
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S} $line -> name]} continue
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} continue
    if {![$master isBlock]} { incr netlist_cells }
    set netlist_area [expr {$netlist_area + [area_of $master]}]
}
close $handle
if {$modules != 1} { lappend problems "$netlist holds $modules modules, not one flat module" }
if {$netlist_cells == 0} { lappend problems "no cells found in $netlist" }

# Threshold table
set logic [dict get $final logic]
set physical [dict get $final physical]
set logic_count [tcl::mathop::+ {*}[dict values $logic]]
set physical_count [tcl::mathop::+ {*}[dict values $physical]]
if {$logic_count == 0} { lappend problems "no logic cells in $layout_def" }
set all [dict create]
foreach threshold {LVT RVT SLVT} {
    dict set all $threshold [expr {[dict get $logic $threshold] + [dict get $physical $threshold]}]
}

puts "Instances of $layout_def by threshold voltage.\n"
puts [format "%-30s %9s %9s %9s %9s %8s" "" LVT RVT SLVT total SLVT]
foreach {label counts} [list "logic cells" $logic "fill, decap and taps" $physical "all standard cells" $all] {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "%-30s %9d %9d %9d %9d %7.2f%%" $label {*}[dict values $counts] $total [share [dict get $counts SLVT] $total]]
}
puts [format "%-30s %9d" "register files, not counted" [dict get $final macros]]

# Outline and utilization table
# Utilization counts logic cells and register files over the core, as the
# plan does. Taps and fill are left out.
set start [share [expr {[dict get $floorplan logic_area] + [dict get $floorplan macro_area]}] $floorplan_core_area]
set sized [share $netlist_area $floorplan_core_area]
set final_utilization [share [expr {[dict get $final logic_area] + [dict get $final macro_area]}] $core_area]

puts "\nOutline (um, um2) and utilization.\n"
puts [format "%-44s %8.3f by %.3f, %.1f" "die" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "%-44s %8.3f by %.3f, %.1f" "core" $core_width $core_height $core_area]
puts [format "%-44s %8.1f" "register files" [dict get $final macro_area]]
puts [format "%-44s %7.1f%%  (%d cells)" "synthesized netlist, before the scan flops" $sized $netlist_cells]
puts [format "%-44s %7.1f%%  (%.1f um2 of cells)" "floorplan, the starting utilization" $start [dict get $floorplan logic_area]]
puts [format "%-44s %7.1f%%  (%.1f um2 of cells)" "final layout" $final_utilization [dict get $final logic_area]]

# Judgement
set slvt_share [share [dict get $logic SLVT] $logic_count]
set misses {}
if {$slvt_share > $slvt_limit} { lappend misses [format "SLVT is %.2f%% of the logic cells, over %s%%" $slvt_share $slvt_limit] }
if {abs($start - $start_target) > $start_tolerance} {
    lappend misses [format "the starting utilization is %.1f%%, not within %s points of %s%%" $start $start_tolerance $start_target]
}
puts ""
foreach problem $problems { puts "     cannot read a figure: $problem" }
foreach miss $misses { puts "     $miss" }
set summary [format "SLVT %.2f%% of %d logic cells (limit %s%%), starting utilization %.1f%% (target %s%%)" \
    $slvt_share $logic_count $slvt_limit $start $start_target]
if {[llength $problems] || [llength $misses]} {
    puts "FAIL cells: $summary"
    exit 1
}
puts "PASS cells: $summary"
