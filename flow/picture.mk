# ----------------------------------------------------------------------------
# picture.mk  Layout pictures of the top and the tile by unit
# ----------------------------------------------------------------------------
PICTURE_ROOT     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PICTURE_OUT      ?= $(PICTURE_ROOT)/build/picture
PICTURE_TILE_DB  ?= $(PICTURE_ROOT)/build/slice/results/asap7/slice/base/6_final.odb
PICTURE_TOP_DB   ?= $(PICTURE_ROOT)/build/top/results/asap7/csirx/eco/6_final.odb
PICTURE_TILE_LEF ?= $(abspath $(dir $(PICTURE_TILE_DB))../../../../csirx_slice.lef)
PICTURE_PYTHON   ?= $(or $(PYTHON_EXE),python3)
PICTURE_THREADS  ?= 2
FLOW_HOME        ?= /opt/orfs/flow

PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
  fakeram_256x128.lef fakeregfile_64x64.lef)

.PHONY: unit-pictures

# ============================================================================
# Placement and clock wires
# ============================================================================
# Only the clock nets keep their routing and the supply grid is left out,
# to keep the top's DEF small. Fillers and decaps go as well. The
# database itself is never written back.
define PICTURE_DEF_TCL
read_db $(1)
set block [ord::get_db_block]
foreach inst [$$block getInsts] {
  if { [[$$inst getMaster] getType] eq "CORE_SPACER" } {
    odb::dbInst_destroy $$inst
  }
}
foreach net [$$block getNets] {
  if { [$$net isSpecial] } {
    $$net destroySWires
  } elseif { [$$net getSigType] ne "CLOCK" && [$$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$$net getWire]
  }
}
write_def $(2)
endef

# ============================================================================
# Pictures
# ============================================================================
# The scripts are written as the recipe is expanded, so the folder is made
# ahead of it.
unit-pictures: | $(PICTURE_OUT)
	$(file > $(PICTURE_OUT)/tile_def.tcl,$(call PICTURE_DEF_TCL,$(PICTURE_TILE_DB),$(PICTURE_OUT)/csirx_slice.def))
	$(file > $(PICTURE_OUT)/top_def.tcl,$(call PICTURE_DEF_TCL,$(PICTURE_TOP_DB),$(PICTURE_OUT)/csirx.def))
	openroad -no_init -exit -threads $(PICTURE_THREADS) $(PICTURE_OUT)/tile_def.tcl
	openroad -no_init -exit -threads $(PICTURE_THREADS) $(PICTURE_OUT)/top_def.tcl
	$(PICTURE_PYTHON) $(PICTURE_ROOT)/flow/common/unit_picture.py \
	  --tile $(PICTURE_OUT)/csirx_slice.def --png $(PICTURE_OUT)/csirx_slice_units.png \
	  --width 900 $(addprefix --lef ,$(PICTURE_LEFS))
	$(PICTURE_PYTHON) $(PICTURE_ROOT)/flow/common/unit_picture.py \
	  --tile $(PICTURE_OUT)/csirx_slice.def --top $(PICTURE_OUT)/csirx.def \
	  --png $(PICTURE_OUT)/csirx_units.png --width 2400 \
	  $(addprefix --lef ,$(PICTURE_LEFS) $(PICTURE_TILE_LEF))

$(PICTURE_OUT):
	mkdir -p $@
