# Power grid, fed from above through pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M6 and M8 both run along the strip, so narrow M7 straps join them. Vias
# stacked where an M8 strap lies over an M6 strap left an M7 pad as long as
# the strip, over the kit's 0.64 um limit on M7's width.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.184 -pitch 16.2 -offset 5.257
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 6.4 -pitch 16.0 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The kit's deck wants 45 nm between V6 cuts, where the bar cuts of the
# default array stand 34 nm apart along M6, and the M7 to M9 cuts further
# apart than the default arrays likewise.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register files
# Their supply pins run across them on M4. M5 straps over the body of each
# file meet every rail and the core's M6 straps. They stay 2 um clear of the
# pin edge, where the router takes the pins up to M5, so the files get one
# grid for each side that their pins face.
set strap_width 0.216
set strap_pitch 1.056
set pin_clearance 2.0
set back_clearance 0.6
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match fakeregfile_* [$master getName]]} continue
    lassign [[$inst findITerm rclk] getAvgXY] found pin_x pin_y
    set box [$inst getBBox]
    set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
    set width [expr {double([$master getWidth]) / $unit}]
    dict lappend groups [list [$master getName] $side $width] [$inst getName]
}

# Straps and cuts
# The files are black boxes in the GDS, so the deck checks each cut against
# the via's own M4 alone. One bar of 8 cuts keeps 36 nm of it on a rail, and
# a second bar would leave 7 nm, under the 11 nm rule. Three bars to M6 keep
# M5 beside them where a strap ends at an M6 strap, and the small default
# cuts stay out where a strap ends under part of one. The grids take no
# halo, so the core's M5 straps still reach the rows beside the files.
dict for {group instances} $groups {
    lassign $group name side width
    set pair [expr {$strap_pitch / 2.0 + $strap_width}]
    set straps [expr {int(floor(($width - $pin_clearance - $back_clearance - $pair) / $strap_pitch)) + 1}]
    set span [expr {($straps - 1) * $strap_pitch + $pair}]
    set offset [expr {$side eq "west" ? $pin_clearance : $width - $pin_clearance - $span}]
    define_pdn_grid -name ${name}_$side -macro -instances $instances -voltage_domains CORE
    add_pdn_stripe -grid ${name}_$side -layer M5 -width $strap_width -spacing [expr {$strap_pitch / 2.0 - $strap_width}] \
        -pitch $strap_pitch -offset $offset -number_of_straps $straps -snap_to_grid
    add_pdn_connect -grid ${name}_$side -layers {M4 M5} -max_rows 1
    add_pdn_connect -grid ${name}_$side -layers {M5 M6} -max_columns 3 -dont_use_vias {^VIA56}
}
