# ----------------------------------------------------------------------------
# shift_hold.tcl  Hold repair of the top in shift mode
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

# Shift constraints
# In shift every domain runs on scan_clk through its own mux and tree, so
# the crossings become hold paths between the trees, which the flow's
# functional clocks never time.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(TOP_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# Hold repair
# Routing cost the scan inputs' hold paths up to 11 ps against the placed
# estimate, so shift repairs to a margin of its own. The repair stops with
# RSZ-0060 once it reaches its buffer limit. The flow goes on from there,
# so that sign-off shows the paths that are left.
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_SHIFT_HOLD_MARGIN)
if { [catch { repair_timing_helper -hold } message] } {
  utl::warn FLW 431 "Hold repair in shift stopped: $message"
}

# Legalization
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
