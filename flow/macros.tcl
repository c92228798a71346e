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
    $inst setPlacementStatus FIRM
    incr placed
}
puts "Placed $placed register files"
