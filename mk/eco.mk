# ECO REVISION
# The LOPS hold is a patch on the frozen RTL. It is applied to a copy under
# build/eco, so rtl/ and the base design's build stay as they are.

ECO_BUILD = build/eco
ECO_PATCH = eco/anti_windup.patch
ECO_DESIGN = design_eco.json
ECO_CASES = tests/cases/eco/p12
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')

# Each run of the design file's bench, its plusargs joined by commas
ECO_RUNS = $(shell python3 -c 'import json; print(" ".join(",".join(a.split()) for a in json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))')

.PHONY: eco-rtl eco-tb eco-run eco-cases-check eco-count eco-test eco-synth eco-layout eco-check-scan

# PATCHED COPY
# patch stops on any hunk that does not apply, so a change of the frozen files
# shows here rather than as a quietly different copy.
$(ECO_BUILD)/rtl/patched: $(CES_RTL) $(ECO_PATCH)
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)/rtl
	cp $(CES_RTL) $(ECO_BUILD)/rtl/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_BUILD) < $(ECO_PATCH)
	touch $@

eco-rtl: $(ECO_BUILD)/rtl/patched

# BENCH
$(ECO_BUILD)/tb/ces_tb: $(ECO_BUILD)/rtl/patched tb/ces_tb.sv $(TB_MODELS)
	mkdir -p $(ECO_BUILD)/tb
	$(TB_VERILATOR) --Mdir $(ECO_BUILD)/tb/obj -o ../ces_tb -I$(ECO_BUILD)/rtl $(TB_MODELS) $(ECO_RTL) tb/ces_tb.sv \
	  > $(ECO_BUILD)/tb/build.log 2>&1 || (tail -40 $(ECO_BUILD)/tb/build.log; false)

eco-tb: $(ECO_BUILD)/tb/ces_tb

# The runs that sign-off makes: the base runs whose cases the ECO model leaves
# unchanged, and the ECO revision's own cases.
eco-run: $(ECO_BUILD)/tb/ces_tb
	mkdir -p $(ECO_BUILD)/tb/logs
	@failed=0; \
	for run in $(ECO_RUNS); do \
	  name=$$(echo $$run | sed -E 's/.*test=([^,]*).*/\1/'); \
	  start=$$(date +%s%N); \
	  $(ECO_BUILD)/tb/ces_tb $$(echo $$run | tr , ' ') +period_ns=$(TB_PERIOD_NS) > $(ECO_BUILD)/tb/logs/$$name.log 2>&1; \
	  milliseconds=$$((($$(date +%s%N) - start) / 1000000)); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(ECO_BUILD)/tb/logs/$$name.log | tail -1); \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(ECO_BUILD)/tb/logs/$$name.log; then \
	    failed=$$((failed + 1)); verdict="BENCH FAIL"; \
	  fi; \
	  printf '%-24s %-10s %6d ms\n' "$$name" "$$verdict" "$$milliseconds"; \
	done; \
	echo "$$failed runs of the ECO revision failed"; \
	test $$failed -eq 0

# CASES
# Every case, regenerated with the ECO model, must equal its file in the ECO
# folder or, where it has none there, the base case. The second holds for
# every base case that leaves the hold bit clear, so those runs also show that
# the ECO revision with the bit clear is the base design.
eco-cases-check:
	rm -rf $(ECO_BUILD)/cases
	python3 model/gen_cases.py --paths 12 --anti-windup --out $(ECO_BUILD)/cases > /dev/null
	@for dir in $(ECO_BUILD)/cases/*/; do \
	  name=$$(basename $$dir); \
	  if [ -d $(ECO_CASES)/$$name ]; then expected=$(ECO_CASES)/$$name; else expected=tests/cases/p12/$$name; fi; \
	  diff -r -q $$dir $$expected > /dev/null || { echo "$$name differs from $$expected"; exit 1; }; \
	  echo "$$name equals $$expected"; \
	done
	@for dir in $(ECO_CASES)/*/; do \
	  [ -d $(ECO_BUILD)/cases/$$(basename $$dir) ] || { echo "$$dir has no generator"; exit 1; }; \
	done

# CELL COUNT
# The changed modules are synthesized alone, as the flow synthesizes the block,
# before and after the patch. Columns: module, generic gates before mapping, mapped cells,
# registers.
ECO_COUNT_MODULES = ces_pi ces_cfg

eco-count: $(ECO_BUILD)/rtl/patched
	rm -rf $(ECO_BUILD)/count
	@for module in $(ECO_COUNT_MODULES); do \
	  for revision in base eco; do \
	    if [ $$revision = base ]; then files="$(CES_RTL)"; else files="$(ECO_RTL)"; fi; \
	    mkdir -p $(ECO_BUILD)/count/$$revision/$$module; \
	    COUNT_TOP=$$module COUNT_OUT=$(ECO_BUILD)/count/$$revision/$$module COUNT_FILES="$$files" \
	      yosys -c eco/count_cells.tcl > $(ECO_BUILD)/count/$$revision/$$module/yosys.log 2>&1 \
	      || { tail -20 $(ECO_BUILD)/count/$$revision/$$module/yosys.log; exit 1; }; \
	    echo "$$revision $$(cat $(ECO_BUILD)/count/$$revision/$$module/cells.txt)"; \
	  done; \
	done

eco-test: eco-cases-check eco-run

# NETLIST FORM
# The ECO netlist is synthesized from a second copy, in which the hold selects
# the integrator's old value behind the adder instead of zeroing the step ahead
# of it. A zero step gives the old value and raises neither limit flag, so the
# two forms are equal, and sign-off's rtl check compares the final netlist
# with the patched RTL.
# The adder and its limits then keep their base cells, and the hold, about
# 60 gates, stays off the carry path.
ECO_SELECT_PATCH = eco/anti_windup_select.patch
ECO_SELECT_RTL = $(patsubst $(ECO_BUILD)/rtl/%,$(ECO_BUILD)/select/rtl/%,$(ECO_RTL))

$(ECO_BUILD)/select/rtl/patched: $(ECO_BUILD)/rtl/patched $(ECO_SELECT_PATCH)
	rm -rf $(ECO_BUILD)/select
	mkdir -p $(ECO_BUILD)/select/rtl
	cp $(ECO_RTL) $(ECO_BUILD)/select/rtl/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_BUILD)/select < $(ECO_SELECT_PATCH)
	touch $@

# LAYOUT
# The netlist form goes through the flow's synthesis, and eco/layout.py copies
# the changed registers' cones into a routed base database and routes the
# changed nets again. The final views and the GDS are made as in the flow.
# The base is this checkout's routed database, which make builds first, so
# that one command gives both revisions. Another routed base can be named, as
#   make eco-layout ECO_BASE=/path/to/flow/final/ces.odb
# and is then taken as it is.
ECO_BASE ?= $(FLOW_BUILD)/final/ces.odb
ECO_BASE_CHAINS ?= $(dir $(ECO_BASE))../place/scan_chains.txt
ECO_BASE_BUILD = $(filter $(FLOW_BUILD)/final/ces.odb,$(ECO_BASE))
ECO_FLOW = $(ECO_BUILD)/flow
ECO_LOGS = $(ECO_FLOW)/logs

# A fixed string hash keeps the order of the layout stage's sets, so that a
# second build repeats the first (eco_layout_16b).
ECO_HASH_SEED = 0

$(ECO_FLOW)/synth/inputs.sha256: $(ECO_BUILD)/select/rtl/patched FORCE
	@mkdir -p $(@D)
	@RTL_FILES="$(ECO_SELECT_RTL)" $(FLOW_STAMP) $@ --env RTL_FILES $(ECO_SELECT_RTL) flow/synth.tcl flow/abc_delay.script \
	  $(SETTINGS)/kit.tcl $(SETTINGS)/synth.tcl

$(ECO_FLOW)/synth/ces.v: $(ECO_FLOW)/synth/inputs.sha256
	mkdir -p $(ECO_LOGS)
	RTL_FILES="$(ECO_SELECT_RTL)" FLOW_BUILD=$(ECO_FLOW) yosys -c flow/synth.tcl > $(ECO_LOGS)/synth.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/synth.log; false)
	tail -4 $(ECO_FLOW)/synth/cells.txt

eco-synth: $(ECO_FLOW)/synth/ces.v

$(ECO_FLOW)/eco/inputs.sha256: $(ECO_FLOW)/synth/ces.v $(ECO_BASE_BUILD) FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ --value 'FLOW_PYTHON=$(FLOW_PYTHON)' --value 'PYTHONHASHSEED=$(ECO_HASH_SEED)' $(ECO_BASE) $(ECO_BASE_CHAINS) $(ECO_FLOW)/synth/ces.v \
	  eco/layout.py eco/settings.tcl flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl flow/report_loop.tcl flow/loop.tcl $(SETTINGS)/loop.tcl flow/wire_check.tcl $(FLOW_SDC) $(SETTINGS)/kit.tcl \
	  $(SETTINGS)/synth.tcl $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/grt.tcl $(SETTINGS)/route.tcl \
	  $(SETTINGS)/final.tcl $(SETTINGS)/scan.tcl

$(ECO_FLOW)/eco/routed.odb: $(ECO_FLOW)/eco/inputs.sha256
	PYTHONHASHSEED=$(ECO_HASH_SEED) $(FLOW_PYTHON) eco/layout.py --base $(ECO_BASE) --netlist $(ECO_FLOW)/synth/ces.v --chains $(ECO_BASE_CHAINS) \
	  --out $(ECO_FLOW)/eco > $(ECO_LOGS)/eco.log 2>&1 || (grep '^eco:' $(ECO_LOGS)/eco.log; tail -20 $(ECO_LOGS)/eco.log; false)
	cat $(ECO_FLOW)/eco/summary.rpt

$(ECO_FLOW)/antennas/inputs.sha256: $(ECO_FLOW)/eco/routed.odb FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(ECO_FLOW)/eco/routed.odb eco/antennas.tcl eco/settings.tcl flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl \
	  $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/grt.tcl $(SETTINGS)/route.tcl

$(ECO_FLOW)/eco/ces.odb: $(ECO_FLOW)/antennas/inputs.sha256
	ECO_OUT=$(ECO_FLOW)/eco $(FLOW_OPENROAD) eco/antennas.tcl > $(ECO_LOGS)/antennas.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/antennas.log; false)
	grep '^eco:' $(ECO_LOGS)/antennas.log

# REPAIR ON THE ROUTED ECO
# The new cones are repaired on placement and global-route parasitics, and
# on flow_14c the integrator read +0.443 ns there and -0.038 ns routed. One
# round of the base flow's ECO stage follows, with the settings of its last
# round (calibrated estimate, 0.2 ns setup margin), without the base's loop
# margin: the ECO revision's loop only has to meet the clock.
ECO_REPAIR_ROUND = 3

$(ECO_FLOW)/repair/inputs.sha256: $(ECO_FLOW)/eco/ces.odb FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) --value 'ECO_REPAIR_ROUND=$(ECO_REPAIR_ROUND)' --value 'LOOP_SETUP_MARGIN=0' \
	  $(ECO_FLOW)/eco/ces.odb flow/eco.tcl flow/loop.tcl $(SETTINGS)/loop.tcl flow/extract.tcl flow/rc_corners.tcl $(SETTINGS)/extract.tcl flow/wire_check.tcl flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl \
	  $(FLOW_SDC) $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/grt.tcl \
	  $(SETTINGS)/route.tcl $(SETTINGS)/eco.tcl $(SETTINGS)/diodes.tcl

$(ECO_FLOW)/repair/ces.odb: $(ECO_FLOW)/repair/inputs.sha256
	STAGE_INPUT=$(ECO_FLOW)/eco/ces.odb SPEF_PREFIX=$(ECO_FLOW)/repair/routed $(FLOW_OPENROAD) flow/extract.tcl \
	  > $(ECO_LOGS)/repair_extract.log 2>&1 || (tail -20 $(ECO_LOGS)/repair_extract.log; false)
	ECO_INPUT=$(ECO_FLOW)/eco/ces.odb ECO_OUT=$(ECO_FLOW)/repair ECO_ROUND=$(ECO_REPAIR_ROUND) LOOP_SETUP_MARGIN=0 \
	  $(FLOW_OPENROAD) flow/eco.tcl > $(ECO_LOGS)/repair.log 2>&1 || (tail -20 $(ECO_LOGS)/repair.log; false)
	grep "^eco:" $(ECO_LOGS)/repair.log

# REBUFFER CHAINS
# The layout stage's own repair leaves chains of rebuffer cells on the
# integrator's carry paths (eco_layout_16b), which this stage cuts down to
# their last cell.
$(ECO_FLOW)/unchain/inputs.sha256: $(ECO_FLOW)/repair/ces.odb FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(ECO_FLOW)/repair/ces.odb eco/unchain.tcl eco/settings.tcl flow/load.tcl \
	  flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/grt.tcl $(SETTINGS)/route.tcl

$(ECO_FLOW)/unchain/ces.odb: $(ECO_FLOW)/unchain/inputs.sha256
	UNCHAIN_INPUT=$(ECO_FLOW)/repair/ces.odb UNCHAIN_OUT=$(ECO_FLOW)/unchain $(FLOW_OPENROAD) eco/unchain.tcl \
	  > $(ECO_LOGS)/unchain.log 2>&1 || (tail -20 $(ECO_LOGS)/unchain.log; false)
	grep "^eco:" $(ECO_LOGS)/unchain.log

# The first repair round sized around the chains, so it runs once more on
# the database without them. Where the unchain stage found none, its database
# is the first round's and is taken as it is.
$(ECO_FLOW)/repair_2/inputs.sha256: $(ECO_FLOW)/unchain/ces.odb FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) --value 'ECO_REPAIR_ROUND=$(ECO_REPAIR_ROUND)' --value 'LOOP_SETUP_MARGIN=0' \
	  $(ECO_FLOW)/unchain/ces.odb flow/eco.tcl flow/loop.tcl $(SETTINGS)/loop.tcl flow/extract.tcl flow/rc_corners.tcl $(SETTINGS)/extract.tcl flow/wire_check.tcl flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl \
	  $(FLOW_SDC) $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl $(SETTINGS)/grt.tcl \
	  $(SETTINGS)/route.tcl $(SETTINGS)/eco.tcl $(SETTINGS)/diodes.tcl

$(ECO_FLOW)/repair_2/ces.odb: $(ECO_FLOW)/repair_2/inputs.sha256
	@if grep -q '^eco: 0 chains of ' $(ECO_LOGS)/unchain.log; then \
	  cp $(ECO_FLOW)/unchain/ces.odb $@; \
	  echo "eco: no rebuffer chains were cut, so the second round is not run" | tee $(ECO_LOGS)/repair_2.log; \
	else \
	  STAGE_INPUT=$(ECO_FLOW)/unchain/ces.odb SPEF_PREFIX=$(ECO_FLOW)/repair_2/routed $(FLOW_OPENROAD) flow/extract.tcl \
	    > $(ECO_LOGS)/repair_2_extract.log 2>&1 || { tail -20 $(ECO_LOGS)/repair_2_extract.log; exit 1; }; \
	  ECO_INPUT=$(ECO_FLOW)/unchain/ces.odb ECO_OUT=$(ECO_FLOW)/repair_2 ECO_ROUND=$(ECO_REPAIR_ROUND) LOOP_SETUP_MARGIN=0 \
	    $(FLOW_OPENROAD) flow/eco.tcl > $(ECO_LOGS)/repair_2.log 2>&1 || { tail -20 $(ECO_LOGS)/repair_2.log; exit 1; }; \
	  grep "^eco:" $(ECO_LOGS)/repair_2.log; \
	fi

# ANTENNA PINS LEFT
$(ECO_FLOW)/split/inputs.sha256: $(ECO_FLOW)/repair_2/ces.odb FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(ECO_FLOW)/repair_2/ces.odb flow/antenna_split.tcl flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl \
	  $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/grt.tcl $(SETTINGS)/route.tcl $(SETTINGS)/antenna.tcl

$(ECO_FLOW)/split/ces.odb: $(ECO_FLOW)/split/inputs.sha256
	SPLIT_INPUT=$(ECO_FLOW)/repair_2/ces.odb SPLIT_OUT=$(ECO_FLOW)/split $(FLOW_OPENROAD) flow/antenna_split.tcl \
	  > $(ECO_LOGS)/split.log 2>&1 || (tail -20 $(ECO_LOGS)/split.log; false)
	grep "^antenna:" $(ECO_LOGS)/split.log

# SRAM PIN DIODES
# The base's diodes come with its database, so only pins of nets that the ECO
# made or moved can need one.
$(ECO_FLOW)/diodes/inputs.sha256: $(ECO_FLOW)/split/ces.odb FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(ECO_FLOW)/split/ces.odb flow/sram_diodes.tcl flow/sram_diode_place.tcl flow/load.tcl flow/wire_scale.tcl \
	  $(SETTINGS)/wire_scale.tcl $(SETTINGS)/kit.tcl $(SETTINGS)/place.tcl $(SETTINGS)/grt.tcl $(SETTINGS)/route.tcl $(SETTINGS)/diodes.tcl

$(ECO_FLOW)/diodes/ces.odb: $(ECO_FLOW)/diodes/inputs.sha256
	DIODE_INPUT=$(ECO_FLOW)/split/ces.odb DIODE_OUT=$(ECO_FLOW)/diodes $(FLOW_OPENROAD) flow/sram_diodes.tcl \
	  > $(ECO_LOGS)/diodes.log 2>&1 || (tail -20 $(ECO_LOGS)/diodes.log; false)
	grep "^diodes:" $(ECO_LOGS)/diodes.log

$(ECO_FLOW)/final/inputs.sha256: $(ECO_FLOW)/diodes/ces.odb FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ $(STAMP_OPENROAD) $(ECO_FLOW)/diodes/ces.odb flow/final.tcl flow/rc_corners.tcl \
	  $(SETTINGS)/extract.tcl flow/report_loop.tcl flow/loop.tcl $(SETTINGS)/loop.tcl flow/load.tcl flow/wire_scale.tcl $(SETTINGS)/wire_scale.tcl $(FLOW_SDC) $(SETTINGS)/kit.tcl $(SETTINGS)/final.tcl

$(ECO_FLOW)/final/ces.odb: $(ECO_FLOW)/final/inputs.sha256
	FINAL_INPUT=$(ECO_FLOW)/diodes/ces.odb FLOW_BUILD=$(ECO_FLOW) $(FLOW_OPENROAD) flow/final.tcl > $(ECO_LOGS)/final.log 2>&1 \
	  || (tail -20 $(ECO_LOGS)/final.log; false)
	cat $(ECO_FLOW)/final/summary.rpt
	$(call wire_ratio,$(ECO_FLOW)/final/ces.odb,$(ECO_FLOW)/final/ces,$(ECO_FLOW)/final/wire_scale,--check $(SETTINGS)/wire_scale.tcl)

$(ECO_FLOW)/gds/inputs.sha256: $(ECO_FLOW)/final/ces.odb FORCE
	@mkdir -p $(@D)
	@$(FLOW_STAMP) $@ --env PYTHON_EXE --value 'GDS_EMPTY=$(GDS_EMPTY)' $(ECO_FLOW)/final/ces.def

$(ECO_FLOW)/final/ces.gds: $(ECO_FLOW)/gds/inputs.sha256
	$(call gds_stream,$(ECO_FLOW)/final,$(ECO_LOGS))

eco-layout: $(ECO_FLOW)/final/ces.gds

# The scan shift of the ECO revision, through the chain that the new register
# lengthens.
eco-check-scan:
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(ECO_FLOW)/final/ces.v \
	  SCAN_CHAINS=$(ECO_FLOW)/eco/scan_chains.txt CHECKS_BUILD=$(ECO_BUILD)/checks
