# ----------------------------------------------------------------------------
# Makefile  Tests, cases and sign-off of Settat-CSIRX
# ----------------------------------------------------------------------------
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 4

CI_OUT  ?= build/signoff-ci

.PHONY: all test model cases cases-check unit-eb bench coverage mutants flow-ci early signoff handoff

all: test

include $(wildcard flow/*.mk)

# ============================================================================
# Continuous integration
# ============================================================================
test: model cases-check unit-eb xcheck bench coverage mutants flow-ci early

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

# Coverage is held from the RTL freeze on.
coverage:
	$(SIGNOFF) run signoff/csirx_slice.toml --only coverage --out $(CI_OUT)/slice-coverage -j $(JOBS)
	$(SIGNOFF) run signoff/csirx.toml --only coverage --out $(CI_OUT)/top-coverage -j $(JOBS)

mutants:
	$(SIGNOFF) run signoff/csirx_slice.toml --only mutants --out $(CI_OUT)/slice-mutants -j $(JOBS)
	$(SIGNOFF) run signoff/csirx.toml --only mutants --out $(CI_OUT)/top-mutants -j $(JOBS)

# The tile is placed and held to its floorplan first, since the top's
# floorplan is built on the tile's abstract. The top's sign-off also reads
# a typical view of the tile, which slice-abstract does not write, so it is
# written here in a session of its own.
flow-ci:
	$(MAKE) slice-check
	$(MAKE) slice-abstract
	$(SLICE_FLOW) do-generate_abstract CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
	cp $(SLICE_RESULTS)/csirx_slice_typical.lib $(SLICE_WORK)/
	$(MAKE) top-check

# Each level is judged on the database that its flow placed.
early:
	$(SIGNOFF) run signoff/csirx_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out $(CI_OUT)/slice-early -j $(JOBS)
	$(SIGNOFF) run signoff/csirx.toml --early $(TOP_RESULTS)/3_place.odb --out $(CI_OUT)/top-early -j $(JOBS)

# ============================================================================
# Hand-off views
# ============================================================================
# The signed-off layout of the top with its netlist, parasitics at each
# corner, constraints of both modes, LEF, Liberty for each corner (written
# in a session of its own) and the routed skew schedule.
HANDOFF     ?= build/handoff
HANDOFF_SRC ?= $(if $(wildcard $(TOP_ECO_RESULTS)/6_final.gds),$(TOP_ECO_RESULTS),$(TOP_RESULTS))

handoff:
	test -f $(HANDOFF_SRC)/6_final.gds
	test -f build/signoff/csirx/parasitics/SS.spef
	test -f build/measure/skew_schedule.csv
	mkdir -p $(HANDOFF)
	for corner in slow fast typical; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	    CORNERS=$$corner TOP_VIEW_SOURCE=$(abspath $(HANDOFF_SRC)) TOP_VIEW_OUT=$(abspath $(HANDOFF)) \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/csirx_slice_typical.lib' || exit 1; \
	done
	cp $(HANDOFF_SRC)/6_final.gds $(HANDOFF)/csirx.gds
	cp $(HANDOFF_SRC)/6_final.v $(HANDOFF)/csirx.v
	for corner in SS TT FF; do cp build/signoff/csirx/parasitics/$$corner.spef $(HANDOFF)/csirx_$$corner.spef; done
	cp constraints/csirx.sdc $(HANDOFF)/csirx.sdc
	cp build/measure/skew_schedule.csv $(HANDOFF)/skew_schedule.csv
	ls -l $(HANDOFF)

# ============================================================================
# Sign-off
# ============================================================================
# Every level is rebuilt from its sources to GDS and judged in full, and
# the project's own checks run on the result. Every step runs even when an
# earlier one fails, and the target fails after.
signoff:
	$(MAKE) slice-clean
	$(MAKE) slice-final
	$(MAKE) slice-views
	$(MAKE) top-clean
	$(MAKE) top-eco
	status=0; \
	$(SIGNOFF) run signoff/csirx_slice.toml -j $(JOBS) || status=1; \
	$(SIGNOFF) run signoff/csirx.toml -j $(JOBS) || status=1; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) measure || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
