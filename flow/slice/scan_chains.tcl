# ----------------------------------------------------------------------------
# scan_chains.tcl  Tile scan chains stitched after global placement
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Chains of the tile
set chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
}

scan_stitch $chains 900 2.16 {INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L} \
  $::env(REPORTS_DIR)/3_scan_chains.rpt
estimate_parasitics -placement
