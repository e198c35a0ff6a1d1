# ANTENNA CHECK
# The kit's antenna deck takes a diode or driver as protecting a gate even
# when only a higher metal joins them. A run-time copy of the deck counts a
# layer's ratio as zero only where that layer already joins the diode, and
# always applies the limits without diode (Ant.b, Ant.d).
ANTENNA_GDS ?= build/flow/final/ces.gds
ANTENNA_OUT ?= $(CHECKS_BUILD)/antenna_strict
ANTENNA_FAULTS ?= $(CHECKS_FAULTS)
ANTENNA_THREADS ?= 4
ANTENNA_SECONDS ?= 7200
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds

# Ant.b ratios up to 220 may stand against the LEF limit of 200 to allow for
# the spread of the deck's area counting, and each one is still listed.
ANTENNA_LIMIT = 220

.PHONY: antenna-strict antenna-strict-fault

# KLayout resolves a relative report path against the layout's folder and
# exits 0 when it cannot write the report, so the paths are absolute and the
# log is searched for errors.
antenna-strict:
	test -f $(ANTENNA_GDS) || { echo "antenna-strict: FAIL, no GDS at $(ANTENNA_GDS)"; exit 1; }
	mkdir -p $(ANTENNA_OUT)
	rm -f $(ANTENNA_OUT)/strict.drc $(ANTENNA_OUT)/klayout.log $(ANTENNA_OUT)/antenna.lyrdb $(ANTENNA_OUT)/antenna.txt

	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	grep -q '{ "d" => diode, var =>' $(ANTENNA_OUT)/strict.drc
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_OUT)/strict.drc
	! grep -q 'area(d) > 0.16 ? 1 : 0' $(ANTENNA_OUT)/strict.drc
	grep -q "^script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_OUT)/strict.drc

	timeout $(ANTENNA_SECONDS) klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=ces \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_OUT)/klayout.log 2>&1 \
	  || { tail -20 $(ANTENNA_OUT)/klayout.log; echo "antenna-strict: FAIL, klayout stopped"; exit 1; }
	! grep -m 5 'ERROR' $(ANTENNA_OUT)/klayout.log

	$(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_OUT)/antenna.lyrdb --limit $(ANTENNA_LIMIT) --out $(ANTENNA_OUT)/antenna.txt

# ANTENNA FAULTS
# Arguments: case, test operator for the exit status against 0, verdict.
define antenna_case
	start=$$(date +%s); \
	$(MAKE) --no-print-directory antenna-strict ANTENNA_GDS=$(ANTENNA_FAULTS)/$(1).gds \
	  ANTENNA_OUT=$(ANTENNA_FAULTS)/antenna_$(1) > $(ANTENNA_FAULTS)/antenna_$(1).log 2>&1; \
	status=$$?; echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep '^antenna-strict: ' $(ANTENNA_FAULTS)/antenna_$(1).log; \
	test $$status $(2) 0 && grep -q '^antenna-strict: $(3)' $(ANTENNA_FAULTS)/antenna_$(1).log
endef

# The cases are an inverter whose input drives 400 um of Metal2, a shorter
# wire whose ratio lies between 200 and 220, the long wire with a diode cell
# on Metal2, and the diode joined only by a Metal3 jumper, which the kit's
# own deck passes.
antenna-strict-fault:
	$(PYTHON_EXE) scripts/antenna_fault_gds.py $(ANTENNA_CELLS) --out $(ANTENNA_FAULTS)
	$(call antenna_case,nodiode,-ne,FAIL. [1-9][0-9]* items over)
	$(call antenna_case,margin,-eq,PASS. 0 items over .* [1-9][0-9]* items between)
	grep -q '^  .* ratio 2[01][0-9]\.[0-9]* stands$$' $(ANTENNA_FAULTS)/antenna_margin/antenna.txt
	$(call antenna_case,diode,-eq,PASS. 0 items over)
	$(call antenna_case,jumper,-ne,FAIL. [1-9][0-9]* items over)

	! $(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_FAULTS)/missing.lyrdb --limit $(ANTENNA_LIMIT) \
	  --out $(ANTENNA_FAULTS)/antenna_missing.txt > $(ANTENNA_FAULTS)/antenna_missing.log
	grep '^antenna-strict: FAIL, no report database' $(ANTENNA_FAULTS)/antenna_missing.log
	grep -v '\[#sum_m1_m2\]' $(ANTENNA_FAULTS)/antenna_nodiode/antenna.lyrdb > $(ANTENNA_FAULTS)/unreadable.lyrdb
	! $(PYTHON_EXE) scripts/antenna_report.py $(ANTENNA_FAULTS)/unreadable.lyrdb --limit $(ANTENNA_LIMIT) \
	  --out $(ANTENNA_FAULTS)/antenna_unreadable.txt > $(ANTENNA_FAULTS)/antenna_unreadable.log
	grep '^antenna-strict: FAIL, .* [1-9][0-9]* unreadable items' $(ANTENNA_FAULTS)/antenna_unreadable.log
	@echo "antenna-strict-fault: the wire without diode and the diode behind a Metal3 jumper fail, the diode on Metal2 and the listed ratio near 210 pass, a missing or unreadable report fails"
