# ----------------------------------------------------------------------------
# outline.tcl  Tile outline from the cell area of the scan netlist
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

# Cell and macro area
# The flops are swapped for scan flops after this step, so the area that
# the swap adds is counted here.
set synchronizers [scan_module_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) \
  $::env(SCAN_EXCLUDED_MODULES)]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area [scan_swap_growth $synchronizers]
set macro_area 0.0
set line_sram ""
set chunk_sram ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    switch -glob [$master getName] {
      fakeram_256x128*   { set line_sram $master }
      fakeregfile_64x64* { set chunk_sram $master }
    }
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Core size
# The core holds the placed cells (the scan netlist plus the placement
# repair allowance) and the SRAMs at the tile's utilization, in the plan's
# proportions of 65 by 100 um.
set placed_area [expr { $cell_area * $::env(TILE_PLACE_GROWTH) }]
set core_area [expr { ($placed_area + $macro_area) * 100.0 / $::env(TILE_UTILIZATION) }]
set width [expr { sqrt($core_area * $::env(TILE_ASPECT)) }]
set height [expr { $core_area / $width }]

# Macro floor
# The three SRAMs stand side by side with a channel on each side of the
# chunk SRAM, and a channel of rows runs above the line-store SRAMs.
if { $line_sram ne "" && $chunk_sram ne "" } {
  lassign $::env(MACRO_ROWS_HALO_X) halo_x
  set min_width [expr { (2 * [$line_sram getWidth] + [$chunk_sram getWidth]) / double($dbu)
                        + 4 * $halo_x }]
  set min_height [expr { [$line_sram getHeight] / double($dbu) + 2 * $::env(MACRO_ROWS_HALO_Y) }]
  set width [expr { max($width, $min_width) }]
  set height [expr { max($height, $min_height) }]
}

# Site and row grid
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if { $found ne "NULL" } {
    set site $found
  }
}
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]
set width [expr { ceil($width / $site_width - 1e-6) * $site_width }]
set height [expr { ceil($height / $row_height - 1e-6) * $row_height }]

# Die
# The core fills the die's width. A strip along the north edge keeps the M5
# straps clear of the pins, and one along the south edge holds the lowest
# rail inside the die. The south strip of 2.16 um is a multiple of both the
# row height and the M4 pitch, so SRAMs on the core's south edge have their
# pins on track.
set south $::env(TILE_SOUTH_MARGIN)
set north $::env(TILE_NORTH_MARGIN)
set ::env(CORE_AREA) [format "0 %.3f %.3f %.3f" $south $width [expr { $south + $height }]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width [expr { $south + $height + $north }]]

utl::info FLW 910 [format "Tile outline: cells %.1f um2 (placed %.1f), macros %.1f um2,\
  core %.2f x %.2f um at %s%%." $cell_area $placed_area $macro_area $width $height \
  $::env(TILE_UTILIZATION)]
