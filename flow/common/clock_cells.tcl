# ----------------------------------------------------------------------------
# clock_cells.tcl  Clock-path cells on the clock tree's threshold voltage
# ----------------------------------------------------------------------------

# Synthesis maps the clock gates as ICGx1 and the test clock muxes in LVT,
# the netlist's own flavour. They are stages of the clock tree, so each
# goes onto the flavour of the tree's buffers, whose SS delay is 17% below
# LVT's at the tree's loads. Cells named by the pattern are the muxes.
proc clock_cells_to_flavour { buffer { pattern {^$} } } {
  if { ![regexp {_([A-Z]+)$} $buffer -> flavour] } {
    utl::error FLW 931 "No threshold-voltage flavour in the buffer name $buffer."
  }
  set db [ord::get_db]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { ![regexp {^(\w+_ASAP7_75t)_[A-Z]+$} $master -> stem] || $master eq "${stem}_$flavour" } {
      continue
    }
    if { [string match ICG* $master] || [regexp $pattern [$inst getName]] } {
      set target [$db findMaster ${stem}_$flavour]
      if { $target eq "NULL" } {
        utl::error FLW 932 "No cell ${stem}_$flavour for the clock-path cell [$inst getName]."
      }
      $inst swapMaster $target
      incr count
    }
  }
  utl::info FLW 930 "$count clock-path cells moved to the ${flavour} flavour of $buffer."
}
