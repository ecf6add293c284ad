# ----------------------------------------------------------------------------
# config.mk  ORFS settings of the top level csirx
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = csirx
export DESIGN_NICKNAME = csirx

export PROJECT_ROOT   ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_HOOKS       = $(PROJECT_ROOT)/flow/top
COMMON_HOOKS           = $(PROJECT_ROOT)/flow/common

# ============================================================================
# Sources and tile views
# ============================================================================
# The tile is a hard macro here, and its Liberty view stands for its RTL.
# Read as a black box, the tile's RTL would hand its localparams to the
# instances as parameters, which the view does not have.
export TILE_VIEWS        ?= $(PROJECT_ROOT)/build/slice

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(filter-out %/csirx_slice.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE          ?= $(PROJECT_ROOT)/constraints/csirx.sdc

export ADDITIONAL_LEFS    = $(TILE_VIEWS)/csirx_slice.lef

# The parser reads every module, so the SRAM views resolve the tile's SRAM
# wrappers although nothing at the top instantiates them.
export ADDITIONAL_LIBS    = $(TILE_VIEWS)/csirx_slice_slow.lib \
                            $(LIB_DIR)/fakeram_256x128.lib \
                            $(LIB_DIR)/fakeregfile_64x64.lib

# ============================================================================
# Corners and threshold voltages
# ============================================================================
export ASAP7_USE_VT       = LVT SLVT
export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/csirx_slice_slow.lib
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/csirx_slice_fast.lib

# ============================================================================
# Synthesis
# ============================================================================
export SYNTH_SCRIPT            = $(COMMON_HOOKS)/synth.tcl
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_KEEP_MODULES      = csirx_sync csirx_reset_sync csirx_clock_mux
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
export CLOCK_GATE_CELL         = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS    = 4
export SCAN_EXCLUDED_MODULES   = csirx_sync csirx_reset_sync

# ============================================================================
# Floorplan
# ============================================================================
# The outline is derived in the PRE_FLOORPLAN hook from the scan netlist's
# cell area and the tiles' views, so DIE_AREA and CORE_AREA are not set here.
# Both growths bring the routed layout to 53% and not the netlist, and both
# come from the routed layouts of 1.0 (run 0046). The top's routed cells and
# taps, with clock, group delay and hold buffers, came to 1.140 times its
# scan netlist (3,163.2 against 2,775.5 um2). A tile's routed cells, taps and
# SRAMs came to 1.021 times the area of its Liberty view, which holds its
# routed cells and the SRAMs' Liberty area (4,715.7 against 4,618.5 um2).
# The target is 53.2% and not 53%: with the arrival ages of release 1.5 the
# top's cells came to 2,457.2 um2, and at 53% the die rounds up to
# 309.15 x 123.66 um (38,229 um2), over the specification's 38,000 um2. At
# 53.2% it is 307.8 x 123.12 um (37,896 um2), one row lower.
export TOP_UTILIZATION     = 53.2
export TOP_ASPECT          = 2.5
export TOP_PLACE_GROWTH    = 1.14
export TOP_TILE_GROWTH     = 1.021
export TOP_MARGIN          = 1.08
export TOP_WEST_MIN        = 30
export TOP_STRIP_MIN       = 12

# The tiles stand on the M5 track pitch, which widens a channel by up to
# 0.378 um, so rows are cut 0.216 um further from the tiles' sides and no
# sliver of row is left between them.
export TILE_HALO           = 1.08
export MACRO_PLACE_HALO    = $(TILE_HALO) $(TILE_HALO)
export MACRO_ROWS_HALO_X   = 1.296
export MACRO_ROWS_HALO_Y   = $(TILE_HALO)

export PRE_FLOORPLAN_TCL   = $(TOP_HOOKS)/outline.tcl
export POST_FLOORPLAN_TCL  = $(TOP_HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_HOOKS)/floorplan.tcl
export PDN_TCL             = $(TOP_HOOKS)/pdn.tcl

export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# ============================================================================
# Placement
# ============================================================================
# At 0.60 the placer packed the logic into the north two thirds of the
# west region at 60 to 74% in 10 um bins, hold buffers included, and left
# its south third empty, and the first routing pass there took 26 minutes
# on M2 and M3 end-of-line and short markers. The top's free area is three
# times its cells, so the target is lower.
export PLACE_DENSITY          = 0.45
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(TOP_HOOKS)/scan_chains.tcl

# ============================================================================
# Repair
# ============================================================================
# The configuration crossing's select and a few placement buffers passed on
# the estimates and read up to 0.404 ns of slew after extraction, against
# Liberty's 0.32. Repair aims 20% inside the limits, as in the tile.
export SLEW_MARGIN = 20

# ============================================================================
# Routing layers
# ============================================================================
# Signals stay on M1 to M7. M8 and M9 carry only the supply straps.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ============================================================================
# Clock trees
# ============================================================================
# BUFx12f alone builds every tree, on M5 wires. Each tree starts at the
# output of its test clock mux. The tiles' clock pins stay off the core
# tree while it is built and get a trunk of their own along the north
# strip, and the core tree is delayed at its root to the tiles' flops.
export CTS_BUF_LIST  = BUFx12f_ASAP7_75t_SL
export PRE_CTS_TCL   = $(TOP_HOOKS)/cts_prepare.tcl

# The trunk's chains have one BUFx12f for every 100 um of M5 from the
# root. At 65 um a stage the far tile's pin came 151.5 ps after the port at
# SS, and at 100 um 135.4 ps, on the same placement of run 0050. A balance
# stage at the root adds 13.5 ps, which is the tolerance between tiles.
export TOP_TRUNK_STAGE_UM     = 100
export TOP_TRUNK_TOLERANCE_PS = 13.5

# The tree step's own repair would run on the placement's port budgets, so
# it is skipped and the hook repairs after reading the SDC again. The flow
# unsets SDC_FILE by then, hence a name of the top's own.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE           = $(PROJECT_ROOT)/constraints/csirx.sdc
export POST_CTS_TCL           = $(TOP_HOOKS)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# Hold in shift is repaired in a session of its own on the shift
# constraints. Its scan input paths lost 11 ps from placement to sign-off,
# so the tester's inputs get 15 ps more than the flow's hold margin. The
# same 20 ps on every shift path put a hold buffer on 4,296 chain links.
export TOP_SHIFT_INPUT_MARGIN = 15

# The repair ECO's shift step gives the tester's inputs a margin that covers
# the 20.6 ps by which its reference register differed from sign-off's at FF.
export TOP_ECO_INPUT_MARGIN   = 30

# The test clock muxes select each clock ahead of the port budgets'
# reference pins, where the stock metrics' report_checks -from never ends.
export SKIP_REPORT_METRICS    = 1

# ============================================================================
# Routing and layout
# ============================================================================
# The SRAMs inside the tile have no layout, so their empty cells pass the
# merge. The tile's own layout is merged from its flow.
export TILE_GDS        ?= $(PROJECT_ROOT)/build/slice/results/asap7/slice/base/6_final.gds
export ADDITIONAL_GDS   = $(TILE_GDS)
export GDS_ALLOW_EMPTY  = fake.*

# ============================================================================
# Reports
# ============================================================================
export PRE_FINAL_REPORT_TCL = $(TOP_HOOKS)/layer_rc.tcl
