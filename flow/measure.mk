# ----------------------------------------------------------------------------
# measure.mk  Budgets measured across both levels, and flat timing
# ----------------------------------------------------------------------------
MEASURE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MEASURE_WORK     ?= $(MEASURE_ROOT)/build/measure
MEASURE_SIGNOFF  ?= $(MEASURE_ROOT)/build/signoff
MEASURE_SCHEDULE ?= $(MEASURE_ROOT)/flow/slice/skew_schedule.csv
MEASURE_PYTHON   ?= $(or $(PYTHON_EXE),python3)
MEASURE_THREADS  ?= 2
FLOW_HOME        ?= /opt/orfs/flow

# The level flows' makefiles are read after this one, so their paths are
# spelled out here for use in prerequisites.
MEASURE_TOP_FLOW  = $(MEASURE_ROOT)/build/top
MEASURE_TILE_FLOW = $(MEASURE_ROOT)/build/slice

# ============================================================================
# Databases
# ============================================================================
# Once sign-off has written both levels' final layouts and parasitics, they
# are measured. Until then the placed databases stand in, with placement
# parasitics and no clock tree.
MEASURE_FINAL = $(and $(wildcard $(MEASURE_SIGNOFF)/csirx/parasitics/SS.spef), \
                      $(wildcard $(MEASURE_SIGNOFF)/csirx_slice/parasitics/SS.spef))

MEASURE_STAGE    = $(if $(MEASURE_FINAL),final,placed)
MEASURE_TOP_DB   = $(if $(MEASURE_FINAL),$(MEASURE_SIGNOFF)/csirx/layout/final.odb,$(MEASURE_TOP_FLOW)/results/asap7/csirx/base/3_place.odb)
MEASURE_TILE_DB  = $(if $(MEASURE_FINAL),$(MEASURE_SIGNOFF)/csirx_slice/layout/final.odb,$(MEASURE_TILE_FLOW)/results/asap7/slice/base/3_place.odb)
MEASURE_TOP      = $(MEASURE_WORK)/$(MEASURE_STAGE)/csirx
MEASURE_TILE     = $(MEASURE_WORK)/$(MEASURE_STAGE)/csirx_slice
MEASURE_TOP_STA  = $(if $(MEASURE_FINAL),$(MEASURE_SIGNOFF)/csirx,$(MEASURE_TOP))
MEASURE_TILE_STA = $(if $(MEASURE_FINAL),$(MEASURE_SIGNOFF)/csirx_slice,$(MEASURE_TILE))
MEASURE_ESTIMATE = $(if $(MEASURE_FINAL),0,1)
MEASURE_TREE     = $(if $(MEASURE_FINAL),1,0)

MEASURE_STA_ENV  = FLOW_HOME=$(FLOW_HOME) MEASURE_TOP_DIR=$(MEASURE_TOP_STA) \
                   MEASURE_TILE_DIR=$(MEASURE_TILE_STA)
MEASURE_STA      = sta -no_init -threads $(MEASURE_THREADS) -exit
MEASURE_CELLS    = --top $(MEASURE_TOP) --tile $(MEASURE_TILE)
MEASURE_CLOCKS   = --arrivals $(MEASURE_WORK)/clock --schedule $(MEASURE_SCHEDULE)

MEASURE_TARGETS  = measure-utilization measure-insertion measure-skew measure-offsets \
                   measure-hold-buffers measure-slvt measure-ir-drop measure-flat-timing \
                   measure-loops

.PHONY: measure measure-export $(MEASURE_TARGETS)

# Every figure is measured even when an earlier one misses, and the target
# fails after.
measure:
	@status=0; \
	for target in $(MEASURE_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# ============================================================================
# Cell tables, netlists and parasitics
# ============================================================================
measure-export: $(MEASURE_TOP)/cells.tsv $(MEASURE_TILE)/cells.tsv

$(MEASURE_TILE)/cells.tsv: $(MEASURE_TILE_DB) $(MEASURE_ROOT)/scripts/measure_export.tcl
	mkdir -p $(MEASURE_WORK)/logs
	cd $(MEASURE_ROOT) && FLOW_HOME=$(FLOW_HOME) MEASURE_DB=$< MEASURE_OUT=$(@D) \
	  MEASURE_ESTIMATE=$(MEASURE_ESTIMATE) \
	  openroad -no_init -threads $(MEASURE_THREADS) -exit scripts/measure_export.tcl \
	  > $(MEASURE_WORK)/logs/export_csirx_slice.log 2>&1 \
	  || { tail -5 $(MEASURE_WORK)/logs/export_csirx_slice.log; rm -f $@; exit 1; }

# The tile's slow view resolves the macro at the top.
$(MEASURE_TOP)/cells.tsv: $(MEASURE_TOP_DB) $(MEASURE_ROOT)/scripts/measure_export.tcl
	mkdir -p $(MEASURE_WORK)/logs
	cd $(MEASURE_ROOT) && FLOW_HOME=$(FLOW_HOME) MEASURE_DB=$< MEASURE_OUT=$(@D) \
	  MEASURE_ESTIMATE=$(MEASURE_ESTIMATE) MEASURE_TILE_LIB=$(MEASURE_TILE_FLOW)/csirx_slice_slow.lib \
	  openroad -no_init -threads $(MEASURE_THREADS) -exit scripts/measure_export.tcl \
	  > $(MEASURE_WORK)/logs/export_csirx.log 2>&1 \
	  || { tail -5 $(MEASURE_WORK)/logs/export_csirx.log; rm -f $@; exit 1; }

# ============================================================================
# Clock arrivals
# ============================================================================
MEASURE_SESSION = $(MEASURE_TOP)/cells.tsv $(MEASURE_TILE)/cells.tsv \
                  $(MEASURE_ROOT)/scripts/measure_load.tcl $(MEASURE_ROOT)/constraints/csirx.sdc

$(MEASURE_WORK)/clock/%.tsv: $(MEASURE_SESSION) $(MEASURE_ROOT)/scripts/measure_clock.tcl
	mkdir -p $(MEASURE_WORK)/logs
	cd $(MEASURE_ROOT) && $(MEASURE_STA_ENV) MEASURE_CORNER=$* MEASURE_OUT=$(@D) \
	  $(MEASURE_STA) scripts/measure_clock.tcl > $(MEASURE_WORK)/logs/clock_$*.log 2>&1 \
	  || { tail -5 $(MEASURE_WORK)/logs/clock_$*.log; rm -f $@; exit 1; }
	grep '^clock:' $(MEASURE_WORK)/logs/clock_$*.log

# ============================================================================
# Budgets
# ============================================================================
measure-utilization: measure-export
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/measure_utilization.py $(MEASURE_CELLS)

measure-hold-buffers: measure-export
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/measure_hold_buffers.py $(MEASURE_CELLS)

measure-slvt: measure-export
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/measure_slvt.py $(MEASURE_CELLS)

measure-insertion: $(MEASURE_WORK)/clock/SS.tsv
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/measure_insertion.py $(MEASURE_CLOCKS)

measure-skew: $(MEASURE_WORK)/clock/SS.tsv $(MEASURE_WORK)/clock/FF.tsv
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/measure_skew.py $(MEASURE_CLOCKS)

measure-offsets: $(MEASURE_WORK)/clock/SS.tsv $(MEASURE_WORK)/clock/FF.tsv
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/measure_offsets.py $(MEASURE_CLOCKS) \
	  --table $(MEASURE_WORK)/skew_schedule.csv

measure-ir-drop:
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/measure_ir_drop.py \
	  --top $(MEASURE_SIGNOFF)/csirx/report.json --tile $(MEASURE_SIGNOFF)/csirx_slice/report.json

# ============================================================================
# Flat timing
# ============================================================================
MEASURE_FLAT_RUNS = func_SS func_FF shift_SS shift_FF
MEASURE_REFERENCE = $(MEASURE_WORK)/reference

# The top's port budgets count from its own registers, as in its sign-off,
# so their reference pins come from a session of the top alone.
$(MEASURE_REFERENCE)/reference_%.tcl: $(MEASURE_TOP_DB) $(MEASURE_ROOT)/scripts/port_reference.tcl \
                                      $(MEASURE_ROOT)/constraints/csirx.sdc
	mkdir -p $(MEASURE_WORK)/logs
	cd $(MEASURE_ROOT) && FLOW_HOME=$(FLOW_HOME) MEASURE_MODE=$(word 1,$(subst _, ,$*)) \
	  MEASURE_CORNER=$(word 2,$(subst _, ,$*)) MEASURE_DB=$(MEASURE_TOP_DB) \
	  MEASURE_SPEF=$(MEASURE_SIGNOFF)/csirx/parasitics/$(word 2,$(subst _, ,$*)).spef \
	  MEASURE_TILE_VIEWS=$(MEASURE_TILE_FLOW) MEASURE_OUT=$(@D) \
	  openroad -no_init -threads $(MEASURE_THREADS) -exit scripts/port_reference.tcl \
	  > $(MEASURE_WORK)/logs/reference_$*.log 2>&1 \
	  || { tail -5 $(MEASURE_WORK)/logs/reference_$*.log; rm -f $@; exit 1; }
	grep '^reference:' $(MEASURE_WORK)/logs/reference_$*.log

$(MEASURE_WORK)/flat/%.tsv: $(MEASURE_SESSION) $(MEASURE_ROOT)/scripts/flat_timing.tcl \
                            $(if $(MEASURE_FINAL),$(MEASURE_REFERENCE)/reference_%.tcl)
	mkdir -p $(MEASURE_WORK)/logs
	cd $(MEASURE_ROOT) && $(MEASURE_STA_ENV) MEASURE_MODE=$(word 1,$(subst _, ,$*)) MEASURE_CORNER=$(word 2,$(subst _, ,$*)) \
	  MEASURE_TREE=$(MEASURE_TREE) MEASURE_REFERENCE=$(MEASURE_REFERENCE) MEASURE_OUT=$(@D) \
	  $(MEASURE_STA) scripts/flat_timing.tcl > $(MEASURE_WORK)/logs/flat_$*.log 2>&1 \
	  || { tail -5 $(MEASURE_WORK)/logs/flat_$*.log; rm -f $@; exit 1; }
	grep '^flat:' $(MEASURE_WORK)/logs/flat_$*.log

measure-flat-timing: $(addprefix $(MEASURE_WORK)/flat/,$(addsuffix .tsv,$(MEASURE_FLAT_RUNS)))
	$(MEASURE_PYTHON) $(MEASURE_ROOT)/scripts/measure_flat.py --flat $(MEASURE_WORK)/flat \
	  --top-report $(MEASURE_SIGNOFF)/csirx/report.json --tile-report $(MEASURE_SIGNOFF)/csirx_slice/report.json \
	  --top-metrics $(MEASURE_TOP_FLOW)/logs/asap7/csirx/base/3_5_place_dp.json \
	  --tile-metrics $(MEASURE_TILE_FLOW)/logs/asap7/slice/base/3_5_place_dp.json

# ============================================================================
# Loop slack
# ============================================================================
# Worst setup and hold of the header loop and of each predictor lane's loop,
# on the tile's sign-off layout at SS and FF.
.PHONY: measure-loops

$(MEASURE_WORK)/loops/loops_%.tsv: $(MEASURE_SIGNOFF)/csirx_slice/parasitics/%.spef \
                                   $(MEASURE_ROOT)/scripts/loop_slack.tcl $(MEASURE_ROOT)/constraints/csirx_slice.sdc
	mkdir -p $(MEASURE_WORK)/logs
	rm -f $(@D)/loops_$*_paths.rpt
	cd $(MEASURE_ROOT) && FLOW_HOME=$(FLOW_HOME) LOOP_TILE_DIR=$(MEASURE_SIGNOFF)/csirx_slice LOOP_CORNER=$* \
	  LOOP_OUT=$(@D) $(MEASURE_STA) scripts/loop_slack.tcl > $(MEASURE_WORK)/logs/loops_$*.log 2>&1 \
	  || { tail -5 $(MEASURE_WORK)/logs/loops_$*.log; rm -f $@; exit 1; }
	grep '^loop:' $(MEASURE_WORK)/logs/loops_$*.log

measure-loops: $(MEASURE_WORK)/loops/loops_SS.tsv $(MEASURE_WORK)/loops/loops_FF.tsv
