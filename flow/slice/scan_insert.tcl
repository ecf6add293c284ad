# ----------------------------------------------------------------------------
# scan_insert.tcl  Scan flops and test enables after the floorplan
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

set synchronizers [scan_module_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) \
  $::env(SCAN_EXCLUDED_MODULES)]
scan_swap_flops $synchronizers scan_en
scan_connect_clock_gates scan_en
