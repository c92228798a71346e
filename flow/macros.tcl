# Register file placement

source [file join [file dirname [info script]] columns.tcl]

# The delay file of each lane stands flush with the north edge in the middle
# of its column, below the lane's sample pins. The sum and history files
# stand flush with the south edge at the column's outer side. Flush files
# leave no short rows between them and the edge, which would get no taps.
# Every file turns its pin edge towards the centre column, where its logic
# lies.

# Room between neighbouring files for their pins to reach M5
set channel 4.0

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [core_box] core_west core_south core_east core_north

# The files of each lane, outer side first
set order {u_history_odd u_history_even u_sums}
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match fakeregfile_* [$master getName]]} continue
    if {![regexp {u_lane([0-3])\.} [$inst getName] -> lane]} {
        error "register file [$inst getName] lies in no lane"
    }
    lassign [lane_column $lane] west east
    set width [expr {double([$master getWidth]) / $unit}]
    set height [expr {double([$master getHeight]) / $unit}]

    # Pins sit on the west edge of an unturned file
    set orientation [expr {$lane < 2 ? "MY" : "R0"}]

    if {[$master getName] eq "fakeregfile_32x46"} {
        set x [expr {($west + $east - $width) / 2.0}]
        set y [expr {$core_north - $height}]
    } else {
        set slot -1
        foreach name $order {
            if {[string first ".$name." [$inst getName]] >= 0} { set slot [lsearch $order $name] }
        }
        if {$slot < 0} { error "register file [$inst getName] has no place in the south band" }
        set offset [expr {$slot * ($width + $channel)}]
        set x [expr {$lane < 2 ? $west + $offset : $east - $offset - $width}]
        set y $core_south
    }

    # Site grid of the rows, inside the core
    set x [expr {$core_west + ($lane < 2 ? ceil(($x - $core_west) / 0.054) : floor(($x - $core_west) / 0.054)) * 0.054}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact

    # Pins on M4 tracks
    # A file flush with the north edge has its pins between tracks, where
    # the router finds no access to them. It moves down to the next track.
    set shift 0
    if {[$master getName] eq "fakeregfile_32x46"} {
        lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
        set below {}
        foreach track [$m4_grid getGridY] {
            if {$track <= $pin_y} { lappend below $track }
        }
        set shift [expr {$pin_y - [tcl::mathfunc::max {*}$below]}]
    }
    if {$shift > 0} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list $x [expr {$y - double($shift) / $unit}]] \
            -orientation $orientation -exact
    }

    # M5 tracks across the pins
    # Where an M5 track crosses a pin 11 nm or more from its inner edge, or on
    # that edge, the router can set its via on the pin, and the via's M4 then
    # reaches the file's supply rails inside (459, 352 and 68 spacing faults
    # at three files). The file moves by whole sites towards its pin side,
    # each of which moves the track 6 nm towards the inner edge, until no
    # track crosses the pin or one crosses it 1 to 10 nm from that edge.
    for {set step 0} {$step < 8} {incr step} {
        set pin_box [[$inst findITerm rclk] getBBox]
        set depth -1
        foreach track [$m5_grid getGridX] {
            if {$track < [$pin_box xMin] || $track > [$pin_box xMax]} continue
            set depth [expr {$orientation eq "MY" ? $track - [$pin_box xMin] : [$pin_box xMax] - $track}]
        }
        set depth_nm [expr {$depth * 1000.0 / $unit}]
        if {$depth < 0 || ($depth_nm >= 1 && $depth_nm < 11)} break
        set box [$inst getBBox]
        set inst_x [expr {[$box xMin] + ($orientation eq "MY" ? 1 : -1) * round(0.054 * $unit)}]
        set inst_y [$box yMin]
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -location [list [expr {double($inst_x) / $unit}] [expr {double($inst_y) / $unit}]] \
            -orientation $orientation -exact
    }
    if {$step > 0} { puts "Moved [$inst getName] by $step sites off an M5 track" }
    $inst setPlacementStatus FIRM
    incr placed
}
puts "Placed $placed register files"
