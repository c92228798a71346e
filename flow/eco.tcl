# Repair of the routed design on extracted wires, in the functional mode and
# then in shift mode

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set extraction [list -ext_model_file $::env(EXTRACTION_RULES)]
remove_fillers

# Slew and hold in the functional mode
# The sign-off extraction reads slew above this repair's own, so the limit
# here is tighter than the library's.
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
    -extract_args $extraction

# Hold in shift mode
# The flow times the functional mode alone, so hold from the ports that the
# tester drives in shift mode (scan_in into the first flop of each chain,
# and the APB inputs) is repaired here. Reading the shift constraints
# replaces the functional ones, and shift mode keeps the flow's corners.
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC)
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -extract_args $extraction

# Fillers and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
