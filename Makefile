# meadowlark_sync: synthesis, floorplan and placement
# Run from the project's root; outputs go to build/.

include tools/tools.mk

# The RTL file list: rtl/files.f, else the files of design.json
RTL_FILES ?= $(if $(wildcard rtl/files.f),rtl/files.f,build/synth/files.f)
NETLIST = build/synth/meadowlark_sync.v
CONSTRAINTS = $(wildcard constraints/*.sdc)
FLOW_FILES = $(wildcard flow/*)

.PHONY: synth floorplan place check-floorplan clean

# Synthesis

synth: $(NETLIST)

build/synth/files.f: design.json
	mkdir -p build/synth
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(NETLIST): $(RTL_FILES) $(shell cat $(RTL_FILES) 2>/dev/null) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p build/synth
	$(SYNTHESIZE) $(RTL_FILES) build/synth > build/synth/synth.log 2>&1 || (tail -20 build/synth/synth.log; exit 1)
	cat build/synth/cells.rpt

# Floorplan: outline, pins, scan flops, register files, taps and power grid

floorplan: build/floorplan/meadowlark_sync.odb

build/floorplan/meadowlark_sync.odb: $(NETLIST) $(CONSTRAINTS) $(FLOW_FILES)
	rm -rf $(ORFS_WORK) build/floorplan build/place
	mkdir -p $(ORFS_RESULTS) build/floorplan
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

# Placement: global placement by timing, repair and detailed placement

place: build/place/meadowlark_sync.def

build/place/meadowlark_sync.def: build/floorplan/meadowlark_sync.odb
	rm -rf build/place $(ORFS_RESULTS)/3_*
	mkdir -p build/place
	$(ORFS) place
	cp $(ORFS_RESULTS)/3_place.odb build/place/meadowlark_sync.odb
	cp $(ORFS_RESULTS)/3_place.def build/place/meadowlark_sync.def
	cp $(ORFS_WORK)/reports/asap7/meadowlark_sync/base/placed_timing.rpt build/place/timing.rpt
	LAYOUT_DEF=build/place/meadowlark_sync.def LAYOUT_PICTURE=build/place/meadowlark_sync.png \
	    $(OPENROAD_SCRIPT) flow/picture.tcl > build/place/picture.log 2>&1 \
	    || (tail -20 build/place/picture.log; exit 1)
	cat build/place/timing.rpt

# Checks

check-floorplan: build/place/meadowlark_sync.def
	LAYOUT_DEF=build/place/meadowlark_sync.def FLOW_CONFIG=flow/config.mk $(OPENROAD_SCRIPT) scripts/check_floorplan.tcl \
	    > build/place/check_floorplan.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|     |[0-9]+ checks)' build/place/check_floorplan.log; \
	    if [ $$status -ne 0 ]; then tail -3 build/place/check_floorplan.log; fi; exit $$status

# Simulation, bench and sign-off

clean:
	rm -rf build/synth build/orfs build/floorplan build/place
