# Repair of the routed design by laypnr's own command, which extracts the
# routed wires with the given rules before each round. flow/eco.tcl sources
# this file and calls the two procedures.

proc repair_routed_slew_setup {setup_margin extraction} {
    repair_routed_timing -skip_hold -setup_margin $setup_margin -extract_args $extraction
}

proc repair_routed_hold {hold_margin extraction} {
    repair_routed_timing -hold_margin $hold_margin -extract_args $extraction
}
