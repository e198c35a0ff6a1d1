# PHYSICAL FLOW
# Each stage reads the database of the stage before it and writes its own under
# build/flow, so make restarts at the first stage whose inputs changed.

FLOW_BUILD = build/flow
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_OPENROAD = openroad -threads 4 -no_init -exit
FLOW_PYTHON = openroad -threads 4 -no_init -python -exit

# The RTL list is the one that sign-off reads.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

FLOW_CONFIG = flow/config.tcl
FLOW_SDC = constraints/ces.sdc constraints/ces_func_budgets.sdc constraints/ces_common.sdc

.PHONY: synth floorplan pdn place place-check place-congestion flow-clean

# SYNTHESIS
$(FLOW_BUILD)/synth/ces.v: $(RTL_FILES) flow/synth.tcl flow/abc_delay.script $(FLOW_CONFIG)
	mkdir -p $(FLOW_LOGS)
	yosys -c flow/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/synth.log; false)
	tail -4 $(FLOW_BUILD)/synth/cells.txt

synth: $(FLOW_BUILD)/synth/ces.v

# FLOORPLAN, PINS AND SCAN REGISTERS
$(FLOW_BUILD)/floorplan/ces.odb: $(FLOW_BUILD)/synth/ces.v flow/floorplan.py $(FLOW_CONFIG)
	$(FLOW_PYTHON) flow/floorplan.py > $(FLOW_LOGS)/floorplan.log 2>&1 || (tail -20 $(FLOW_LOGS)/floorplan.log; false)
	cat $(FLOW_BUILD)/floorplan/utilization.txt

floorplan: $(FLOW_BUILD)/floorplan/ces.odb

# POWER GRID
$(FLOW_BUILD)/pdn/ces.odb: $(FLOW_BUILD)/floorplan/ces.odb flow/pdn.tcl $(FLOW_CONFIG)
	$(FLOW_OPENROAD) flow/pdn.tcl > $(FLOW_LOGS)/pdn.log 2>&1 || (tail -20 $(FLOW_LOGS)/pdn.log; false)

pdn: $(FLOW_BUILD)/pdn/ces.odb

# PLACEMENT
$(FLOW_BUILD)/place/ces.odb: $(FLOW_BUILD)/pdn/ces.odb flow/place.tcl flow/load.tcl flow/scan_stitch.tcl \
    flow/picture.py $(FLOW_SDC) $(FLOW_CONFIG)
	$(FLOW_OPENROAD) flow/place.tcl > $(FLOW_LOGS)/place.log 2>&1 || (tail -20 $(FLOW_LOGS)/place.log; false)
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/place/ces.def $(FLOW_BUILD)/place/ces.png
	cat $(FLOW_BUILD)/place/summary.rpt

place: $(FLOW_BUILD)/place/ces.odb

# Both sign-off modes are read on the placed design, the supplies and the
# placement are checked, and the layout is held to the floorplan and scan targets.
place-check: $(FLOW_BUILD)/place/ces.odb
	for mode in func shift; do \
	  MODE=$$mode $(FLOW_OPENROAD) flow/check_constraints.tcl > $(FLOW_LOGS)/check_$$mode.log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/check_$$mode.log; exit 1; }; \
	  tail -1 $(FLOW_LOGS)/check_$$mode.log; \
	done
	$(FLOW_OPENROAD) flow/check_supply.tcl > $(FLOW_LOGS)/check_supply.log 2>&1 \
	  || { tail -20 $(FLOW_LOGS)/check_supply.log; exit 1; }
	tail -1 $(FLOW_LOGS)/check_supply.log
	$(FLOW_PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/place/ces.odb

flow-clean:
	rm -rf $(FLOW_BUILD)

# A trial global route for congestion, outside CI.
place-congestion: $(FLOW_BUILD)/place/ces.odb flow/congestion.tcl
	$(FLOW_OPENROAD) flow/congestion.tcl > $(FLOW_LOGS)/congestion.log 2>&1 || (tail -20 $(FLOW_LOGS)/congestion.log; false)
	grep -A12 "Final congestion report" $(FLOW_LOGS)/congestion.log
