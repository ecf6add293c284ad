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

# Input margin
# Routing cost the scan inputs' hold paths up to 11 ps against the placed
# estimate. The tester's inputs are repaired as if they changed earlier by
# a margin of their own, since that margin on every path would put a hold
# buffer on each link of every chain.
set test_inputs [get_ports {ppi*_data[*] ppi*_valid scan_en scan_in[*] apb_psel apb_penable apb_pwrite
                            apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min -$::env(TOP_SHIFT_INPUT_MARGIN) $test_inputs
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# Hold repair
# The repair stops with RSZ-0060 once it reaches its buffer limit. The flow
# goes on from there, so that sign-off shows the paths that are left.
if { [catch { repair_timing_helper -hold } message] } {
  utl::warn FLW 431 "Hold repair in shift stopped: $message"
}

# Legalization
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/4_cts.odb
