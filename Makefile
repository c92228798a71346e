# meadowlark_sync: synthesis, floorplan, placement and their checks
# Run from the project's root; outputs go to build/.

include tools/tools.mk

# The RTL file list: rtl/files.f, else the files of design.json
RTL_FILES ?= $(if $(wildcard rtl/files.f),rtl/files.f,build/synth/files.f)
NETLIST = build/synth/meadowlark_sync.v
CONSTRAINTS = $(wildcard constraints/*.sdc)
CLOCK_TREE_FILES = flow/clock_tree_before.tcl flow/clock_tree_after.tcl flow/clock_reports.tcl
ROUTE_FILES = flow/routed.tcl
LATE_FILES = flow/eco.tcl flow/views.tcl
ECO_FLOW_FILES = flow/functional_eco.tcl flow/eco_scan.tcl
ECO_REPAIR_FILES = flow/eco_repair.tcl
FLOW_FILES = $(filter-out $(CLOCK_TREE_FILES) $(ROUTE_FILES) $(LATE_FILES) $(ECO_FLOW_FILES) $(ECO_REPAIR_FILES),$(wildcard flow/*)) \
    flow/clock_reports.tcl

# Each stage hands the flow its inputs from build/ and marks them as kept,
# so that a stage whose inputs came out unchanged is not run again.
kept = $(foreach file,$(1),-o $(CURDIR)/$(ORFS_RESULTS)/$(file))
handover = $(foreach pair,$(1),cp build/$(word 1,$(subst :, ,$(pair))) $(ORFS_RESULTS)/$(word 2,$(subst :, ,$(pair)));)

# Each stage is redone when the content of its inputs changes, not their
# dates. A stage depends on the checksums of its inputs, and that list is
# rewritten only when one of them differs. Each make writes the new list
# under its own name first, since lanes side by side check the same stamps.
STAMPS = build/stamps
checksum = @mkdir -p $(STAMPS); sha1sum $(filter-out FORCE,$^) > $@.$$$$; \
    if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

FORCE:

.PHONY: FORCE record synth floorplan place floorplan-picture cts global-route route eco final views check-arcs check-lef capture-mask capture check-clocks check-cells signoff-run signoff scan-shift scan-shift-placed check-floorplan equiv early ci-flow model-test cases pulse pulse-netlist xcheck arbitration status-copy function ci clean

# Synthesis

synth: $(NETLIST)

build/synth/files.f: design.json
	mkdir -p build/synth
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(STAMPS)/synth: $(RTL_FILES) $(shell cat $(RTL_FILES) 2>/dev/null) $(CONSTRAINTS) tools/synth.tcl FORCE
	$(checksum)

$(NETLIST): $(STAMPS)/synth
	mkdir -p build/synth
	$(SYNTHESIZE) $(RTL_FILES) build/synth > build/synth/synth.log 2>&1 || (tail -20 build/synth/synth.log; exit 1)
	cat build/synth/cells.rpt

# Floorplan: outline, pins, scan flops, register files, taps and power grid

floorplan: build/floorplan/meadowlark_sync.odb

$(STAMPS)/floorplan: $(NETLIST) $(CONSTRAINTS) $(FLOW_FILES) FORCE
	$(checksum)

build/floorplan/meadowlark_sync.odb: $(STAMPS)/floorplan
	rm -rf $(ORFS_WORK) build/floorplan build/place
	mkdir -p $(ORFS_RESULTS) build/floorplan
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@
	cp $(ORFS_RESULTS)/2_floorplan.sdc build/floorplan/meadowlark_sync.sdc
	$(ORFS) 2_floorplan.odb.def
	cp $(ORFS_RESULTS)/2_floorplan.odb.def build/floorplan/meadowlark_sync.def

# Placement: global placement by timing, repair and detailed placement

place: build/place/meadowlark_sync.def

$(STAMPS)/place: build/floorplan/meadowlark_sync.odb FORCE
	$(checksum)

build/place/meadowlark_sync.def: $(STAMPS)/place
	rm -rf build/place $(ORFS_RESULTS)/3_*
	mkdir -p build/place
	$(call handover,floorplan/meadowlark_sync.odb:2_floorplan.odb floorplan/meadowlark_sync.sdc:2_floorplan.sdc)
	$(ORFS) $(call kept,2_floorplan.odb 2_floorplan.sdc) place
	cp $(ORFS_RESULTS)/3_place.sdc build/place/meadowlark_sync.sdc
	cp $(ORFS_RESULTS)/3_place.odb build/place/meadowlark_sync.odb
	cp $(ORFS_RESULTS)/3_place.def build/place/meadowlark_sync.def
	cp $(ORFS_RESULTS)/3_place.v build/place/meadowlark_sync.v
	cp $(ORFS_REPORTS)/placed_timing.rpt build/place/timing.rpt
	cp $(ORFS_REPORTS)/placed_paths.rpt build/place/paths.rpt
	cp $(ORFS_REPORTS)/placed_cells.rpt build/place/cells.rpt
	LAYOUT_DEF=build/place/meadowlark_sync.def LAYOUT_PICTURE=build/place/meadowlark_sync.png \
	    $(OPENROAD_SCRIPT) flow/picture.tcl > build/place/picture.log 2>&1 \
	    || (tail -20 build/place/picture.log; exit 1)
	cat build/place/cells.rpt
	sed -n '/^side/,/^$$/p' build/place/timing.rpt
	sed -n '1,/^$$/d; /^$$/q; p' build/place/paths.rpt

# Floorplan picture of the placed design: lane columns, centre, register files
# and pins, for the README

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
    $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach size,32x46 64x64 128x64,$(PLATFORM_LEF)/fakeregfile_$(size).lef)

floorplan-picture: build/place/meadowlark_sync.def
	$(PYTHON_EXE) scripts/floorplan_picture.py $< build/place/floorplan.png $(PICTURE_LEFS)

# Clock tree: the register tree, the register files hung on it, and repair
# at both corners

cts: build/cts/meadowlark_sync.odb

$(STAMPS)/cts: build/place/meadowlark_sync.def $(CLOCK_TREE_FILES) flow/config.mk FORCE
	$(checksum)

build/cts/meadowlark_sync.odb: $(STAMPS)/cts
	rm -rf build/cts $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_*
	mkdir -p build/cts
	$(call handover,place/meadowlark_sync.odb:3_place.odb place/meadowlark_sync.sdc:3_place.sdc)
	$(ORFS) $(call kept,3_place.odb 3_place.sdc) cts
	cp $(ORFS_RESULTS)/4_cts.sdc build/cts/meadowlark_sync.sdc
	cp $(ORFS_RESULTS)/4_cts.odb $@
	cp $(ORFS_REPORTS)/cts_clocks.rpt build/cts/clocks.rpt
	cp $(ORFS_REPORTS)/cts_timing.rpt build/cts/timing.rpt
	cp $(ORFS_WORK)/logs/asap7/meadowlark_sync/base/4_1_cts.log build/cts/cts.log
	cat build/cts/timing.rpt build/cts/clocks.rpt

# Global route, with the flow's repair on the routes' parasitics. The router
# writes a congestion report only where overflow remains.

global-route: build/groute/meadowlark_sync.odb

$(STAMPS)/groute: build/cts/meadowlark_sync.odb $(ROUTE_FILES) FORCE
	$(checksum)

build/groute/meadowlark_sync.odb: $(STAMPS)/groute
	rm -rf build/groute $(ORFS_RESULTS)/5_*
	mkdir -p build/groute
	$(call handover,cts/meadowlark_sync.odb:4_cts.odb cts/meadowlark_sync.sdc:4_cts.sdc)
	$(ORFS) $(call kept,4_cts.odb 4_cts.sdc) grt
	cp $(ORFS_RESULTS)/5_1_grt.sdc build/groute/meadowlark_sync.sdc
	cp $(ORFS_RESULTS)/5_1_grt.odb $@
	cp $(ORFS_REPORTS)/routed_timing.rpt build/groute/timing.rpt
	cp $(ORFS_REPORTS)/routed_clocks.rpt build/groute/clocks.rpt
	if [ -f $(ORFS_REPORTS)/congestion.rpt ]; then cp $(ORFS_REPORTS)/congestion.rpt build/groute/; fi
	cp $(ORFS_WORK)/logs/asap7/meadowlark_sync/base/5_1_grt.log build/groute/global_route.log
	sed -n '/^side/,/^$$/p' build/groute/timing.rpt
	cat build/groute/clocks.rpt

# Detailed route and filler cells

route: build/route/meadowlark_sync.odb

$(STAMPS)/route: build/groute/meadowlark_sync.odb FORCE
	$(checksum)

build/route/meadowlark_sync.odb: $(STAMPS)/route
	rm -rf build/route $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	mkdir -p build/route
	$(call handover,groute/meadowlark_sync.odb:5_1_grt.odb groute/meadowlark_sync.sdc:5_1_grt.sdc)
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) $(call kept,5_1_grt.odb 5_1_grt.sdc) route
	cp $(ORFS_RESULTS)/5_route.sdc build/route/meadowlark_sync.sdc
	cp $(ORFS_RESULTS)/5_route.odb $@
	cp $(ORFS_WORK)/logs/asap7/meadowlark_sync/base/5_2_route.log build/route/detailed_route.log
	if [ -f $(ORFS_REPORTS)/5_route_drc.rpt ]; then cp $(ORFS_REPORTS)/5_route_drc.rpt build/route/drc.rpt; fi

# Repair on the routed database: slew in the functional mode, and hold in
# shift mode, which the flow does not time. The final stage starts from its
# result.

eco: build/eco/meadowlark_sync.odb

$(STAMPS)/eco: build/route/meadowlark_sync.odb flow/eco.tcl tools/routed_repair.tcl FORCE
	$(checksum)

build/eco/meadowlark_sync.odb: $(STAMPS)/eco
	rm -rf build/eco $(ORFS_RESULTS)/5_4_* $(ORFS_RESULTS)/6_*
	mkdir -p build/eco
	$(call handover,route/meadowlark_sync.odb:5_route.odb route/meadowlark_sync.sdc:5_route.sdc)
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    > build/eco/eco.log 2>&1 || (tail -20 build/eco/eco.log; exit 1)
	cp $(ORFS_RESULTS)/5_4_eco.odb $@
	grep -E 'RCX-091|RSZ-00' build/eco/eco.log

# Final database, netlist, DEF and GDS. The register files have no layout
# and stay black boxes in the GDS.

final: build/final/meadowlark_sync.gds

$(STAMPS)/final: build/eco/meadowlark_sync.odb FORCE
	$(checksum)

build/final/meadowlark_sync.gds: $(STAMPS)/final
	rm -rf build/final $(ORFS_RESULTS)/6_*
	mkdir -p build/final
	$(call handover,eco/meadowlark_sync.odb:5_route.odb route/meadowlark_sync.sdc:5_route.sdc)
	$(ORFS) $(call kept,5_route.odb 5_route.sdc) finish
	cp $(ORFS_RESULTS)/6_final.odb build/final/meadowlark_sync.odb
	cp $(ORFS_RESULTS)/6_final.def build/final/meadowlark_sync.def
	cp $(ORFS_RESULTS)/6_final.v build/final/meadowlark_sync.v
	cp $(ORFS_RESULTS)/6_final.sdc build/final/meadowlark_sync.sdc
	cp $(ORFS_RESULTS)/6_final.spef build/final/meadowlark_sync.spef
	cp $(ORFS_RESULTS)/6_final.gds $@
	LAYOUT_DEF=build/final/meadowlark_sync.def LAYOUT_PICTURE=build/final/meadowlark_sync.png \
	    $(OPENROAD_SCRIPT) flow/picture.tcl > build/final/picture.log 2>&1 \
	    || (tail -20 build/final/picture.log; exit 1)
	cp $(ORFS_WORK)/logs/asap7/meadowlark_sync/base/6_report.log build/final/report.log

# Hand-off views: LEF abstract, SPEF, and the timing view of each corner,
# written in a session of its own, with the netlist, GDS and constraints.
# The supply straps on M8 and M9 become the abstract's supply pin shapes.
# The boundary arcs of each timing view are then held to flat timing, and
# the abstract to the final DEF.

views: build/views/meadowlark_sync_fast.lib check-arcs check-lef

$(STAMPS)/views: build/final/meadowlark_sync.gds flow/views.tcl tools/timing_view.tcl scripts/abstract_supply_pins.py $(CONSTRAINTS) FORCE
	$(checksum)

build/views/meadowlark_sync_fast.lib: $(STAMPS)/views
	$(call write_views,build/final,build/views)

# Views of the final layout in $(1), written to $(2)
define write_views
	rm -rf $(2)
	mkdir -p $(2)/constraints $(2)/abstract
	for corner in slow fast; do \
	    libs=$$($(ORFS) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*: //p'); \
	    VIEW_CORNER=$$corner VIEW_DIR=$(2) VIEW_LIBS="$$libs" FINAL_ODB=$(1)/meadowlark_sync.odb \
	        EXTRACTION_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules FUNCTIONAL_SDC=constraints/func.sdc \
	        $(LAYOUT_SCRIPT) flow/views.tcl > $(2)/$$corner.log 2>&1 \
	        || { tail -20 $(2)/$$corner.log; exit 1; }; \
	done
	python3 scripts/abstract_supply_pins.py $(2)/abstract/written.lef $(2)/abstract/supply_straps.txt \
	    $(2)/meadowlark_sync.lef
	cp $(1)/meadowlark_sync.gds $(1)/meadowlark_sync.v $(2)/
	cp constraints/*.sdc $(2)/constraints/
	ls -l $(2)
endef

# Boundary arcs at each corner, timed flat from the netlist and SPEF and
# from the Liberty view in an empty top. ARC_FLAT names the folder of the
# netlist and SPEF, and ARC_VIEWS another folder of timing views to hold to
# the same flat timing.
ARC_FLAT = build/views
ARC_VIEWS = $(ARC_FLAT)
ARC_CORNERS = slow fast
ARC_TOLERANCE = 5
ARC_DIR = $(ARC_VIEWS)/arcs

check-arcs: $(foreach corner,$(ARC_CORNERS),$(ARC_DIR)/$(corner).passed)

build/views/meadowlark_sync_slow.lib: build/views/meadowlark_sync_fast.lib ;

$(ARC_DIR)/%.passed: $(ARC_FLAT)/meadowlark_sync_fast.lib $(ARC_VIEWS)/meadowlark_sync_%.lib \
    scripts/boundary_arcs.tcl scripts/compare_arcs.tcl constraints/func.sdc
	rm -f $@
	mkdir -p $(ARC_DIR)
	libs=$$($(ORFS) print-$$(echo $* | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z_]*: //p'); \
	    export ARC_LIBS="$$libs" ARC_NETLIST=$(ARC_FLAT)/meadowlark_sync.v ARC_SDC=constraints/func.sdc; \
	    ARC_SPEF=$(ARC_FLAT)/meadowlark_sync.spef ARC_OUT=$(ARC_DIR)/$*_flat.txt \
	        $(STA_SCRIPT) scripts/boundary_arcs.tcl > $(ARC_DIR)/$*_flat.log 2>&1 \
	        || { tail -20 $(ARC_DIR)/$*_flat.log; exit 1; }; \
	    ARC_VIEW=$(ARC_VIEWS)/meadowlark_sync_$*.lib ARC_OUT=$(ARC_DIR)/$*_view.txt \
	        $(STA_SCRIPT) scripts/boundary_arcs.tcl > $(ARC_DIR)/$*_view.log 2>&1 \
	        || { tail -20 $(ARC_DIR)/$*_view.log; exit 1; }
	echo "Boundary arcs at the $* corner (ps)"
	tclsh scripts/compare_arcs.tcl $(ARC_TOLERANCE) $(ARC_DIR)/$*_flat.txt $(ARC_DIR)/$*_view.txt
	touch $@

# The LEF abstract against the final DEF: M1 to M7 obstructed over the core,
# and on M8 and M9 the supply straps alone, as shapes of the supply pins.
# LEF_VIEW names another abstract to check.
LEF_VIEW = build/views/meadowlark_sync.lef
LEF_DEF = build/final/meadowlark_sync.def

check-lef: $(LEF_VIEW) $(LEF_DEF)
	python3 scripts/check_lef.py $(LEF_VIEW) $(LEF_DEF)

build/views/meadowlark_sync.lef: build/views/meadowlark_sync_fast.lib ;

# Checks
# The floorplan check also writes the utilization of each lane column.

check-floorplan: build/place/meadowlark_sync.def
	LAYOUT_DEF=build/place/meadowlark_sync.def FLOW_CONFIG=flow/config.mk COLUMNS_REPORT=build/place/columns.rpt \
	    $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl > build/place/check_floorplan.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|     |[0-9]+ checks)' build/place/check_floorplan.log; \
	    if [ $$status -ne 0 ]; then tail -3 build/place/check_floorplan.log; fi; \
	    if [ -s build/place/columns.rpt ]; then cat build/place/columns.rpt; fi; exit $$status

# Equivalence of the placed netlist with the RTL, in functional mode
equiv: build/equiv/proved

$(STAMPS)/equiv: build/place/meadowlark_sync.v $(RTL_FILES) $(shell cat $(RTL_FILES) 2>/dev/null) tools/equiv.tcl FORCE
	$(checksum)

build/equiv/proved: $(STAMPS)/equiv
	rm -f $@
	$(EQUIVALENCE) meadowlark_sync $(RTL_FILES) build/place/meadowlark_sync.v build/synth/stages build/equiv
	touch $@

# Constraints and taps of the placed design in every mode, by the sign-off
# command's early run
early: build/place/early.passed

$(STAMPS)/early: build/place/meadowlark_sync.def $(CONSTRAINTS) signoff/meadowlark_sync.toml FORCE
	$(checksum)

# Most of the early run is its exception audit of each mode at SS. With 8
# cores the three modes run side by side, which halves the run.
build/place/early.passed: $(STAMPS)/early
	rm -f $@
	signoff run -j 8 signoff/meadowlark_sync.toml --early build/place/meadowlark_sync.def
	touch $@

# The flow through placement with its checks, as CI runs it
ci-flow:
	@start=$$(date +%s); \
	    $(MAKE) --no-print-directory synth floorplan place check-floorplan scan-shift-placed equiv early; status=$$?; \
	    echo "ci-flow: $$([ $$status -eq 0 ] && echo passed || echo failed) after $$(( $$(date +%s) - start )) s"; \
	    exit $$status

# Capture-mode mask list, from the crossing report of the final layout, and
# the capture simulation of the final netlist at several trigger phases.
# The list is taken only from a crossing check that ran to its end, whatever
# its verdict, so the check's exit status is not read here.
CROSSINGS_OUT = build/signoff/crossings
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64,$(KIT_LEF)/$(macro).lef)

capture-mask: build/capture/mask_list.txt

$(STAMPS)/capture-mask: build/final/meadowlark_sync.gds scripts/capture_mask_list.py signoff/meadowlark_sync.toml FORCE
	$(checksum)

build/capture/mask_list.txt: $(STAMPS)/capture-mask
	rm -f $@
	-signoff run -j 4 signoff/meadowlark_sync.toml --only crossings --out $(CROSSINGS_OUT)
	mkdir -p build/capture
	python3 scripts/capture_mask_list.py --report $(CROSSINGS_OUT)/crossings/crossings.tsv \
	    --signoff-report $(CROSSINGS_OUT)/report.json --netlist $(CROSSINGS_OUT)/layout/final.v \
	    --lef $(CELL_LEFS) --out $@

capture: build/capture/mask_list.txt
	NETLIST=build/final/meadowlark_sync.v BUILD_DIR=build/tests tests/run_capture.sh

# Skew, insertion and the register files' clock lead and hold cells, in the
# functional and capture modes at both corners, the scan enable and scan mode
# trees at the slow corner, and the SLVT share of the final layout with the
# starting utilization of the floorplan

check-clocks: build/final/meadowlark_sync.gds
	$(OPENROAD_SCRIPT) scripts/check_clocks.tcl > build/final/check_clocks.log 2>&1; status=$$?; \
	    grep -v '^\[INFO' build/final/check_clocks.log; exit $$status

check-cells: build/final/meadowlark_sync.gds build/floorplan/meadowlark_sync.odb
	$(OPENROAD_SCRIPT) scripts/check_cells.tcl > build/final/check_cells.log 2>&1; status=$$?; \
	    grep -v '^\[INFO' build/final/check_cells.log; exit $$status

# Scan shift simulation through every chain, of the final netlist and, in
# CI, of the placed one

scan-shift:
	BUILD_DIR=build/tests tests/run_scan_shift.sh

scan-shift-placed:
	NETLIST=build/place/meadowlark_sync.v BUILD_DIR=build/tests/placed tests/run_scan_shift.sh

# Sign-off: every result from the RTL to the GDS and the views, the whole run
# of the sign-off command, and the project's own checks. Once the database is
# built, the whole run takes one lane on SIGNOFF_RUN_THREADS cores and the
# project's checks another beside it. Every step is run, its log is shown once
# both lanes are done, and the last line counts them. A step that leaves no
# exit status counts as failed.
SIGNOFF_STEPS = signoff-run scan-shift xcheck arbitration status-copy pulse-netlist capture check-clocks check-cells
SIGNOFF_LOGS = build/signoff_steps

# The run's main figures are held to runs/signoff.csv. After a change that
# moves them, make record writes the file anew, and it is committed with the
# change.
SIGNOFF_THREADS = 4

signoff-run:
	signoff run -j $(SIGNOFF_THREADS) signoff/meadowlark_sync.toml

record:
	signoff run -j $(SIGNOFF_THREADS) signoff/meadowlark_sync.toml --record

SIGNOFF_RUN_LANE = signoff-run
SIGNOFF_CHECK_LANE = views capture-mask $(filter-out signoff-run,$(SIGNOFF_STEPS))
SIGNOFF_RUN_THREADS = 12

signoff:
	@start=$$(date +%s); rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	    lane() { for step in "$$@"; do \
	        $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; \
	        echo $$? > $(SIGNOFF_LOGS)/$$step.status; done; }; \
	    lane final; \
	    echo "signoff: database built after $$(( $$(date +%s) - start )) s"; \
	    lane $(SIGNOFF_CHECK_LANE) & \
	    { $(MAKE) --no-print-directory SIGNOFF_THREADS=$(SIGNOFF_RUN_THREADS) $(SIGNOFF_RUN_LANE) \
	        > $(SIGNOFF_LOGS)/$(SIGNOFF_RUN_LANE).log 2>&1; \
	        echo $$? > $(SIGNOFF_LOGS)/$(SIGNOFF_RUN_LANE).status; } & wait; \
	    passed=0; failed=0; \
	    for step in final $(SIGNOFF_RUN_LANE) $(SIGNOFF_CHECK_LANE); do \
	        echo "signoff: $$step"; cat $(SIGNOFF_LOGS)/$$step.log; \
	        if [ "$$(cat $(SIGNOFF_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	    done; \
	    echo "signoff took $$(( $$(date +%s) - start )) s"; \
	    echo "signoff: $$passed passed, $$failed failed"; \
	    [ $$failed -eq 0 ]

# Model, simulations and the function checks of the sign-off command

model-test:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

pulse:
	BUILD_DIR=build/tests tests/run_pulse.sh

# The pulse test of the RTL and of the controllers in the final netlist,
# which writes the committed result
PULSE_NETLIST = build/final/meadowlark_sync.v
PULSE_RESULT = tests/pulse/result.rst
PULSE_BUILD = build/tests

pulse-netlist:
	libs=$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^[A-Z_]*: //p'); \
	    BUILD_DIR=$(PULSE_BUILD) PULSE_NETLIST=$(PULSE_NETLIST) PULSE_RESULT=$(PULSE_RESULT) PULSE_LIBS="$$libs" \
	    STA_SCRIPT="$(STA_SCRIPT)" tests/run_pulse.sh

xcheck:
	BUILD_DIR=build/tests tests/run_xcheck.sh

arbitration:
	BUILD_DIR=build/tests tests/run_arbitration.sh

status-copy:
	BUILD_DIR=build/tests tests/run_status_copy.sh

function:
	signoff run -j 4 signoff/meadowlark_sync.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

# Everything CI runs, in three lanes side by side: the flow through
# placement, the release's function checks, and the short tests. The lanes take 4 to 8 cores each. Every step is run,
# its log is shown once all lanes are done, and the last line counts them. A
# step that leaves no exit status counts as failed.
CI_FLOW_LANE = ci-flow
CI_FUNCTION_LANE = function
CI_TEST_LANE = model-test pulse xcheck arbitration status-copy
CI_STEPS = $(CI_TEST_LANE) $(CI_FUNCTION_LANE) $(CI_FLOW_LANE)
CI_LOGS = build/ci

ci:
	@start=$$(date +%s); rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	    lane() { for step in "$$@"; do \
	        $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; \
	        echo $$? > $(CI_LOGS)/$$step.status; done; }; \
	    lane $(CI_FLOW_LANE) & lane $(CI_FUNCTION_LANE) & lane $(CI_TEST_LANE) & wait; \
	    passed=0; failed=0; \
	    for step in $(CI_STEPS); do \
	        echo "ci: $$step"; cat $(CI_LOGS)/$$step.log; \
	        if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	        else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	    done; \
	    echo "ci took $$(( $$(date +%s) - start )) s"; \
	    echo "ci: $$passed passed, $$failed failed"; \
	    [ $$failed -eq 0 ]

clean:
	rm -rf build/stamps build/synth build/orfs build/floorplan build/place build/cts build/groute build/route build/eco build/final build/equiv
