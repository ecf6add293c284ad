# ----------------------------------------------------------------------------
# clock_taps.tcl  Tile clock pins on early taps of the core tree
# ----------------------------------------------------------------------------

# Drivers of the ungated core tree as output ITerms, from the root net's
# driver down through the tree's buffers to the clock gates and registers
proc tap_drivers { root_name } {
  set block [ord::get_db_block]
  set drivers {}
  set pending [list [$block findNet $root_name]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
        continue
      }
      set inst [$iterm getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $drivers]
}

# Mean rising arrival of the top's own core_clk registers in ps
proc tap_register_mean { corner } {
  set times {}
  foreach sink [top_clock_sinks core_clk $corner] {
    if { [lindex $sink 0] eq "register" } {
      lappend times [lindex $sink 2]
    }
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Each tile pin goes to the tap that brings its flops nearest the mean
# arrival of the top's registers at SS. The tap's own arrival and its
# distance rank the taps, and the four best are measured with the pin on.
proc tap_attach_tiles { pins root_name } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set drivers [tap_drivers $root_name]
  set tile_slow [top_tile_insertion slow]
  set target [expr { [tap_register_mean slow] - $tile_slow }]

  foreach name $pins {
    set iterm [$block findITerm $name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set ranked {}
    foreach driver $drivers {
      set arrival [top_clock_arrival [get_pins [$driver getName]] core_clk slow]
      if { $arrival eq "" } {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
      lappend ranked [list [expr { abs($arrival - $target) + 0.2 * $distance }] $driver]
    }

    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
      set tap [[lindex $candidate 1] getNet]
      $iterm connect $tap
      estimate_parasitics -placement
      set measured [top_clock_arrival [get_pins $name] core_clk slow]
      set miss [expr { abs($measured - $target) }]
      if { $best eq "" || $miss < [lindex $best 0] } {
        set best [list $miss $tap $measured]
      }
      $iterm disconnect
    }
    lassign $best miss tap measured
    $iterm connect $tap
    utl::info FLW 411 [format "Tile pin %s on %s at %.1f ps at SS against %.1f ps." \
      $name [$tap getName] $measured $target]
  }
  estimate_parasitics -placement
}
