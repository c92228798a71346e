# Tools of each step: gatesyn synthesizes, laypnr runs the placement flow,
# OpenROAD draws the pictures and checks the floorplan.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad

# Synthesis: file list and output folder follow the script
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# The placement flow, from the synthesized netlist. Make is told the copied
# netlist and SDC are up to date, so that the flow synthesizes nothing.
ORFS_WORK = build/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/meadowlark_sync/base
ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/meadowlark_sync/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) \
    OPENROAD_EXE=$(LAYPNR) CTS_ARGS="$(CLOCK_TREE_ARGS)" \
    -o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.sdc

# laypnr's tree builder trades skew for data-path slack unless -max_skew
# bounds it. The bound covers the tree and a reserve for routing, and
# leaves room under the 80 ps limit on skew within a domain.
CLOCK_TREE_ARGS = -max_skew 50

# Threads of the detailed router. Its result repeats at a fixed count.
ROUTE_THREADS = 8

# The routed repair of flow/eco.tcl calls laypnr's own command, which
# stands in this hook.
export ROUTED_REPAIR_HOOK = $(CURDIR)/tools/routed_repair.tcl

# flow/views.tcl times each input of a cell on its own, as the sign-off
# timer does, through this hook.
export TIMING_VIEW_HOOK = $(CURDIR)/tools/timing_view.tcl

# Scripts on the router's own databases
LAYOUT_SCRIPT = $(LAYPNR) -exit

# Pictures and checks read DEF in OpenROAD
OPENROAD_SCRIPT = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash

# Boundary arcs of the views in OpenSTA, which links a netlist without LEF
STA_SCRIPT = sta -no_splash -exit

# Equivalence of the placed netlist with the RTL
EQUIVALENCE = tclsh tools/equiv.tcl
