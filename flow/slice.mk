# ----------------------------------------------------------------------------
# slice.mk  Make targets of the slice tile flow
# ----------------------------------------------------------------------------
SLICE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SLICE_WORK    ?= $(SLICE_ROOT)/build/slice
FLOW_HOME     ?= /opt/orfs/flow

# Runs repeat exactly only at a fixed thread count: 8 for a full run, 4 in CI.
SLICE_CORES   ?= 8

# The platform overwrites DONT_USE_CELLS, so the full list goes on the
# command line. DFFHQx4 has no scan twin.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

SLICE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(SLICE_ROOT)/flow/slice/config.mk \
  PROJECT_ROOT=$(SLICE_ROOT) \
  WORK_HOME=$(SLICE_WORK) \
  NUM_CORES=$(SLICE_CORES) \
  DONT_USE_CELLS="$(SLICE_DONT_USE)"

SLICE_RESULTS = $(SLICE_WORK)/results/asap7/slice/base

# Stages whose inputs changed in content are cleared before the flow runs,
# since its own rules follow file dates.
SLICE_STAGES = $${PYTHON:-python3} $(SLICE_ROOT)/scripts/stage_inputs.py \
  --table $(SLICE_ROOT)/flow/slice/stages.txt --root $(SLICE_ROOT) \
  --work $(SLICE_WORK) --variant asap7/slice/base \
  --setting 'cores=$(SLICE_CORES)' --setting 'dont_use=$(SLICE_DONT_USE)' --upto

.PHONY: slice-synth slice-floorplan slice-place slice-check slice-report slice-picture \
        slice-abstract slice-cts slice-route slice-final slice-views slice-final-picture slice-clean

slice-synth:
	$(SLICE_STAGES) synth
	$(SLICE_FLOW) synth

slice-floorplan: slice-synth
	$(SLICE_STAGES) floorplan
	$(SLICE_FLOW) floorplan

slice-place: slice-floorplan
	$(SLICE_STAGES) place
	$(SLICE_FLOW) place

slice-check: slice-place
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=check_floorplan

slice-report: slice-place
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/report_place.tcl \
	  RUN_LOG_NAME_STEM=report_place

SLICE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeregfile_64x64.lef)

slice-picture: slice-place
	echo "read_db $(SLICE_RESULTS)/3_place.odb; write_def $(SLICE_WORK)/3_place.def" \
	  > $(SLICE_WORK)/write_def.tcl
	openroad -no_init -exit $(SLICE_WORK)/write_def.tcl
	$${PYTHON_EXE:-python3} $(SLICE_ROOT)/flow/common/layout_picture.py \
	  $(SLICE_WORK)/3_place.def $(SLICE_WORK)/3_place.png $(addprefix --lef ,$(SLICE_LEFS))

# One corner a session: with several loaded, the fast view gets the slow
# clock-to-output. The typical view serves the top's sign-off at TT.
slice-abstract: slice-place
	$(SLICE_FLOW) do-generate_abstract CORNERS=slow
	$(SLICE_FLOW) do-generate_abstract CORNERS=fast
	$(SLICE_FLOW) do-generate_abstract CORNERS=typical
	cp $(SLICE_RESULTS)/csirx_slice.lef $(SLICE_RESULTS)/csirx_slice_slow.lib \
	  $(SLICE_RESULTS)/csirx_slice_fast.lib $(SLICE_RESULTS)/csirx_slice_typical.lib \
	  $(SLICE_WORK)/

# ============================================================================
# Clock tree, routing and views
# ============================================================================
slice-cts: slice-place
	$(SLICE_STAGES) cts
	$(SLICE_FLOW) cts

slice-route: slice-cts
	$(SLICE_STAGES) route
	$(SLICE_FLOW) route

slice-final: slice-route
	$(SLICE_STAGES) finish
	$(SLICE_FLOW) finish
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/report_final.tcl \
	  RUN_LOG_NAME_STEM=report_final

slice-final-picture: slice-final
	$${PYTHON_EXE:-python3} $(SLICE_ROOT)/flow/common/layout_picture.py --wires \
	  $(SLICE_RESULTS)/6_final.def $(SLICE_WORK)/6_final.png $(addprefix --lef ,$(SLICE_LEFS))

# Each corner has a session of its own, as in slice-abstract, and the views
# overwrite the placed abstract under the names that the top reads.
slice-views: slice-final
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_ROOT)/flow/slice/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  CORNERS=typical
	cp $(SLICE_RESULTS)/views/csirx_slice.lef $(SLICE_RESULTS)/views/csirx_slice_slow.lib \
	  $(SLICE_RESULTS)/views/csirx_slice_fast.lib $(SLICE_RESULTS)/views/csirx_slice_typical.lib \
	  $(SLICE_WORK)/

slice-clean:
	rm -rf $(SLICE_WORK)/results $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects
