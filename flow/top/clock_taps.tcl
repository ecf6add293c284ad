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

# Latest rising arrival of the top's own core_clk registers in ps
proc tap_register_latest { corner } {
  set times {}
  foreach sink [top_clock_sinks core_clk $corner] {
    if { [lindex $sink 0] eq "register" } {
      lappend times [lindex $sink 2]
    }
  }
  return [tcl::mathfunc::max {*}$times]
}

# Tiles on a trunk in the north strip
# One buffer beside the mux drives the trunk, so the mux itself drives
# only that buffer and the register tree. Each tile pin then gets its own
# chain of buffers spread along the strip, one stage for every 65 um from
# the root (about 33 ps a stage at SS), and the chains of nearer tiles get
# stages at their start until each tile is within one stage delay of the
# farthest. The register tree is then delayed at its root, one buffer at a
# time, until its latest register nears the tiles' latest flop at SS.
proc tap_new_buffer { block master name x y input } {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc tap_tile_arrivals { pins } {
  estimate_parasitics -placement
  set tile_slow [top_tile_insertion slow]
  return [lmap name $pins { expr { [top_clock_arrival [get_pins $name] core_clk slow] + $tile_slow } }]
}

proc tap_trunk_tiles { pins root_name } {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
  set dbu    [$block getDefUnits]
  set root   [$block findNet $root_name]
  set strip  [expr { round(3.0 * $dbu) }]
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

  # Trunk root and chains
  set trunk [tap_new_buffer $block $master trunk_root $root_x $root_y $root]
  set heads {}
  foreach name $pins {
    set pin [$block findITerm $name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set tile [[$pin getInst] getName]
    set distance [expr { (abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu) }]
    set stages [expr { max(1, int(ceil($distance / 65.0))) }]
    set net $trunk
    for { set stage 1 } { $stage <= $stages } { incr stage } {
      set x [expr { $root_x + ($pin_x - $root_x) * $stage / $stages }]
      set net [tap_new_buffer $block $master trunk_${tile}_$stage $x [expr { $pin_y + $strip }] $net]
      if { $stage == 1 } {
        dict set heads $name [[$block findInst trunk_${tile}_1] findITerm A]
      }
    }
    $pin connect $net
  }
  global_connect

  # Balance stages on the nearer chains
  set times [tap_tile_arrivals $pins]
  set added 0
  while { $added < 12 } {
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    if { $latest - $earliest < 20.0 } {
      break
    }
    set name [lindex $pins [lsearch -exact $times $earliest]]
    set head [dict get $heads $name]
    set tile [[[$block findITerm $name] getInst] getName]
    incr added
    $head disconnect
    set net [tap_new_buffer $block $master trunk_${tile}_balance_$added $root_x $root_y $trunk]
    $head connect $net
    set head [[$block findInst trunk_${tile}_balance_$added] findITerm A]
    dict set heads $name $head
    global_connect
    set times [tap_tile_arrivals $pins]
  }
  set tile_latest [tcl::mathfunc::max {*}$times]

  # Register tree delay
  # The tiles' latest flop sets the insertion, and the top's registers
  # spread about 70 ps below their latest, so root buffers go in while the
  # latest register stays one buffer delay (13.5 ps) short of the tiles'.
  set count 0
  while { [tap_register_latest slow] < $tile_latest - 13.5 && $count < 12 } {
    incr count
    set output [odb::dbNet_create $block root_delay_${count}_clock]
    foreach iterm $register_loads {
      $iterm disconnect
      $iterm connect $output
    }
    set inst [odb::dbInst_create $block $master root_delay_$count]
    $inst setLocation $root_x $root_y
    $inst setPlacementStatus PLACED
    [$inst findITerm Y] connect $output
    [$inst findITerm A] connect $root
    set register_loads [list [$inst findITerm A]]
    global_connect
    estimate_parasitics -placement
  }
  utl::info FLW 412 [format "Tiles' latest flops at %s ps at SS with %d balance stages, registers behind %d root buffers at %.1f ps mean and %.1f ps latest." \
    [join [lmap time $times { format %.1f $time }] ", "] $added $count [tap_register_mean slow] [tap_register_latest slow]]
}
