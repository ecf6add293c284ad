# ----------------------------------------------------------------------------
# cts_repair.tcl  Built-tree constraints and repair of the top
# ----------------------------------------------------------------------------
source $::env(TOP_HOOKS)/clock_report.tcl
source $::env(TOP_HOOKS)/clock_taps.tcl
source $::env(TOP_HOOKS)/shift_balance.tcl

# Clock wire model
# The flow sets the platform's wire model again ahead of this hook, whose
# 51 ohm/um put the far tile 25 ps later than the built tree's M5 wires do.
set_wire_rc -clock -layer M5

# Constraints on the built tree
# The port budgets count from the registers' mean arrival, which exists
# only once the tree stands, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# scan_en into other domains
# The flow's SDC times scan_en against core_clk alone, which also carries it
# into the trio and APB registers under the crossing bound of one core
# period. The enable is static outside shift, and sign-off times it in shift
# alone, so the flow cuts those paths.
foreach capture {tw0 tw1 tw2 pclk} {
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks $capture]
}
estimate_parasitics -placement

# Far sinks, register groups and tile clock trunk
# A group's delay drives one buffer input, so an SLVT BUFx2 serves. It adds
# up to 18 ps at SS there, and a smaller step overshot the latest group
# round after round. In trials on one placement, BUFx2 left the registers
# 19.9 ps apart at SS with 367 cells (27 um2), and BUFx12f at a 13.5 ps step
# 15.1 ps with 485 cells (127 um2), from 66.5 ps without.
tap_move_far_sinks 40.0
tap_balance_groups [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] 18.0 10
tap_trunk_tiles $::tile_clock_pins clk_core

# Shift clock balance
# A BUFx2 with one BUFx2 load takes about 20 ps at SS.
shift_balance 20.0
top_clock_report $::env(REPORTS_DIR)/4_top_clock_tree.rpt

# Setup and hold repair
repair_timing_helper

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

top_clock_report $::env(REPORTS_DIR)/4_top_clock.rpt
