# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the slice tile
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = csirx_slice
export DESIGN_NICKNAME = slice

export PROJECT_ROOT   ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_HOOKS            = $(PROJECT_ROOT)/flow/slice
COMMON_HOOKS           = $(PROJECT_ROOT)/flow/common

# ============================================================================
# Sources
# ============================================================================
# The tile's sources are those that sign-off reads, in the design's own list
TILE_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                 $(PROJECT_ROOT)/designs/csirx_slice.json)

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(wildcard $(addprefix $(PROJECT_ROOT)/,$(TILE_SOURCES)))
export SDC_FILE          ?= $(PROJECT_ROOT)/constraints/csirx_slice.sdc

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS    = $(LIB_DIR)/fakeram_256x128.lib \
                            $(LIB_DIR)/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY    = fake.*

# ============================================================================
# Corners and threshold voltages
# ============================================================================
# LVT comes first, so flops, clock buffers and the whole mapped netlist are
# LVT. SLVT is only reached through the resizer's swaps on failing paths.
export ASAP7_USE_VT       = LVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Synthesis
# ============================================================================
# Every module is kept, so cells carry their unit's name and the units are
# mapped apart. The stock adder map (FAx1, HAxp5) and the coarse ABC pass
# give slow arithmetic at SS, so both are left out and the final ABC pass
# maps the adders for delay.
export SYNTH_SCRIPT            = $(COMMON_HOOKS)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_KEEP_MODULES      = csirx_chunk_ram csirx_line_ram csirx_sync csirx_reset_sync
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_AREA                = 0

# ABC maps once for area under the 1,176 ps period (&dch, &nf) and then
# buffers and sizes for it. The stock speed script restructures every
# module five times more for depth (&syn2, &if -g, &synch2), which 1.0's
# slack of over 120 ps at SS did not need. The stock area script's older
# mapper gave 3% more placed area than the speed script in the tile.
export SYNTH_ABC_SCRIPT        = $(COMMON_HOOKS)/abc_map.script
export SYNTH_DONT_USE_CELLS    = *_ASAP7_75t_SL

# The SDC sets its period through a variable, which the flow cannot read
export ABC_CLOCK_PERIOD_IN_PS  = 1176

# An ICGx1 has the area of about three enable muxes, so groups of four
# flops and more are gated.
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS    = 4

# ============================================================================
# Scan
# ============================================================================
export SCAN_EXCLUDED_MODULES = csirx_sync csirx_reset_sync

# ============================================================================
# Floorplan
# ============================================================================
# The outline is sized in the PRE_FLOORPLAN hook from the scan netlist's
# cell area, so DIE_AREA and CORE_AREA are not set here.
# Placement repair is allowed 4% of the cell area.
export TILE_UTILIZATION   = 65
export TILE_ASPECT        = 0.65
export TILE_PLACE_GROWTH  = 1.04
export TILE_NORTH_MARGIN  = 0.54
export TILE_SOUTH_MARGIN  = 2.16
export TILE_PIN_LAYER     = M5

export PRE_FLOORPLAN_TCL   = $(SLICE_HOOKS)/outline.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_HOOKS)/scan_insert.tcl
export FOOTPRINT_TCL       = $(SLICE_HOOKS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_HOOKS)/macros.tcl
export PDN_TCL             = $(SLICE_HOOKS)/pdn.tcl

# Rows are cut 2.16 um from the SRAMs' sides (40 sites, room for the pin
# vias on the pin edge) and 1.08 um from their ends (4 rows).
export MACRO_PLACE_HALO   = 2.16 1.08
export MACRO_ROWS_HALO_X  = 2.16
export MACRO_ROWS_HALO_Y  = 1.08

# ============================================================================
# Placement
# ============================================================================
# The cells take about 44% of the rows beside the SRAMs. A target
# density of 0.60 keeps the logic packed near the pins and the column while
# leaving room for the clock tree and hold buffers.
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(SLICE_HOOKS)/scan_chains.tcl

# ============================================================================
# Repair
# ============================================================================
# The bit parser's window select fans out to 120 gates through one BUFx10,
# which passed on the global route's estimate and read 0.36 ns of slew after
# extraction against Liberty's 0.32. Repair aims 20% inside the limits.
export SLEW_MARGIN = 20

# ============================================================================
# Routing layers
# ============================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ============================================================================
# Clock tree
# ============================================================================
# BUFx12f alone builds the tree, on M5 wires. The SRAM clock pins come off
# the tree before it is built and go back on it early, as the skew schedule
# says. The tree and its clock gates are SLVT, which is 17% faster than LVT
# at SS and brings the tile's share of the insertion within 180 ps.
export CTS_BUF_LIST         = BUFx12f_ASAP7_75t_SL
export TILE_SKEW_SCHEDULE   = $(SLICE_HOOKS)/skew_schedule.csv
export PRE_CTS_TCL          = $(SLICE_HOOKS)/cts_prepare.tcl

# The tree step's own repair would run on the placement's port budgets, so
# it is skipped and the hook repairs after reading the SDC again. The flow
# unsets SDC_FILE by then, hence a name of the tile's own.
export SKIP_CTS_REPAIR_TIMING = 1
export TILE_SDC_FILE          = $(PROJECT_ROOT)/constraints/csirx_slice.sdc
export POST_CTS_TCL           = $(SLICE_HOOKS)/cts_repair.tcl

# Repair margins over the global route's estimate. Detailed routing took
# 7 ps of hold from the scan input's chain links and 33 ps of setup from the
# bit parser's refill select in run 0049, so both are repaired with that
# much in hand.
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 30

# ============================================================================
# Abstract
# ============================================================================
export ABSTRACT_SOURCE = 3_place
