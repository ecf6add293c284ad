# ----------------------------------------------------------------------------
# scan_swap.tcl  Scan flops and test enables of the top level
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Synchronizer flops stay plain, so no chain ends on a first stage
set synchronizers [scan_module_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) \
  {csirx_sync csirx_reset_sync}]

scan_swap_flops $synchronizers scan_en
scan_connect_clock_gates scan_en
