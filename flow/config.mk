# Flow settings for meadowlark_sync, by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = meadowlark_sync
export PLATFORM = asap7

# Netlist and constraints
# The netlist comes from the project's own synthesis step, and the flow
# places and times the functional mode.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/meadowlark_sync.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# Libraries
# LVT comes first, so taps, ties, fill and hold buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
REGISTER_FILES = fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(REGISTER_FILES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# DFFHQx4 has no scan twin, and SLVT stays off flops, latches, clock gates
# and clock inverters. The platform sets this list after this file, so it is
# overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN* \
    DFF*_SL DHL*_SL DLL*_SL CKINVDC*_SL

# Floorplan
# The outline is frozen with the RTL at the one that a starting utilization
# of 52% gave, with the flops counted at their scan size, an aspect ratio of
# 0.25 and a 2 um margin. Later netlists keep it, so a change of cell area
# moves the utilization and never the outline.
export DIE_AREA = 0 0 428.468 110.117
export CORE_AREA = 2.052 2.16 426.438 108.0

# The flops become scan flops before the floorplan is made, so that the
# utilization counts them at their scan size, as the plan does.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# Pins are placed with the outline. Given as the footprint script, they also
# keep the flow's own pin placer and its first global placement out.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl

# Macros and taps
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The scan chains are stitched by location once the cells have a place, and
# repair then buffers them with the rest.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl

# Clock tree
# The register files come off the clock nets before the tree and are hung
# on the register tree after it, ahead of their registers by a lead sized
# at the fast corner (ps). The hook then reads the constraints again, so
# that port budgets follow the built tree, and repairs setup and hold at
# both corners.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree_before.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_after.tcl
export FUNCTIONAL_SDC = $(PROJECT_DIR)/constraints/func.sdc
export REGISTER_FILE_CLOCK_LEAD = 40
export REGISTER_FILE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 5

# Global route
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/routed.tcl

# Repair of the routed design
# The sign-off extraction read slew up to 23 ps above the repair's own on an
# inverter that drives eight others, so the repair aims 60 ps under the
# library's 320 ps limit.
export ECO_MAX_TRANSITION = 260
# Setup slack at sign-off came out 22 ps under the repair's own figure.
export ECO_SETUP_MARGIN = 25
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export EXTRACTION_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# GDS
# The register files have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# Runs
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1
