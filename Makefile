# Daloa-CES block build. Tools: yosys, openroad, verilator, iverilog, klayout, signoff.

SHELL := /bin/bash
SIGNOFF_JOBS ?= 8

include tb/Makefile.inc
include flow/flow.mk
include mk/model.mk
include mk/checks.mk
include mk/pictures.mk
include mk/eco.mk
include mk/handoff.mk
include mk/antenna.mk

.PHONY: test wire-check wire-scale-check stamp-check model-test ci ci-signoff ci-early signoff signoff-record clean

# TESTS
model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

cases-check:
	rm -rf build/cases
	for paths in 12 16 24; do \
	  python3 model/gen_cases.py --paths $$paths --out build/cases/p$$paths > /dev/null || exit 1; \
	  diff -r -q build/cases/p$$paths tests/cases/p$$paths || exit 1; \
	done

# The flow's check of routed wires, on a good wire and a bad one.
wire-check:
	openroad -no_init -exit flow/test_wire_check.tcl 2>&1 | tail -3; exit $${PIPESTATUS[0]}

# The flow's wire-scale drift check, in scale and unscaled.
wire-scale-check:
	python3 scripts/test_wire_scale.py

# The flow's stage stamps, on stand-in tools in a copy of the checkout under build/.
stamp-check:
	python3 flow/test_stamps.py

test: model-test cases-check tb-run tb-smoke tb-p16 tb-p24 xcheck xcheck-fault wire-check wire-scale-check stamp-check eco-test \
  antenna-strict-fault

# CONTINUOUS INTEGRATION
ci-signoff: eco-rtl
	signoff run signoff/ces.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci
	signoff run signoff/ces_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci_eco

ci-early: place
	signoff run signoff/ces.toml --early build/flow/place/ces.odb -j $(SIGNOFF_JOBS)

ci: test ci-signoff place place-check check-utilization check-pin-order check-utilization-fault check-pin-order-fault ci-early

# SIGN-OFF
# Both revisions from a clean checkout to GDS (the ECO on this checkout's
# routed base), the project's own checks on the final views, the antennas of
# both GDS files (sign-off reads an SRAM pin from its LEF alone), the hand-off
# views that sign-off compares with the committed ones, then every sign-off
# check of each.
signoff: test flow eco-layout
	$(MAKE) checks CLOCKS_DB=build/flow/final/ces.odb
	$(MAKE) eco-check-scan
	$(MAKE) antenna-strict
	$(MAKE) antenna-strict ANTENNA_GDS=$(ECO_FLOW)/final/ces.gds ANTENNA_OUT=$(ECO_BUILD)/checks/antenna_strict
	$(MAKE) handoff-views HANDOFF_REVISIONS="base eco"
	signoff run signoff/ces.toml -j $(SIGNOFF_JOBS) --out build/signoff/ces
	signoff run signoff/ces_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/ces_eco

signoff-record: flow eco-layout
	$(MAKE) handoff-views HANDOFF_REVISIONS="base eco"
	signoff run signoff/ces.toml -j $(SIGNOFF_JOBS) --out build/signoff/ces --record
	signoff run signoff/ces_eco.toml -j $(SIGNOFF_JOBS) --out build/signoff/ces_eco --record

clean:
	rm -rf build/*

# PROTOCOL MODELS
# make model runs outside CI; Rumur comes from Debian.
.PHONY: model-tools
model-tools:
	command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)

$(foreach run,$(MURPHI_CLEAN) $(MURPHI_SEEDED),$(MURPHI_BUILD)/$(run).c): | model-tools
