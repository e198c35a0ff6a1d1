# PHYSICAL FLOW
# Each stage reads the database of the stage before it and writes its own under
# build/flow. A stage rebuilds when the content of its inputs changes, not their
# dates, because a new checkout dates every file anew while build/ is kept. Its
# output depends only on its stamp (build/flow/STAGE/inputs.sha256), which is
# checked on every run and rewritten only when the hash of a script, settings
# file, SDC, RTL file, the earlier stage's database or a setting of the tools'
# environment differs. A stage that writes the same database again therefore
# leaves the later stages alone. Recipes are not hashed, so after a recipe
# change the stage is rebuilt by deleting its stamp.

FLOW_BUILD = build/flow
FLOW_LOGS = $(FLOW_BUILD)/logs
FLOW_OPENROAD = openroad -threads 4 -no_init -exit
FLOW_PYTHON = openroad -threads 4 -no_init -python -exit

# The RTL list is the one that sign-off reads.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

SETTINGS = flow/settings
FLOW_SDC = constraints/ces.sdc constraints/ces_func_budgets.sdc constraints/ces_common.sdc

FLOW_STAMP = python3 flow/stamp.py --env PDK_ROOT --env FLOW_HOME
STAMP_OPENROAD = --value 'FLOW_OPENROAD=$(FLOW_OPENROAD)'

.PHONY: synth floorplan pdn place place-check place-congestion cts grt route eco antenna retap diodes final gds flow flow-clean FORCE

# SYNTHESIS
$(FLOW_BUILD)/synth/inputs.sha256: FORCE
	@$(FLOW_STAMP) $@ --env RTL_FILES $(RTL_FILES) flow/synth.tcl flow/abc_delay.script \
	  $(SETTINGS)/kit.tcl $(SETTINGS)/synth.tcl

$(FLOW_BUILD)/synth/ces.v: $(FLOW_BUILD)/synth/inputs.sha256
	mkdir -p $(FLOW_LOGS)
	yosys -c flow/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || (tail -20 $(FLOW_LOGS)/synth.log; false)
	tail -4 $(FLOW_BUILD)/synth/cells.txt

synth: $(FLOW_BUILD)/synth/ces.v

# FLOORPLAN, PINS AND SCAN REGISTERS
$(FLOW_BUILD)/floorplan/inputs.sha256: $(FLOW_BUILD)/synth/ces.v FORCE
	@$(FLOW_STAMP) $@ --value 'FLOW_PYTHON=$(FLOW_PYTHON)' $(FLOW_BUILD)/synth/ces.v flow/floorplan.py \
	  $(SETTINGS)/kit.tcl $(SETTINGS)/synth.tcl $(SETTINGS)/floorplan.tcl

$(FLOW_BUILD)/floorplan/ces.odb: $(FLOW_BUILD)/floorplan/inputs.sha256
	$(FLOW_PYTHON) flow/floorplan.py > $(FLOW_LOGS)/floorplan.log 2>&1 || (tail -20 $(FLOW_LOGS)/floorplan.log; false)
	cat $(FLOW_BUILD)/floorplan/utilization.txt

floorplan: $(FLOW_BUILD)/floorplan/ces.odb

# POWER GRID
$(FLOW_BUILD)/pdn/inputs.sha256: $(FLOW_BUILD)/floorplan/ces.odb FORCE
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(FLOW_BUILD)/floorplan/ces.odb flow/pdn.tcl \
	  $(SETTINGS)/kit.tcl $(SETTINGS)/pdn.tcl

$(FLOW_BUILD)/pdn/ces.odb: $(FLOW_BUILD)/pdn/inputs.sha256
	$(FLOW_OPENROAD) flow/pdn.tcl > $(FLOW_LOGS)/pdn.log 2>&1 || (tail -20 $(FLOW_LOGS)/pdn.log; false)

pdn: $(FLOW_BUILD)/pdn/ces.odb

# PLACEMENT
$(FLOW_BUILD)/place/inputs.sha256: $(FLOW_BUILD)/pdn/ces.odb FORCE
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(FLOW_BUILD)/pdn/ces.odb flow/place.tcl flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl flow/scan_stitch.tcl \
	  flow/picture.py $(FLOW_SDC) $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/scan.tcl

$(FLOW_BUILD)/place/ces.odb: $(FLOW_BUILD)/place/inputs.sha256
	$(FLOW_OPENROAD) flow/place.tcl > $(FLOW_LOGS)/place.log 2>&1 || (tail -20 $(FLOW_LOGS)/place.log; false)
	$(PYTHON_EXE) flow/picture.py $(FLOW_BUILD)/place/ces.def $(FLOW_BUILD)/place/ces.png
	cat $(FLOW_BUILD)/place/summary.rpt

place: $(FLOW_BUILD)/place/ces.odb

# CLOCK TREE
$(FLOW_BUILD)/cts/inputs.sha256: $(FLOW_BUILD)/place/ces.odb FORCE
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(FLOW_BUILD)/place/ces.odb flow/cts.tcl flow/report_loop.tcl flow/loop.tcl $(SETTINGS)/loop.tcl flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl \
	  $(FLOW_SDC) $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl

$(FLOW_BUILD)/cts/ces.odb: $(FLOW_BUILD)/cts/inputs.sha256
	$(FLOW_OPENROAD) flow/cts.tcl > $(FLOW_LOGS)/cts.log 2>&1 || (tail -20 $(FLOW_LOGS)/cts.log; false)
	cat $(FLOW_BUILD)/cts/sram_offsets.rpt $(FLOW_BUILD)/cts/summary.rpt

cts: $(FLOW_BUILD)/cts/ces.odb

# GLOBAL ROUTE, REPAIR AND FILL
$(FLOW_BUILD)/grt/inputs.sha256: $(FLOW_BUILD)/cts/ces.odb FORCE
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) --env GRT_ALLOW_OVERFLOW $(FLOW_BUILD)/cts/ces.odb flow/grt.tcl \
	  flow/report_loop.tcl flow/loop.tcl $(SETTINGS)/loop.tcl flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl $(FLOW_SDC) $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl \
	  $(SETTINGS)/grt.tcl flow/sram_diode_place.tcl $(SETTINGS)/diodes.tcl

$(FLOW_BUILD)/grt/ces.odb: $(FLOW_BUILD)/grt/inputs.sha256
	$(FLOW_OPENROAD) flow/grt.tcl > $(FLOW_LOGS)/grt.log 2>&1 || (tail -20 $(FLOW_LOGS)/grt.log; false)
	cat $(FLOW_BUILD)/grt/summary.rpt

grt: $(FLOW_BUILD)/grt/ces.odb

# DETAILED ROUTE
# The route starts from the global route's guides as well as its database.
$(FLOW_BUILD)/route/inputs.sha256: $(FLOW_BUILD)/grt/ces.odb FORCE
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(FLOW_BUILD)/grt/ces.odb $(FLOW_BUILD)/grt/ces.guide flow/route.tcl \
	  flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl $(FLOW_SDC) $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/grt.tcl $(SETTINGS)/route.tcl

$(FLOW_BUILD)/route/ces.odb: $(FLOW_BUILD)/route/inputs.sha256
	$(FLOW_OPENROAD) flow/route.tcl > $(FLOW_LOGS)/route.log 2>&1 || (tail -20 $(FLOW_LOGS)/route.log; false)
	tail -3 $(FLOW_BUILD)/route/antenna.rpt

route: $(FLOW_BUILD)/route/ces.odb

# ECO REPAIR ON THE ROUTED DATABASE
$(FLOW_BUILD)/eco/inputs.sha256: $(FLOW_BUILD)/route/ces.odb FORCE
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(FLOW_BUILD)/route/ces.odb flow/eco.tcl flow/loop.tcl $(SETTINGS)/loop.tcl flow/extract.tcl flow/rc_corners.tcl $(SETTINGS)/extract.tcl flow/wire_check.tcl \
	  flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl $(FLOW_SDC) $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/grt.tcl \
	  $(SETTINGS)/route.tcl $(SETTINGS)/eco.tcl $(SETTINGS)/diodes.tcl

# Three rounds, each with its own extraction: round 1 on the routed database in
# build/flow/eco/round_1, round 2 on round 1's database in build/flow/eco/round_2,
# round 3 on round 2's in build/flow/eco. Each round is a target of its own, so
# that a stopped run starts again from the round that did not finish.
ECO_ROUND = mkdir -p $(2) && \
	STAGE_INPUT=$(1) SPEF_PREFIX=$(2)/routed $(FLOW_OPENROAD) flow/extract.tcl \
	  > $(FLOW_LOGS)/eco_extract_$(3).log 2>&1 || (tail -20 $(FLOW_LOGS)/eco_extract_$(3).log; false) && \
	ECO_INPUT=$(1) ECO_OUT=$(2) ECO_ROUND=$(3) $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_LOGS)/eco_$(3).log 2>&1 \
	  || (tail -20 $(FLOW_LOGS)/eco_$(3).log; false) && \
	grep "^eco:" $(FLOW_LOGS)/eco_$(3).log && tail -3 $(2)/antenna.rpt

$(FLOW_BUILD)/eco/round_1/ces.odb: $(FLOW_BUILD)/eco/inputs.sha256
	$(call ECO_ROUND,$(FLOW_BUILD)/route/ces.odb,$(FLOW_BUILD)/eco/round_1,1)

$(FLOW_BUILD)/eco/round_2/ces.odb: $(FLOW_BUILD)/eco/round_1/ces.odb
	$(call ECO_ROUND,$(FLOW_BUILD)/eco/round_1/ces.odb,$(FLOW_BUILD)/eco/round_2,2)

$(FLOW_BUILD)/eco/ces.odb: $(FLOW_BUILD)/eco/round_2/ces.odb
	$(call ECO_ROUND,$(FLOW_BUILD)/eco/round_2/ces.odb,$(FLOW_BUILD)/eco,3)

eco: $(FLOW_BUILD)/eco/ces.odb

# ANTENNA PINS LEFT
# A gate input that the ECO rounds' diodes did not mend gets a buffer beside it
# (flow/antenna_split.tcl); with no violation left the database passes unchanged.
# The stage fails when a violation or a router violation remains.
$(FLOW_BUILD)/antenna/inputs.sha256: $(FLOW_BUILD)/eco/ces.odb FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(FLOW_BUILD)/eco/ces.odb flow/antenna_split.tcl flow/load.tcl flow/wire_scale.tcl \
	  $(SETTINGS)/wire_scale.tcl $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/grt.tcl $(SETTINGS)/route.tcl $(SETTINGS)/antenna.tcl

$(FLOW_BUILD)/antenna/ces.odb: $(FLOW_BUILD)/antenna/inputs.sha256
	SPLIT_INPUT=$(FLOW_BUILD)/eco/ces.odb SPLIT_OUT=$(FLOW_BUILD)/antenna $(FLOW_OPENROAD) flow/antenna_split.tcl \
	  > $(FLOW_LOGS)/antenna.log 2>&1 || (tail -20 $(FLOW_LOGS)/antenna.log; false)
	grep "^antenna:" $(FLOW_LOGS)/antenna.log

antenna: $(FLOW_BUILD)/antenna/ces.odb

# SRAM CLOCK TAPS
# A tap whose routed offset falls under the window moves one level towards the
# root (flow/sram_retap.tcl), timed on an extraction of the antenna stage's
# database in a session of its own; with no tap to move the database passes
# unchanged.
$(FLOW_BUILD)/retap/inputs.sha256: $(FLOW_BUILD)/antenna/ces.odb FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(FLOW_BUILD)/antenna/ces.odb flow/sram_retap.tcl flow/extract.tcl flow/rc_corners.tcl \
	  $(SETTINGS)/extract.tcl flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl $(FLOW_SDC) $(SETTINGS)/kit.tcl \
	  $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/grt.tcl $(SETTINGS)/route.tcl $(SETTINGS)/retap.tcl

$(FLOW_BUILD)/retap/ces.odb: $(FLOW_BUILD)/retap/inputs.sha256
	STAGE_INPUT=$(FLOW_BUILD)/antenna/ces.odb SPEF_PREFIX=$(FLOW_BUILD)/retap/input $(FLOW_OPENROAD) flow/extract.tcl \
	  > $(FLOW_LOGS)/retap_extract.log 2>&1 || (tail -20 $(FLOW_LOGS)/retap_extract.log; false)
	RETAP_INPUT=$(FLOW_BUILD)/antenna/ces.odb RETAP_SPEF=$(FLOW_BUILD)/retap/input RETAP_OUT=$(FLOW_BUILD)/retap \
	  $(FLOW_OPENROAD) flow/sram_retap.tcl > $(FLOW_LOGS)/retap.log 2>&1 || (tail -20 $(FLOW_LOGS)/retap.log; false)
	cat $(FLOW_BUILD)/retap/retap.rpt
	grep '^retap:' $(FLOW_LOGS)/retap.log

retap: $(FLOW_BUILD)/retap/ces.odb

# SRAM PIN DIODES AFTER THE RETAP
# The same pass again, for SRAM inputs and driven gates that the ECO rounds
# and the retap moved onto new nets; pins that have a diode pass unchanged.
$(FLOW_BUILD)/diodes/inputs.sha256: $(FLOW_BUILD)/retap/ces.odb FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(FLOW_BUILD)/retap/ces.odb flow/sram_diodes.tcl flow/sram_diode_place.tcl flow/load.tcl flow/wire_scale.tcl \
	  $(SETTINGS)/wire_scale.tcl $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/grt.tcl $(SETTINGS)/route.tcl $(SETTINGS)/diodes.tcl

$(FLOW_BUILD)/diodes/ces.odb: $(FLOW_BUILD)/diodes/inputs.sha256
	DIODE_INPUT=$(FLOW_BUILD)/retap/ces.odb DIODE_OUT=$(FLOW_BUILD)/diodes $(FLOW_OPENROAD) flow/sram_diodes.tcl \
	  > $(FLOW_LOGS)/diodes.log 2>&1 || (tail -20 $(FLOW_LOGS)/diodes.log; false)
	grep "^diodes:" $(FLOW_LOGS)/diodes.log

diodes: $(FLOW_BUILD)/diodes/ces.odb

# WIRE SCALE
# Extracted over estimated wire capacitance of a routed database. Arguments:
# database, its SPEF prefix, output folder, then --check with the settings in
# use, or --write with the settings to make. The final stage checks the scale
# in use against its own extraction and fails on drift.
define wire_ratio
	mkdir -p $(3)
	DB=$(1) MODE=placement OUT=$(3)/placement.tsv $(FLOW_OPENROAD) scripts/wire_caps.tcl \
	  > $(3)/placement.log 2>&1 || (tail -20 $(3)/placement.log; false)
	DB=$(1) MODE=extracted SPEF_PREFIX=$(2) OUT=$(3)/extracted.tsv $(FLOW_OPENROAD) scripts/wire_caps.tcl \
	  > $(3)/extracted.log 2>&1 || (tail -20 $(3)/extracted.log; false)
	python3 scripts/wire_scale.py --extracted $(3)/extracted.tsv --placement $(3)/placement.tsv \
	  $(4) | tee $(3)/table.txt; exit $${PIPESTATUS[0]}
endef

# The flow's scale comes from a routed run: its detailed route with the SRAM
# pin diodes, the first ECO round's extraction of it, and its global route
# read again.
WIRE_SCALE_RUN ?= $(error WIRE_SCALE_RUN names the run measured)
.PHONY: wire-scale
wire-scale:
	test -f $(FLOW_BUILD)/eco/round_1/routed_slow.spef
	mkdir -p build/wire_scale
	DB=$(FLOW_BUILD)/grt/ces.odb MODE=global_route OUT=build/wire_scale/global_route.tsv $(FLOW_OPENROAD) \
	  scripts/wire_caps.tcl > build/wire_scale/global_route.log 2>&1 || (tail -20 build/wire_scale/global_route.log; false)
	$(call wire_ratio,$(FLOW_BUILD)/route/ces.odb,$(FLOW_BUILD)/eco/round_1/routed,build/wire_scale,\
	  --global-route build/wire_scale/global_route.tsv --run "$(WIRE_SCALE_RUN)" --write $(SETTINGS)/wire_scale.tcl)

# FINAL VIEWS AND REPORTS
$(FLOW_BUILD)/final/inputs.sha256: $(FLOW_BUILD)/diodes/ces.odb FORCE
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(FLOW_BUILD)/diodes/ces.odb flow/final.tcl flow/rc_corners.tcl $(SETTINGS)/extract.tcl flow/report_loop.tcl flow/loop.tcl $(SETTINGS)/loop.tcl flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl \
	  $(FLOW_SDC) $(SETTINGS)/kit.tcl $(SETTINGS)/final.tcl

$(FLOW_BUILD)/final/ces.odb: $(FLOW_BUILD)/final/inputs.sha256
	FINAL_INPUT=$(FLOW_BUILD)/diodes/ces.odb $(FLOW_OPENROAD) flow/final.tcl > $(FLOW_LOGS)/final.log 2>&1 || (tail -20 $(FLOW_LOGS)/final.log; false)
	cat $(FLOW_BUILD)/final/summary.rpt
	$(call wire_ratio,$(FLOW_BUILD)/final/ces.odb,$(FLOW_BUILD)/final/ces,$(FLOW_BUILD)/final/wire_scale,--check $(SETTINGS)/wire_scale.tcl)

final: $(FLOW_BUILD)/final/ces.odb

# GDS
# The DEF's cells are replaced by the kit's layouts. KLayout reads the LEFs
# named in a technology file written for this run.
KIT_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS = $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef \
  $(KIT_SRAM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $(KIT_SRAM)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
GDS_CELLS = $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds \
  $(KIT_SRAM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds $(KIT_SRAM)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The merge reads the final DEF, written beside the final database.
# Arguments: final stage folder, log folder.
define gds_stream
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/sg13g2.lyt \
	  --output $(1)/ces.lyt --lef-files $(GDS_LEFS) --reference-dir $(1) \
	  --map-files $(KIT_PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz -rd design_name=ces -rd in_def=$(1)/ces.def -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$(1)/ces.gds -rd tech_file=$(1)/ces.lyt \
	  -rd layer_map=$(KIT_PLATFORM)/sg13g2.map \
	  -r $(FLOW_HOME)/util/def2stream.py > $(2)/gds.log 2>&1 || (tail -20 $(2)/gds.log; false)
endef

$(FLOW_BUILD)/gds/inputs.sha256: $(FLOW_BUILD)/final/ces.odb FORCE
	@$(FLOW_STAMP) $@ --env PYTHON_EXE --value 'GDS_EMPTY=$(GDS_EMPTY)' $(FLOW_BUILD)/final/ces.def

$(FLOW_BUILD)/final/ces.gds: $(FLOW_BUILD)/gds/inputs.sha256
	$(call gds_stream,$(FLOW_BUILD)/final,$(FLOW_LOGS))

gds: $(FLOW_BUILD)/final/ces.gds

flow: gds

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

# CORRELATION WITH SIGN-OFF
# The flow's func-mode slack on one routed database, with the nominal
# extraction and with sign-off's corners, beside sign-off's figures for it.
CORRELATION_DB ?= $(FLOW_BUILD)/final/ces.odb
CORRELATION_SIGNOFF ?= build/signoff/ces
CORRELATION_BUILD = build/correlation
CORRELATION_TABLE = $(CORRELATION_BUILD)/table.txt

.PHONY: correlation
correlation:
	mkdir -p $(CORRELATION_BUILD)
	STAGE_INPUT=$(CORRELATION_DB) SPEF_PREFIX=$(CORRELATION_BUILD)/ces $(FLOW_OPENROAD) flow/extract.tcl \
	  > $(CORRELATION_BUILD)/extract.log 2>&1 || (tail -20 $(CORRELATION_BUILD)/extract.log; false)
	echo "reading constraints corners_per_session corner setup_wns setup_tns hold_wns hold_tns" > $(CORRELATION_TABLE)
	for reading in "nominal constraints/ces.sdc slow+fast" "corners constraints/ces.sdc slow+fast" \
	    "corners constraints/ces_func.sdc slow+fast" "corners constraints/ces_func.sdc slow" \
	    "corners constraints/ces_func.sdc fast"; do \
	  set -- $$reading; \
	  log=$(CORRELATION_BUILD)/$$1_$$(basename $$2 .sdc)_$$3.log; \
	  READING=$$1 SDC=$$2 CORNERS="$${3/+/ }" DB=$(CORRELATION_DB) SPEF_PREFIX=$(CORRELATION_BUILD)/ces \
	    TABLE=$(CORRELATION_TABLE) $(FLOW_OPENROAD) scripts/correlation.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	done
	READING=signoff SIGNOFF=$(CORRELATION_SIGNOFF) TABLE=$(CORRELATION_TABLE) $(FLOW_OPENROAD) scripts/correlation.tcl \
	  > $(CORRELATION_BUILD)/signoff.log 2>&1 || (tail -20 $(CORRELATION_BUILD)/signoff.log; false)
	column -t $(CORRELATION_TABLE)
