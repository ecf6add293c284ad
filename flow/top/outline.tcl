# ----------------------------------------------------------------------------
# outline.tcl  Die outline of the top level from its cell area
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Cell area of the top and its tiles
# The flops are swapped for scan flops after the floorplan's repair, so the
# area that the swap adds is counted here.
set synchronizers [scan_module_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) \
  $::env(SCAN_EXCLUDED_MODULES)]
set cell_area [scan_swap_growth $synchronizers]
set tile ""
set tile_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set tile $master
    incr tile_count
  } else {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
if { $tile eq "" } {
  utl::error FLW 105 "No slice tile in the netlist"
}

# The tile's Liberty area is that of its cells and SRAMs, not its outline,
# because write_timing_model sums the tile's instances.
set tile_cells [get_property [lindex [get_lib_cells */[$tile getName]] 0] area]
set tile_width  [expr { double([$tile getWidth]) / $dbu }]
set tile_height [expr { double([$tile getHeight]) / $dbu }]

# Die from the flat utilization
# Routed cells of both levels and the SRAMs fill TOP_UTILIZATION of the core, and the
# die is TOP_ASPECT to 1. The height solves (aspect h - 2m)(h - 2m) = core area
# for the margin m, rounded up to two rows.
set margin    $::env(TOP_MARGIN)
set aspect    $::env(TOP_ASPECT)
set flat_area [expr { $cell_area * $::env(TOP_PLACE_GROWTH) + $tile_count * $tile_cells * $::env(TOP_TILE_GROWTH) }]
set core_area [expr { $flat_area * 100.0 / $::env(TOP_UTILIZATION) }]
set b [expr { 2 * $margin * ($aspect + 1) }]
set c [expr { 4 * $margin * $margin - $core_area }]
set height [expr { ($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect) }]

# Fit of the tile row
# The die grows, at its aspect, until the tiles and their channels leave the
# west region and the north strip their least sizes.
set halo $::env(TILE_HALO)
set row_width  [expr { $tile_count * $tile_width + (2 * $tile_count - 1) * $halo }]
set need_width [expr { $row_width + $::env(TOP_WEST_MIN) + 2 * $margin }]
set need_height [expr { $tile_height + $::env(TOP_STRIP_MIN) + 2 * $margin }]
set height [expr { max($height, $need_width / $aspect, $need_height) }]

set step   0.54
set height [expr { ceil($height / $step - 1e-9) * $step }]
set width  [expr { $aspect * $height }]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $width - $margin }] [expr { $height - $margin }]]

utl::info FLW 106 [format "Die %.3f x %.3f um: top cells %.1f um2, %d tiles of %.1f um2\
  (%.3f x %.3f um), flat utilization %.1f%%" $width $height $cell_area $tile_count $tile_cells \
  $tile_width $tile_height \
  [expr { 100.0 * $flat_area / (($width - 2 * $margin) * ($height - 2 * $margin)) }]]
