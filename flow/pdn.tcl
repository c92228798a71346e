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
# Their supply pins run across them on M4 and meet the core's M5 straps.
define_pdn_grid -name register_files -macro -cells {fakeregfile_.*} -voltage_domains CORE \
    -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid register_files -layers {M4 M5}
