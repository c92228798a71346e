# Pin placement

source [file join [file dirname [info script]] columns.tcl]

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {double([$die xMin]) / $unit}]
set die_south [expr {double([$die yMin]) / $unit}]
set die_east [expr {double([$die xMax]) / $unit}]
set die_north [expr {double([$die yMax]) / $unit}]
set middle_x [expr {($die_west + $die_east) / 2.0}]
set middle_y [expr {($die_south + $die_north) / 2.0}]

# A row of pins from a start, along x on north and south, along y on west
proc place_row {names edge start pitch} {
    upvar die_west die_west die_south die_south die_north die_north
    set position $start
    foreach name $names {
        switch $edge {
            north { place_pin -pin_name $name -layer M5 -location [list $position $die_north] -force_to_die_boundary }
            south { place_pin -pin_name $name -layer M5 -location [list $position $die_south] -force_to_die_boundary }
            west { place_pin -pin_name $name -layer M4 -location [list $die_west $position] -force_to_die_boundary }
        }
        set position [expr {$position + $pitch}]
    }
}

proc bus {name high} {
    set bits {}
    for {set bit 0} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Sample clock and stream, each lane's 32 bits spread over its column
place_pin -pin_name clk_smp -layer M5 -location [list $middle_x $die_north] -force_to_die_boundary
place_row {smp_rst_n smp_tvalid} north [expr {$middle_x + 1.0}] 1.0
for {set lane 0} {$lane < 4} {incr lane} {
    lassign [lane_column $lane] west east
    set pitch [expr {($east - $west) / 32.0}]
    set bits {}
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} { lappend bits "smp_tdata\[$bit\]" }
    place_row $bits north [expr {$west + $pitch / 2.0}] $pitch
}

# Core clock at the middle, result stream west of it, APB east of it
set pitch 0.192
place_pin -pin_name clk_core -layer M5 -location [list $middle_x $die_south] -force_to_die_boundary
set result_pins [concat core_rst_n res_tvalid res_tready res_tlast [bus res_tdata 63]]
place_row $result_pins south [expr {$middle_x - 1.0 - $pitch * [llength $result_pins]}] $pitch
set apb_pins [concat pclk presetn psel penable pwrite pready pslverr [bus paddr 11] [bus pwdata 31] [bus prdata 31]]
place_row $apb_pins south [expr {$middle_x + 1.0}] $pitch

# Scan
set scan_pins [concat scan_clk scan_mode scan_en [bus scan_in 7] [bus scan_out 7]]
place_row $scan_pins west [expr {$middle_y - 0.5 * [llength $scan_pins]}] 1.0
