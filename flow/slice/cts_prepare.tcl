# ----------------------------------------------------------------------------
# cts_prepare.tcl  Clock wire model, early SRAM pins off the tree
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/slice/clock_schedule.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_cells.tcl

# Clock wire model
# The platform models clock wires at 51 ohm/um, where the M5 that the tree
# uses has 19, and the builder would size the tree for the slower wire.
set_wire_rc -clock -layer M5

# Clock-path cells
clock_cells_to_flavour $::env(CTS_BUF_LIST)

# Early pins off the tree
# A pin scheduled early is left off its net here, so the builder balances
# the registers alone, and it is hung on an earlier node of the same tree
# once the tree stands.
set block [ord::get_db_block]
set ::early_clock_pins {}
foreach row [schedule_rows $::env(TILE_SKEW_SCHEDULE)] {
  lassign $row name offset_ss
  if { $offset_ss > 0 } {
    utl::error FLW 921 "Late offset at $name: this flow applies early offsets only."
  }
  set iterm [$block findITerm $name]
  if { $iterm eq "NULL" } {
    utl::error FLW 922 "Scheduled clock pin $name is not in the design."
  }
  set net [$iterm getNet]
  if { $net eq "NULL" || [$net getName] ne "core_clk" } {
    utl::error FLW 923 "Scheduled clock pin $name is not on the core_clk root net."
  }
  $iterm disconnect
  lappend ::early_clock_pins $row
  utl::info FLW 924 "Clock pin $name taken off core_clk for an offset of $offset_ss ps."
}
