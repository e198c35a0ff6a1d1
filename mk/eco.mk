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

.PHONY: eco-rtl eco-tb eco-run eco-cases-check eco-count eco-test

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
