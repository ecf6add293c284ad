# ----------------------------------------------------------------------------
# Makefile  Tests, cases and sign-off of Settat-CSIRX
# ----------------------------------------------------------------------------
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 4

CI_OUT        = build/signoff-ci
SLICE_PLACED  = build/slice/results/asap7/slice/base/3_place.odb
TOP_PLACED    = build/top/results/asap7/csirx/base/3_place.odb

.PHONY: all test model cases cases-check unit-eb bench mutants flow-ci early signoff

all: test

include $(wildcard flow/*.mk)

# ============================================================================
# Continuous integration
# ============================================================================
test: model cases-check unit-eb bench mutants flow-ci early

model:
	$(PYTHON) -m pytest -q model/tests

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

unit-eb:
	bash tests/unit/run_eb.sh

# A run empties its --out folder, so every partial run gets one of its own.
bench:
	$(SIGNOFF) run signoff/csirx_slice.toml --only lock,design,bench --out $(CI_OUT)/slice -j $(JOBS)
	$(SIGNOFF) run signoff/csirx.toml --only lock,design,bench --out $(CI_OUT)/top -j $(JOBS)

mutants:
	$(SIGNOFF) run signoff/csirx_slice.toml --only mutants --out $(CI_OUT)/slice-mutants -j $(JOBS)
	$(SIGNOFF) run signoff/csirx.toml --only mutants --out $(CI_OUT)/top-mutants -j $(JOBS)

# The tile is placed and held to its floorplan first, since the top's
# floorplan is built on the tile's abstract.
flow-ci:
	$(MAKE) slice-check
	$(MAKE) slice-abstract
	$(MAKE) top-check

early:
	$(SIGNOFF) run signoff/csirx_slice.toml --early $(SLICE_PLACED) --out $(CI_OUT)/slice-early -j $(JOBS)
	$(SIGNOFF) run signoff/csirx.toml --early $(TOP_PLACED) --out $(CI_OUT)/top-early -j $(JOBS)

# ============================================================================
# Sign-off
# ============================================================================
# Every level is rebuilt from its sources to GDS and judged in full. Both
# levels are judged even when the tile fails, and the target fails after.
signoff:
	$(MAKE) slice-clean
	$(MAKE) slice-final
	$(MAKE) slice-views
	$(MAKE) top-clean
	$(MAKE) top-final
	status=0; \
	$(SIGNOFF) run signoff/csirx_slice.toml -j $(JOBS) || status=1; \
	$(SIGNOFF) run signoff/csirx.toml -j $(JOBS) || status=1; \
	exit $$status
