# ----------------------------------------------------------------------------
# scan_swap.tcl  Scan flops and test enables of the top level
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Synchronizer flops stay plain, so no chain ends on a first stage.
# The swap follows the floorplan's repair, which would otherwise see every
# scan enable pin on one unbuffered net and repair nothing else.
set synchronizers [scan_module_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) \
  $::env(SCAN_EXCLUDED_MODULES)]

scan_swap_flops $synchronizers scan_en
scan_connect_clock_gates scan_en
