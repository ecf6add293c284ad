# ----------------------------------------------------------------------------
# scan_chains.tcl  Top-level scan chains stitched after global placement
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Chains by clock root
# Each domain's root is the output of its test clock mux. The tiles' chains
# 0 to 7 run through the tiles' own scan ports and are not stitched here.
set chains {
  {clk_core scan_in[8]  scan_out[8]}
  {clk_core scan_in[9]  scan_out[9]}
  {clk_core scan_in[10] scan_out[10]}
  {clk_core scan_in[11] scan_out[11]}
  {clk_tw0  scan_in[12] scan_out[12]}
  {clk_tw1  scan_in[13] scan_out[13]}
  {clk_tw2  scan_in[14] scan_out[14]}
  {clk_apb  scan_in[15] scan_out[15]}
}

scan_stitch $chains 900 2.16 {INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L} \
  $::env(REPORTS_DIR)/3_scan_chains.rpt
estimate_parasitics -placement
