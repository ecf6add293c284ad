# ----------------------------------------------------------------------------
# cts_prepare.tcl  Clock wire model ahead of the top's trees
# ----------------------------------------------------------------------------

# The platform models clock wires at 51 ohm/um, where the M5 that the trees
# use has 19, and the builder would size every tree for the slower wire.
set_wire_rc -clock -layer M5

# Clock-path cells
source $::env(PROJECT_ROOT)/flow/common/clock_cells.tcl
clock_cells_to_flavour $::env(CTS_BUF_LIST) {^u_\w+_clock_mux/}

# Test clock muxes at their pins
# Placement leaves each mux near its registers, up to 100 um from the pin,
# and that wire is root insertion that no tree can balance away. Each mux
# moves to its functional clock pin before the trees are built. The tree
# builder moves a clock-path cell to the middle of its sinks, which took
# the core mux 114 um east and gave 171 ps before the root buffer, so the
# muxes are made FIRM once legalized at the pins.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach {mux port} {
  u_core_clock_mux core_clk
  u_tw0_clock_mux  tw0_clk
  u_tw1_clock_mux  tw1_clk
  u_tw2_clock_mux  tw2_clk
  u_pclk_clock_mux pclk
} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000) }]
  foreach inst [$block getInsts] {
    if { [string match $mux/* [$inst getName]] } {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [regexp {^u_\w+_clock_mux/} [$inst getName]] } {
    $inst setPlacementStatus FIRM
  }
}

# Tile clock pins off the tree
# The builder puts the tiles on one macro tree with the clock gates and
# balances it against the tiles' Liberty tree delay, which with the four
# tiles on it delayed the top's registers to 860 ps. The tiles' pins come
# off before the trees are built and go onto a trunk of their own after.
set ::tile_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm core_clk]
    lappend ::tile_clock_pins [$iterm getName]
    $iterm disconnect
  }
}
