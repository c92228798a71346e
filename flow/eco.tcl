# Repair of the routed design on extracted wires, in the functional mode and
# then in shift mode

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set extraction [list -ext_model_file $::env(EXTRACTION_RULES)]
remove_fillers

# The routed repair, extracting the wires before each round
source $::env(ROUTED_REPAIR_HOOK)

# Scan trees
# scan_en and scan_mode are constant by case analysis in every mode, so the
# timer gives their buffer trees no slew, while sign-off holds them to the
# slew limit (513 ps at scan enable pins). The case analysis is set aside
# while their limits are repaired, and the repair below routes the changes.
set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Slew in the functional mode
# The sign-off extraction reads slew above this repair's own, so the limit
# here is tighter than the library's. Hold is left to the flow's own repair,
# because hold buffers that this repair added on res_tready cost that path
# 17 ps of setup at sign-off.
repair_routed_slew_setup $::env(ECO_SETUP_MARGIN) $extraction

# Hold in shift mode
# The flow times the functional mode alone, so hold from the ports that the
# tester drives in shift mode (scan_in into the first flop of each chain,
# and the APB inputs) is repaired here. Reading the shift constraints
# replaces the functional ones, and shift mode keeps the flow's corners.
set ::clock_tree_built 1
read_sdc -mode shift $::env(SHIFT_SDC)
repair_routed_hold $::env(HOLD_SLACK_MARGIN) $extraction

# Fillers and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
