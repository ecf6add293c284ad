# ----------------------------------------------------------------------------
# clock_taps.tcl  Tile clock trunk and register tree delay
# ----------------------------------------------------------------------------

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

# Tiles on a trunk in the north strip
# Each tile pin gets its own chain of BUFx12f cells from the root net, the
# same number of stages for every tile, spread along the strip from the mux
# to the pin, so the four tiles see about the same arrival however far east
# they stand. The register tree is then delayed at its root, one BUFx12f at
# a time, until its mean reaches that of the tiles' flops at SS.
proc tap_trunk_tiles { pins root_name stages } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set root   [$block findNet $root_name]
  set strip  [expr { round(3.0 * [$block getDefUnits]) }]
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found root_x root_y
    }
  }
  set register_loads {}
  foreach iterm [$root getITerms] {
    if { [$iterm isInputSignal] } {
      lappend register_loads $iterm
    }
  }

  # Trunk chains
  foreach name $pins {
    set pin [$block findITerm $name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set tile [[$pin getInst] getName]
    set net $root
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set x [expr { $root_x + ($pin_x - $root_x) * $stage / $stages }]
      set y [expr { $pin_y + $strip }]
      set inst [odb::dbInst_create $block $master trunk_${tile}_$stage]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block trunk_${tile}_$stage]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      set net $output
    }
    $pin connect $net
  }
  global_connect
  estimate_parasitics -placement

  # Register tree delay
  set tile_slow [top_tile_insertion slow]
  set tile_times [lmap name $pins { expr { [top_clock_arrival [get_pins $name] core_clk slow] + $tile_slow } }]
  set tile_mean [expr { [tcl::mathop::+ {*}$tile_times] / [llength $tile_times] }]
  set count 0
  while { [tap_register_mean slow] < $tile_mean - 10.0 && $count < 8 } {
    incr count
    set inst [odb::dbInst_create $block $master root_delay_$count]
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block root_delay_$count]
    foreach iterm $register_loads {
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm Y] connect $output
    [$inst findITerm A] connect $root
    set register_loads [list [$inst findITerm A]]
    global_connect
    estimate_parasitics -placement
  }
  utl::info FLW 412 [format "Tiles on %d trunk stages at %s ps at SS, registers behind %d root buffers at %.1f ps." \
    $stages [join [lmap time $tile_times { format %.1f $time }] ", "] $count [tap_register_mean slow]]
}
