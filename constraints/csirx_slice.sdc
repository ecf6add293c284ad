# ----------------------------------------------------------------------------
# csirx_slice.sdc  Slice tile constraints for func and shift
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================
# Sign-off sets SIGNOFF_MODE to func or shift. The flow sets none and gets the
# functional clock with scan_en free, so that its hold repair also sees the
# shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
} else {
  set timing_mode flow
}

# ============================================================================
# Clock
# ============================================================================
# Both clocks are defined on the tile's core_clk port. At the top level the
# test clock mux ahead of that port selects between them.
if {$timing_mode eq "shift"} {
  set tile_clock  scan_clk
  set tile_period 10000
  set setup_uncertainty 150
} else {
  set tile_clock  core_clk
  set tile_period 1176
  set setup_uncertainty 35
}

create_clock -name $tile_clock -period $tile_period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks $tile_clock]
set_clock_uncertainty -hold  10                 [get_clocks $tile_clock]

# ============================================================================
# Test control
# ============================================================================
if {$timing_mode eq "func"} {
  # Functional operation keeps every chain in capture, so shift is off
  set_case_analysis 0 [get_ports scan_en]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical Liberty view only, so their arcs carry 10% each way
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# Common-path credit
set ::sta_crpr_enabled 1

# ============================================================================
# Port budgets
# ============================================================================
# The top drives and captures every tile port with a register in the strip
# above the tile, a few microns from the pin. The tile keeps 40% of the
# period between its pin and its own register, and the top gets the other
# 60% for its register, the strip wiring and the clock skew between levels.
source /opt/signoff/sdc.tcl
set outside   [at_mean_arrival $tile_clock]
set top_share [expr {round(0.6 * $tile_period)}]

# Chunk write
set_input_delay  {*}$outside -max $top_share [get_ports {cw_valid cw_data[*] cw_last cw_mark_valid cw_mark[*]}]
set_input_delay  {*}$outside -min 0          [get_ports {cw_valid cw_data[*] cw_last cw_mark_valid cw_mark[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {cw_slot_free cw_entry_free}]
set_output_delay {*}$outside -min 0          [get_ports {cw_slot_free cw_entry_free}]

# Configuration and reset
set_input_delay  {*}$outside -max $top_share [get_ports {cfg_depth[*] cfg_last_block[*] core_rst_n}]
set_input_delay  {*}$outside -min 0          [get_ports {cfg_depth[*] cfg_last_block[*] core_rst_n}]

# Pixel out and status
set_output_delay {*}$outside -max $top_share [get_ports {po_* st_*}]
set_output_delay {*}$outside -min 0          [get_ports {po_* st_*}]

# Scan
if {$timing_mode ne "func"} {
  set_input_delay {*}$outside -max $top_share [get_ports scan_en]
  set_input_delay {*}$outside -min 0          [get_ports scan_en]
}
set_input_delay  {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0          [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0          [get_ports {scan_out[*]}]
