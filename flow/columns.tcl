# Lane columns of the strip, from the core outline

# The strip holds four lane columns, lane 0 at the west end, with a centre
# column for the shared logic between lanes 1 and 2.
set ::centre_width 22.0

proc core_box {} {
    set block [ord::get_db_block]
    set unit [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    return [list [expr {double([$core xMin]) / $unit}] [expr {double([$core yMin]) / $unit}] \
                [expr {double([$core xMax]) / $unit}] [expr {double([$core yMax]) / $unit}]]
}

# {west east} of a lane's column in microns
proc lane_column {lane} {
    lassign [core_box] west south east north
    set width [expr {($east - $west - $::centre_width) / 4.0}]
    set start [expr {$west + $lane * $width + ($lane >= 2 ? $::centre_width : 0.0)}]
    return [list $start [expr {$start + $width}]]
}
