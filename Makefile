# ----------------------------------------------------------------------------
# Makefile  Tests, cases and sign-off of Settat-CSIRX
# ----------------------------------------------------------------------------
PYTHON  ?= python3
SIGNOFF ?= signoff
JOBS    ?= 4

CI_OUT  ?= build/signoff-ci

.PHONY: all test model cases cases-check unit-eb bench coverage mutants flow-ci early signoff handoff \
        formal-header-check formal-header-check-routed formal-header-check-fault

all: test

include $(wildcard flow/*.mk)

# ============================================================================
# Continuous integration
# ============================================================================
test: model cases-check unit-eb xcheck bench coverage mutants flow-ci early \
      formal-chunk_buffer formal-chunk_buffer-fault formal-header-check formal-header-check-fault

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

# ============================================================================
# Bench at the deepest elastic buffer
# ============================================================================
# Verilator sets the parameters of its top module only, so the bench is
# built from a copy of csirx_tb that takes EB_DEPTH and passes it to the
# design and to DESIGN_DEPTH, from which some runs size their traffic. A run
# passes when its last line, ahead of the simulator's own report lines that
# begin with a dash, is BENCH PASS and it printed no failure.
DEPTH_OUT      ?= build/bench-depth24
DEPTH_VALUE    ?= 24
DEPTH_RUNS      = workload linerate predictor errors raw frames backlog reset_core reset_trio reset_pclk \
                  stopped_clock apb align_recover trio_reset_hold core_reset_start trio_reset_pulse \
                  blocks_change crc_empty format_line apb_reset_ready align_enable_lines align_core_stream \
                  align_trio_stream align_mismatch_step align_short_trio align_trio_lines align_cut_line \
                  overflow_rate overflow_burst \
                  word0_read demux_skid scan_capture
DEPTH_PACKAGES  = rtl/csirx_pkg.sv rtl/csirx_crc_pkg.sv rtl/csirx_slice_pkg.sv tb/csirx_tb_pkg.sv
DEPTH_SOURCES   = $(DEPTH_PACKAGES) $(filter-out $(DEPTH_PACKAGES),$(wildcard rtl/*.sv)) $(wildcard sim/*.sv) \
                  tb/csirx_tb_stream.sv tb/csirx_tb_trio.sv $(DEPTH_OUT)/csirx_tb.sv

.PHONY: bench-depth24

bench-depth24:
	rm -rf $(DEPTH_OUT)
	mkdir -p $(DEPTH_OUT)
	sed -e 's/^module csirx_tb;$$/module csirx_tb #(parameter int EB_DEPTH = 8);/' \
	    -e 's/^  csirx dut ($$/  csirx #(.EB_DEPTH(EB_DEPTH)) dut (/' \
	    -e 's/^  localparam int DESIGN_DEPTH = 8;$$/  localparam int DESIGN_DEPTH = EB_DEPTH;/' tb/csirx_tb.sv > $(DEPTH_OUT)/csirx_tb.sv
	test $$(grep -c EB_DEPTH $(DEPTH_OUT)/csirx_tb.sv) -eq 3
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module csirx_tb -GEB_DEPTH=$(DEPTH_VALUE) -o bench \
	  --Mdir $(DEPTH_OUT)/obj --output-groups $(JOBS) --output-split-cfuncs 1000 -j $(JOBS) \
	  $(DEPTH_SOURCES) > $(DEPTH_OUT)/build.log 2>&1 || { tail -20 $(DEPTH_OUT)/build.log; exit 1; }
	status=0; \
	for run in $(DEPTH_RUNS); do \
	  log=$(DEPTH_OUT)/$$run.log; \
	  timeout 300 $(DEPTH_OUT)/obj/bench +test=$$run +period_ns=1.176 > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && \
	     ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "PASS  $$run"; \
	  else \
	    echo "FAIL  $$run: $$(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' $$log || echo "exit $$code without BENCH PASS")"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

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
# Formal checks
# ============================================================================
# The chunk buffer's mutants that no run reaches are proved to change no
# output of the unit. Each proof must end PASS, and each fault task must end
# with a counterexample.
SBY              ?= sby
CHUNK_FORMAL      = tests/formal/chunk_buffer
CHUNK_FORMAL_OUT  = build/formal/chunk_buffer
CHUNK_PROOFS      = write_word_reset le_fetch_in_line ls_skipping
CHUNK_FAULTS      = write_word_cleared_fault le_fetch_in_line_fault ls_skipping_fault

.PHONY: formal-chunk_buffer formal-chunk_buffer-src formal-chunk_buffer-fault $(addprefix formal-chunk_buffer-,$(CHUNK_PROOFS))

formal-chunk_buffer: $(addprefix formal-chunk_buffer-,$(CHUNK_PROOFS))

formal-chunk_buffer-src:
	$(PYTHON) $(CHUNK_FORMAL)/prepare.py --out $(CHUNK_FORMAL_OUT)/src

$(addprefix formal-chunk_buffer-,$(CHUNK_PROOFS)): formal-chunk_buffer-src
	$(SBY) -f -d $(CHUNK_FORMAL_OUT)/$(@:formal-chunk_buffer-%=%) $(CHUNK_FORMAL)/chunk_buffer.sby $(@:formal-chunk_buffer-%=%)
	grep -q '^PASS ' $(CHUNK_FORMAL_OUT)/$(@:formal-chunk_buffer-%=%)/status

formal-chunk_buffer-fault: formal-chunk_buffer-src
	status=0; \
	for task in $(CHUNK_FAULTS); do \
	  $(SBY) -f -d $(CHUNK_FORMAL_OUT)/$$task $(CHUNK_FORMAL)/chunk_buffer.sby $$task > /dev/null; \
	  if grep -q '^FAIL ' $(CHUNK_FORMAL_OUT)/$$task/status; then \
	    echo "FAULT CAUGHT $$task: $$(grep 'failed assertion' $(CHUNK_FORMAL_OUT)/$$task/logfile.txt | head -1 | sed 's/.*summary: *//')"; \
	  else \
	    echo "FAULT MISSED $$task: status $$(cat $(CHUNK_FORMAL_OUT)/$$task/status 2>/dev/null)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# The header checks' registers are proved against the RTL one cycle at a
# time, cut at every register. CI has the placed top, sign-off the routed
# top, and the fault run swaps one gate of the header CRC in a copy.
FORMAL_WORK          ?= build/formal
HEADER_CHECK_NETLIST ?= $(TOP_RESULTS)/3_place.odb

formal-header-check:
	bash tests/formal/header_check/run.sh $(HEADER_CHECK_NETLIST) $(FORMAL_WORK)/header_check

formal-header-check-routed:
	bash tests/formal/header_check/run.sh $(TOP_ECO_RESULTS)/6_final.odb $(FORMAL_WORK)/header_check_routed

formal-header-check-fault:
	bash tests/formal/header_check/run.sh $(HEADER_CHECK_NETLIST) $(FORMAL_WORK)/header_check_fault --fault

# ============================================================================
# Hand-off views
# ============================================================================
# Each level hands off the layout that sign-off judged, with the netlist and
# parasitics of sign-off's own extraction, the LEF and the Liberty view of
# each corner from its flow, and a standalone SDC of each mode and corner.
# The views are then read back, and the target fails on any miss or on a
# read-back that did not run.
HANDOFF          ?= build/handoff
HANDOFF_SIGNOFF  ?= build/signoff
HANDOFF_SCHEDULE ?= build/measure/skew_schedule.csv
HANDOFF_THREADS  ?= 2
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)
HANDOFF_TECH      = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_OPENROAD  = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA       = sta -no_init -threads $(HANDOFF_THREADS) -exit

.PHONY: handoff-slice handoff-top handoff-level

# Both levels are handed off even when the tile misses, and the target
# fails after. A level that stopped ahead of its read-back is recorded.
handoff:
	rm -rf $(HANDOFF)
	status=0; \
	$(MAKE) --no-print-directory handoff-slice || status=1; \
	$(MAKE) --no-print-directory handoff-top || status=1; \
	for level in csirx_slice csirx; do \
	  if [ ! -f $(HANDOFF)/readback/$$level.txt ]; then \
	    echo "FAIL  $$level: hand-off stopped ahead of its read-back" >> $(HANDOFF)/readback.txt; \
	  fi; \
	done; \
	exit $$status

# The tile's LEF must be newer than its routed database, since the placed
# abstract has the same names.
handoff-slice:
	rm -f $(HANDOFF)/readback/csirx_slice.txt
	test -f $(HANDOFF_SIGNOFF)/csirx_slice/report.json
	test $(SLICE_WORK)/csirx_slice.lef -nt $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(HANDOFF)
	cp $(SLICE_RESULTS)/6_final.gds $(HANDOFF)/csirx_slice.gds
	cp $(SLICE_WORK)/csirx_slice.lef $(HANDOFF)/csirx_slice.lef
	cp $(SLICE_WORK)/csirx_slice_slow.lib $(HANDOFF)/csirx_slice_ss.lib
	cp $(SLICE_WORK)/csirx_slice_typical.lib $(HANDOFF)/csirx_slice_tt.lib
	cp $(SLICE_WORK)/csirx_slice_fast.lib $(HANDOFF)/csirx_slice_ff.lib
	$(MAKE) --no-print-directory handoff-level HANDOFF_DESIGN=csirx_slice

# The top is timed with the tile's hand-off views, which handoff-slice
# writes. Its own views come from the ECO's database, one corner a session.
handoff-top: TOP_CORES = $(HANDOFF_THREADS)
handoff-top:
	rm -f $(HANDOFF)/readback/csirx.txt
	test -f $(HANDOFF_SIGNOFF)/csirx/report.json
	test -f $(TOP_ECO_RESULTS)/6_final.gds
	test -f $(HANDOFF)/csirx_slice_ss.lib
	test -f $(HANDOFF_SCHEDULE)
	mkdir -p $(HANDOFF)/logs
	rm -f $(HANDOFF)/csirx.lef $(HANDOFF)/csirx_ss.lib $(HANDOFF)/csirx_tt.lib $(HANDOFF)/csirx_ff.lib
	for corner in slow fast typical; do \
	  $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    LOG_DIR=$(abspath $(HANDOFF))/logs CORNERS=$$corner \
	    TOP_VIEW_SOURCE=$(TOP_ECO_RESULTS) TOP_VIEW_OUT=$(abspath $(HANDOFF)) \
	    'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $(TILE_VIEWS)/csirx_slice_typical.lib' > /dev/null; \
	done
	test -s $(HANDOFF)/csirx.lef
	test -s $(HANDOFF)/csirx_ss.lib
	test -s $(HANDOFF)/csirx_tt.lib
	test -s $(HANDOFF)/csirx_ff.lib
	cp $(TOP_ECO_RESULTS)/6_final.gds $(HANDOFF)/csirx.gds
	cp $(HANDOFF_SCHEDULE) $(HANDOFF)/skew_schedule.csv
	$(MAKE) --no-print-directory handoff-level HANDOFF_DESIGN=csirx

# ============================================================================
# Hand-off of one level and its read-back
# ============================================================================
# The project's SDC takes its mode and reference pins from this machine's
# sign-off install, so the SDC of each mode and corner is written from a
# session that read it on the signed-off layout with the clock tree and
# that corner's parasitics.
HANDOFF_LEVEL = $(HANDOFF_SIGNOFF)/$(HANDOFF_DESIGN)
HANDOFF_ENV   = FLOW_HOME=$(FLOW_HOME) HANDOFF_DESIGN=$(HANDOFF_DESIGN) HANDOFF_OUT=$(HANDOFF) \
                HANDOFF_SIGNOFF=$(HANDOFF_LEVEL) HANDOFF_REPORT=$(HANDOFF_LEVEL)/report.json

handoff-level:
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/readback
	cp $(HANDOFF_LEVEL)/layout/final.v $(HANDOFF)/$(HANDOFF_DESIGN).v
	cp $(HANDOFF_LEVEL)/parasitics/SS.spef $(HANDOFF)/$(HANDOFF_DESIGN)_ss.spef
	cp $(HANDOFF_LEVEL)/parasitics/TT.spef $(HANDOFF)/$(HANDOFF_DESIGN)_tt.spef
	cp $(HANDOFF_LEVEL)/parasitics/FF.spef $(HANDOFF)/$(HANDOFF_DESIGN)_ff.spef
	rm -f $(HANDOFF)/$(HANDOFF_DESIGN)_func_*.sdc $(HANDOFF)/$(HANDOFF_DESIGN)_shift_*.sdc
	record=$(HANDOFF)/readback/$(HANDOFF_DESIGN).txt; : > $$record; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    log=$(HANDOFF)/logs/sdc_$(HANDOFF_DESIGN)_$${mode}_$$corner.log; \
	    $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $$log 2>&1 \
	      || echo "FAIL  sdc $(HANDOFF_DESIGN) $$mode $$corner: not written, see $$log" >> $$record; \
	  done; \
	done; \
	log=$(HANDOFF)/logs/gds_$(HANDOFF_DESIGN).log; \
	$(HANDOFF_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF)/$(HANDOFF_DESIGN).gds \
	  --lef $(HANDOFF)/$(HANDOFF_DESIGN).lef --cell $(HANDOFF_DESIGN) --tech $(HANDOFF_TECH) > $$log 2>&1 \
	  || echo "FAIL  gds $(HANDOFF_DESIGN): read-back ended early, see $$log" >> $$record; \
	grep -E '^(PASS|FAIL)  ' $$log >> $$record; \
	for mode in func shift; do \
	  for corner in SS TT FF; do \
	    log=$(HANDOFF)/logs/readback_$(HANDOFF_DESIGN)_$${mode}_$$corner.log; \
	    $(HANDOFF_ENV) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
	      $(HANDOFF_STA) scripts/handoff_readback.tcl > $$log 2>&1 \
	      || echo "FAIL  timing $(HANDOFF_DESIGN) $$mode $$corner: read-back ended early, see $$log" >> $$record; \
	    grep -E '^(PASS|FAIL)  ' $$log >> $$record; \
	  done; \
	done; \
	for level in csirx_slice csirx; do \
	  if [ -f $(HANDOFF)/readback/$$level.txt ]; then cat $(HANDOFF)/readback/$$level.txt; fi; \
	done > $(HANDOFF)/readback.txt; \
	cat $$record; \
	! grep -q '^FAIL' $$record

# ============================================================================
# Sign-off
# ============================================================================
# Every level is rebuilt from its sources to GDS and judged in full, and
# the project's own checks run on the result. Every step runs even when an
# earlier one fails, and the target fails after. SIGNOFF_FLAGS passes
# --record to the sign-off runs at a run of record. The tile is judged while
# the top is built, and the top's scan flush and proofs run beside its
# judgement, each with its log in SIGNOFF_LOGS, printed when it ends.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  ?= build/signoff-logs

signoff:
	$(MAKE) slice-clean
	$(MAKE) slice-final
	$(MAKE) slice-views
	$(MAKE) top-clean
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(SIGNOFF) run signoff/csirx_slice.toml -j $(JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/csirx_slice.log 2>&1 & tile=$$!; \
	$(MAKE) top-eco || status=1; \
	wait $$tile || status=1; \
	cat $(SIGNOFF_LOGS)/csirx_slice.log; \
	$(SIGNOFF) run signoff/csirx.toml -j $(JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/csirx.log 2>&1 & top=$$!; \
	$(MAKE) scan-flush || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) formal-header-check-routed || status=1; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/csirx.log; \
	$(MAKE) measure || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status
