# ----------------------------------------------------------------------------
# area.mk  Area table of both levels
# ----------------------------------------------------------------------------
AREA_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
AREA_OUT   ?= build/area
AREA_LABEL ?= $(shell git -C $(AREA_ROOT) describe --always --dirty 2>/dev/null)
AREA_LIBS   = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* \
              $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*

.PHONY: area-report

# The tile's figures count four times in the design's totals.
area-report:
	$${PYTHON:-python3} $(AREA_ROOT)/scripts/area_report.py \
	  $(foreach lib,$(AREA_LIBS),--liberty '$(lib)') \
	  --level csirx_slice 4 $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/3_place.odb \
	  --level csirx 1 $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/3_place.odb \
	  --label '$(AREA_LABEL)' --out $(AREA_OUT)/area.rst --tsv $(AREA_OUT)/area.tsv
