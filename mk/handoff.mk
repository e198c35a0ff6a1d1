# HAND-OFF
# Each revision is gathered in build/handoff/REVISION from its own flow folder
# and sign-off report. The text views that rebuild exactly (constraints, pin
# order, LEF, Liberty) are also committed under handoff/REVISION, and sign-off
# compares the two ([[rebuilt]]). After new final runs,
#   make handoff-refresh HANDOFF_RUN=flow_15a HANDOFF_ECO_RUN=eco_15a
# builds the hand-off again and leaves the new views and the manifest in the
# checkout to be committed. HANDOFF_REVISIONS=base limits it to the base
# design while the ECO revision has no routed database. Any finished flow
# folder can be given, for example HANDOFF_FLOW=/path/to/build/flow, or the
# final stage's folder alone (HANDOFF_FINAL, HANDOFF_ECO_FINAL), which holds
# the database and its SPEF of each corner.

HANDOFF_BUILD = build/handoff
HANDOFF_COMMITTED = handoff
HANDOFF_REVISIONS ?= base eco
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift
HANDOFF_VIEWS = constraints lef lib framer_pins.txt
HANDOFF_OPENROAD = openroad -threads 4 -no_init -no_splash -exit
HANDOFF_PYTHON = openroad -threads 4 -no_init -no_splash -python -exit

# Sources and run names by revision
HANDOFF_FLOW ?= build/flow
HANDOFF_FINAL ?= $(HANDOFF_FLOW)/final
HANDOFF_SIGNOFF ?= build/signoff/ces/report.json
HANDOFF_RUN ?=
HANDOFF_ECO_FLOW ?= build/eco/flow
HANDOFF_ECO_FINAL ?= $(HANDOFF_ECO_FLOW)/final
HANDOFF_ECO_SIGNOFF ?= build/signoff/ces_eco/report.json
HANDOFF_ECO_RUN ?=
handoff_final_base = $(HANDOFF_FINAL)
handoff_final_eco = $(HANDOFF_ECO_FINAL)
handoff_signoff_base = $(HANDOFF_SIGNOFF)
handoff_signoff_eco = $(HANDOFF_ECO_SIGNOFF)
handoff_run_base = $(HANDOFF_RUN)
handoff_run_eco = $(HANDOFF_ECO_RUN)

.PHONY: handoff handoff-views handoff-named handoff-refresh handoff-check handoff-check-fault \
  handoff-sdc handoff-sdc-fault

handoff-views: $(addprefix handoff-views-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# PLAIN CONSTRAINTS
# The mode files count port budgets from the sign-off helper's mean clock
# arrival, which the chip cannot source. Each mode is written out flat at
# each corner, in a session of its own, with that arrival as numbers from the
# final database's tree and parasitics. Every port's arrival or required time
# under the plain file, read alone, must then match the mode file's within
# 1 ps. A mode whose files come out the same at every corner keeps one.
# Arguments: final stage folder, constraints folder, log folder.
define handoff_sdc
	mkdir -p $(2) $(3)
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    sdc=$(2)/ces_$${mode}_$${corner%%_*}.sdc; ports=$(3)/ports_$${mode}_$$corner.txt; \
	    HANDOFF_FINAL=$(1) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_OUT=$$sdc HANDOFF_PORTS=$$ports \
	      $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(3)/sdc_$${mode}_$$corner.log 2>&1 \
	      || { $(CHECKS_SHOW) $(3)/sdc_$${mode}_$$corner.log | tail -20; exit 1; }; \
	    HANDOFF_FINAL=$(1) HANDOFF_CORNER=$$corner HANDOFF_SDC=$$sdc HANDOFF_PORTS=$$ports \
	      $(HANDOFF_OPENROAD) scripts/check_handoff_sdc.tcl > $(3)/sdc_check_$${mode}_$$corner.log 2>&1 \
	      || { $(CHECKS_SHOW) $(3)/sdc_check_$${mode}_$$corner.log | tail -20; exit 1; }; \
	    echo "$$mode: $$(grep '^check_handoff_sdc' $(3)/sdc_check_$${mode}_$$corner.log)"; \
	  done; \
	  files=($(foreach corner,$(HANDOFF_CORNERS),$(2)/ces_$${mode}_$(firstword $(subst _, ,$(corner))).sdc)); \
	  if [ $$(for file in "$${files[@]}"; do tail -n +2 $$file | sha256sum; done | sort -u | wc -l) -eq 1 ]; then \
	    sed -e '1s/ at [^;]*;/ at every corner;/' $${files[0]} > $(2)/ces_$$mode.sdc; \
	    rm -f "$${files[@]}"; \
	    echo "$$mode: one file for every corner"; \
	  fi; \
	done
endef

HANDOFF_SDC_BUILD = $(HANDOFF_BUILD)/sdc

handoff-sdc:
	@test -f $(HANDOFF_FINAL)/ces.odb || { echo "handoff: no final database in $(HANDOFF_FINAL)"; exit 1; }
	rm -rf $(HANDOFF_SDC_BUILD)
	$(call handoff_sdc,$(HANDOFF_FINAL),$(HANDOFF_SDC_BUILD)/constraints,$(HANDOFF_SDC_BUILD)/logs)

# The functional file of the slow corner, with the switch core's input budget
# left at 3.4 ns as the helper gives it before the tree is built, and the fast
# corner's file read at the slow corner, must both fail the port comparison.
HANDOFF_SDC_FAULT = $(HANDOFF_BUILD)/faults/sdc

handoff-sdc-fault:
	@test -f $(HANDOFF_SDC_BUILD)/constraints/ces_func_slow.sdc \
	  || { echo "handoff: no plain constraints in $(HANDOFF_SDC_BUILD); make handoff-sdc first"; exit 1; }
	rm -rf $(HANDOFF_SDC_FAULT)
	mkdir -p $(HANDOFF_SDC_FAULT)
	sed -E 's/^(set_input_delay -clock core_clk -max )[-0-9.]+( \$$switch_inputs)$$/\13.4000\2/' \
	  $(HANDOFF_SDC_BUILD)/constraints/ces_func_slow.sdc > $(HANDOFF_SDC_FAULT)/no_arrival.sdc
	! diff $(HANDOFF_SDC_BUILD)/constraints/ces_func_slow.sdc $(HANDOFF_SDC_FAULT)/no_arrival.sdc
	cp $(HANDOFF_SDC_BUILD)/logs/ports_func_slow_1p08V_125C.txt $(HANDOFF_SDC_FAULT)/ports_func_slow_1p08V_125C.txt
	! HANDOFF_FINAL=$(HANDOFF_FINAL) HANDOFF_CORNER=slow_1p08V_125C HANDOFF_SDC=$(HANDOFF_SDC_FAULT)/no_arrival.sdc \
	  HANDOFF_PORTS=$(HANDOFF_SDC_FAULT)/ports_func_slow_1p08V_125C.txt \
	  $(HANDOFF_OPENROAD) scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC_FAULT)/no_arrival.log 2>&1
	grep -m3 '^FAIL .*: input s_axis_tdata\[0\] (core_clk ^)' $(HANDOFF_SDC_FAULT)/no_arrival.log
	grep '^check_handoff_sdc' $(HANDOFF_SDC_FAULT)/no_arrival.log
	! HANDOFF_FINAL=$(HANDOFF_FINAL) HANDOFF_CORNER=slow_1p08V_125C HANDOFF_SDC=$(HANDOFF_SDC_BUILD)/constraints/ces_func_fast.sdc \
	  HANDOFF_PORTS=$(HANDOFF_SDC_FAULT)/ports_func_slow_1p08V_125C.txt \
	  $(HANDOFF_OPENROAD) scripts/check_handoff_sdc.tcl > $(HANDOFF_SDC_FAULT)/other_corner.log 2>&1
	grep '^check_handoff_sdc' $(HANDOFF_SDC_FAULT)/other_corner.log
	@echo "handoff-sdc-fault: the budget without the clock arrival and the fast corner's file fail the comparison"

# VIEWS
# Each Liberty view is written in an openroad session of its own, one at a
# time, with only that corner's libraries loaded.
handoff-views-%:
	@test -f $(handoff_final_$*)/ces.odb \
	  || { echo "handoff: no final database of the $* revision in $(handoff_final_$*)"; exit 1; }
	rm -rf $(HANDOFF_BUILD)/$*
	mkdir -p $(HANDOFF_BUILD)/$*/logs
	$(call handoff_sdc,$(handoff_final_$*),$(HANDOFF_BUILD)/$*/constraints,$(HANDOFF_BUILD)/$*/logs)
	HANDOFF_FINAL=$(handoff_final_$*) HANDOFF_OUT=$(HANDOFF_BUILD)/$* \
	  $(HANDOFF_OPENROAD) scripts/handoff_abstract.tcl > $(HANDOFF_BUILD)/$*/logs/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_BUILD)/$*/logs/abstract.log; exit 1; }
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_FINAL=$(handoff_final_$*) HANDOFF_OUT=$(HANDOFF_BUILD)/$*/lib HANDOFF_CORNER=$$corner \
	    HANDOFF_REPORTS=$(HANDOFF_BUILD)/$*/clocks \
	    $(HANDOFF_OPENROAD) scripts/handoff_timing.tcl > $(HANDOFF_BUILD)/$*/logs/timing_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_BUILD)/$*/logs/timing_$$corner.log; exit 1; }; \
	done
	cat $(HANDOFF_BUILD)/$*/clocks/clock_arrival_*.rpt
	$(HANDOFF_PYTHON) scripts/check_pin_order.py $(handoff_final_$*)/ces.odb \
	  --table $(HANDOFF_BUILD)/$*/framer_pins.txt > $(HANDOFF_BUILD)/$*/logs/pin_order.log 2>&1 \
	  || { $(CHECKS_SHOW) $(HANDOFF_BUILD)/$*/logs/pin_order.log; exit 1; }
	grep '^check_pin_order' $(HANDOFF_BUILD)/$*/logs/pin_order.log

# FULL HAND-OFF
# The database, GDS, netlist and parasitics are copied as the final stage
# wrote them, with the sign-off report of the same database.
handoff-%: handoff-views-%
	@test -f $(handoff_signoff_$*) || { echo "handoff: no sign-off report of the $* revision at $(handoff_signoff_$*)"; exit 1; }
	mkdir -p $(HANDOFF_BUILD)/$*/layout $(HANDOFF_BUILD)/$*/parasitics $(HANDOFF_BUILD)/$*/signoff
	cp $(handoff_final_$*)/ces.odb $(handoff_final_$*)/ces.gds $(HANDOFF_BUILD)/$*/layout/
	cp $(handoff_final_$*)/ces.v $(HANDOFF_BUILD)/$*/netlist/
	cp $(handoff_final_$*)/ces_slow.spef $(handoff_final_$*)/ces_fast.spef $(HANDOFF_BUILD)/$*/parasitics/
	cp $(handoff_signoff_$*) $(HANDOFF_BUILD)/$*/signoff/report.json
	printf '%s\n' "layout $(handoff_final_$*)" "netlist/ces.v $(handoff_final_$*)" \
	  "netlist/ces_power.v scripts/handoff_abstract.tcl on $(handoff_final_$*)" \
	  "parasitics $(handoff_final_$*)" "signoff $(handoff_signoff_$*)" \
	  "lef scripts/handoff_abstract.tcl on $(handoff_final_$*)" \
	  "lib scripts/handoff_timing.tcl on $(handoff_final_$*)" \
	  "clocks scripts/handoff_timing.tcl on $(handoff_final_$*)" \
	  "framer_pins.txt scripts/check_pin_order.py on $(handoff_final_$*)" \
	  "constraints scripts/handoff_sdc.tcl on $(handoff_final_$*)" > $(HANDOFF_BUILD)/$*/sources.txt

# REFRESH
# The committed views of every revision in HANDOFF_REVISIONS are replaced by
# the ones just built, and their rows of the manifest are written again.
handoff_unnamed = $(strip $(foreach revision,$(HANDOFF_REVISIONS),$(if $(handoff_run_$(revision)),,$(revision))))

handoff-named:
	$(if $(handoff_unnamed),@echo "handoff: name the run of the $(handoff_unnamed) revision (HANDOFF_RUN, HANDOFF_ECO_RUN)"; exit 1)

handoff-refresh: handoff-named handoff
	for revision in $(HANDOFF_REVISIONS); do \
	  rm -rf $(HANDOFF_COMMITTED)/$$revision; \
	  mkdir -p $(HANDOFF_COMMITTED)/$$revision; \
	  for view in $(HANDOFF_VIEWS); do \
	    cp -r $(HANDOFF_BUILD)/$$revision/$$view $(HANDOFF_COMMITTED)/$$revision/; \
	  done; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF_COMMITTED)/manifest.csv --build $(HANDOFF_BUILD) \
	  $(foreach revision,$(HANDOFF_REVISIONS),--run $(revision)=$(handoff_run_$(revision)))
	$(MAKE) --no-print-directory handoff-check
	git status --short $(HANDOFF_COMMITTED)

# CHECKS
# The committed pin table of each revision must match its database row by
# row, and every file of the manifest must still be the one it lists.
handoff-check:
	for pair in $(foreach revision,$(HANDOFF_REVISIONS),$(revision)=$(handoff_final_$(revision))); do \
	  revision=$${pair%%=*}; \
	  $(HANDOFF_PYTHON) scripts/check_pin_order.py $${pair#*=}/ces.odb \
	    --compare $(HANDOFF_COMMITTED)/$$revision/framer_pins.txt > $(HANDOFF_BUILD)/$$revision/logs/pin_compare.log 2>&1 \
	    || { $(CHECKS_SHOW) $(HANDOFF_BUILD)/$$revision/logs/pin_compare.log; exit 1; }; \
	  echo "$$revision: $$(grep '^check_pin_order' $(HANDOFF_BUILD)/$$revision/logs/pin_compare.log)"; \
	done
	python3 scripts/handoff_manifest.py $(HANDOFF_COMMITTED)/manifest.csv --build $(HANDOFF_BUILD) \
	  --verify $(HANDOFF_REVISIONS)

# Two neighbouring bits of the framer receive bus change places in a copy of
# the committed base table, and the LEF's row of a copy of the manifest gives
# a wrong size.
HANDOFF_FAULT = $(HANDOFF_BUILD)/faults

handoff-check-fault:
	mkdir -p $(HANDOFF_FAULT)
	sed -E 's#^(base,lef/ces\.lef,)[0-9]+#\10#' $(HANDOFF_COMMITTED)/manifest.csv > $(HANDOFF_FAULT)/manifest.csv
	! python3 scripts/handoff_manifest.py $(HANDOFF_FAULT)/manifest.csv --build $(HANDOFF_BUILD) --verify base \
	  > $(HANDOFF_FAULT)/manifest.log 2>&1
	grep '^FAIL base: lef/ces.lef differs from its row' $(HANDOFF_FAULT)/manifest.log
	sed -e 's/fr_rx_data\[3\]/PIN_A/; s/fr_rx_data\[4\]/fr_rx_data[3]/; s/PIN_A/fr_rx_data[4]/' \
	  $(HANDOFF_COMMITTED)/base/framer_pins.txt > $(HANDOFF_FAULT)/framer_pins.txt
	! diff $(HANDOFF_COMMITTED)/base/framer_pins.txt $(HANDOFF_FAULT)/framer_pins.txt
	! $(HANDOFF_PYTHON) scripts/check_pin_order.py $(HANDOFF_FINAL)/ces.odb \
	  --compare $(HANDOFF_FAULT)/framer_pins.txt > $(HANDOFF_FAULT)/pin_compare.log 2>&1
	grep '^FAIL .* row .*fr_rx_data\[4\].* differs' $(HANDOFF_FAULT)/pin_compare.log
	@echo "handoff-check-fault: the swapped pair and the wrong size fail their checks"
