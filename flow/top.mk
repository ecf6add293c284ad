# ----------------------------------------------------------------------------
# top.mk  Make targets of the top-level flow
# ----------------------------------------------------------------------------
TOP_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_WORK   ?= $(TOP_ROOT)/build/top
TILE_VIEWS ?= $(TOP_ROOT)/build/slice
TILE_GDS   ?= $(TILE_VIEWS)/results/asap7/slice/base/6_final.gds
export TILE_VIEWS TILE_GDS
FLOW_HOME  ?= /opt/orfs/flow

# Runs repeat exactly only at a fixed thread count: 8 for a full run.
# DONT_USE_CELLS goes on the command line because the platform overwrites it.
# DFFHQx4 is barred since it has no scan twin.
TOP_CORES    ?= 8
TOP_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                  DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
                  PROJECT_ROOT=$(TOP_ROOT) \
                  WORK_HOME=$(TOP_WORK) \
                  NUM_CORES=$(TOP_CORES) \
                  DONT_USE_CELLS='$(TOP_DONT_USE)'

TOP_RESULTS = $(TOP_WORK)/results/asap7/csirx/base

# Stages whose inputs changed in content are cleared before the flow runs,
# since its own rules follow file dates.
TOP_STAGES = $${PYTHON:-python3} $(TOP_ROOT)/scripts/stage_inputs.py \
  --table $(TOP_ROOT)/flow/top/stages.txt --root $(TOP_ROOT) \
  --work $(TOP_WORK) --variant asap7/csirx/base --setting 'cores=$(TOP_CORES)' \
  --setting 'dont_use=$(TOP_DONT_USE)' --upto

.PHONY: top-synth top-floorplan top-place top-check top-report top-picture \
        top-cts top-route top-final top-eco top-report-final top-picture-final top-clean

top-synth:
	$(TOP_STAGES) synth
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_STAGES) floorplan
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_STAGES) place
	$(TOP_ORFS) place

top-check: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/scripts/check_floorplan_top.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan_top

top-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place

top-picture: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/picture.tcl \
	  RUN_LOG_NAME_STEM=picture

# ============================================================================
# Clock trees, routing and layout
# ============================================================================
# The functional repair runs inside the tree step, and hold in shift follows
# in a session of its own on the shift constraints. It rewrites 4_cts.odb,
# so it runs only after a new tree, which clears its marker file.

top-cts: top-place
	$(TOP_STAGES) cts
	$(TOP_ORFS) cts
	if [ ! -f $(TOP_RESULTS)/4_shift_hold.done ]; then \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/shift_hold.tcl \
	    RUN_LOG_NAME_STEM=4_2_shift_hold && touch $(TOP_RESULTS)/4_shift_hold.done; \
	fi

top-route: top-cts
	$(TOP_STAGES) route
	$(TOP_ORFS) route

# The tile's layout is merged into the top's, so the tile flow runs first.
top-final: top-route
	test -f $(TILE_GDS)
	$(TOP_STAGES) finish
	$(TOP_ORFS) finish

# ============================================================================
# ECO on the routed database
# ============================================================================
# Slew and hold misses left by the flow are repaired on the routed base
# database, and the result is the variant eco, whose final database and GDS
# are the ones that sign-off reads.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/csirx/eco

top-eco: top-final
	TOP_BASE_RESULTS=$(TOP_RESULTS) $${PYTHON:-python3} $(TOP_ROOT)/scripts/stage_inputs.py \
	  --table $(TOP_ROOT)/flow/top/eco_stages.txt --root $(TOP_ROOT) --work $(TOP_WORK) \
	  --variant asap7/csirx/eco --setting 'cores=$(TOP_CORES)' --upto eco
	if [ ! -f $(TOP_ECO_RESULTS)/6_final.gds ]; then \
	  mkdir -p $(TOP_ECO_RESULTS) && \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_func TOP_ECO_STEP=func TOP_ECO_SOURCE=$(TOP_RESULTS) && \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco_shift TOP_ECO_STEP=shift TOP_ECO_SOURCE=$(TOP_RESULTS) && \
	  $(TOP_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds; \
	fi

top-report-final: top-final
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/report_final.tcl \
	  RUN_LOG_NAME_STEM=report_final

top-picture-final: top-final
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/picture.tcl \
	  RUN_LOG_NAME_STEM=picture_final TOP_PICTURE_STAGE=6_final

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
