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

# Far sinks onto near leaves
# The tree builder clustered one strip register of the east demux slice
# into a leaf 200 um west of it, which the clock net repair then buffered,
# and that register came 140 ps after the tree's mean. A register more than
# the limit from its leaf moves to the nearest leaf of the same tree, and a
# wire buffer left without loads goes.
proc tap_move_far_sinks { limit_um } {
  set block [ord::get_db_block]
  set dbu   [$block getDefUnits]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree] } {
      dict lappend leaves $tree $inst
    }
  }
  set moved 0
  set wires {}
  dict for {tree members} $leaves {
    foreach leaf $members {
      lassign [$leaf getLocation] leaf_x leaf_y
      set loads {}
      foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set load [$iterm getInst]
        if { [string match wire* [$load getName]] } {
          lappend wires $load
          foreach next [[[$load findITerm Y] getNet] getITerms] {
            if { [$next isInputSignal] } {
              lappend loads $next
            }
          }
        } else {
          lappend loads $iterm
        }
      }
      foreach iterm $loads {
        if { ![[[$iterm getInst] getMaster] isSequential] } {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        set distance [expr { (abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu) }]
        if { $distance <= $limit_um } {
          continue
        }
        set best ""
        set best_distance $distance
        foreach other $members {
          lassign [$other getLocation] other_x other_y
          set other_distance [expr { (abs($x - $other_x) + abs($y - $other_y)) / double($dbu) }]
          if { $other_distance < $best_distance } {
            set best $other
            set best_distance $other_distance
          }
        }
        if { $best ne "" } {
          $iterm disconnect
          $iterm connect [[$best findITerm Y] getNet]
          incr moved
          utl::info FLW 413 [format "Clock pin %s moved from %s (%.0f um) to %s (%.0f um)." \
            [$iterm getName] [$leaf getName] $distance [$best getName] $best_distance]
        }
      }
    }
  }
  foreach inst [lsort -unique $wires] {
    set output [[$inst findITerm Y] getNet]
    if { [llength [$output getITerms]] == 1 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  return $moved
}

# Register groups brought up to the latest
# The builder gives each clock gate's registers a subtree of their own and
# spreads the ungated leaves over the west region and the strip from one
# root in the strip. Each group is tight, but the groups spread 66 ps at SS:
# gated groups from 255 to 317 ps, and the ungated leaves in the west
# region's south 45 ps after those along the strip. A group is the set of
# registers on one driver. Each group whose latest register is at least one
# buffer delay ahead of the top's latest gets a buffer ahead of its driver,
# round by round, so no group moves past the latest.
proc tap_balance_groups { master step_ps rounds } {
  set block [ord::get_db_block]
  set added 0
  for { set round 1 } { $round <= $rounds } { incr round } {
    set group_latest [dict create]
    set latest 0.0
    foreach pin [sta::all_registers -clock_pins] {
      set cell [[$pin instance] cell]
      if { [string match ICG* [$cell name]] || [$cell name] eq "csirx_slice" } {
        continue
      }
      set time [top_clock_arrival $pin core_clk slow]
      if { $time eq "" } {
        continue
      }
      set net [[sta::sta_to_db_pin $pin] getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver eq "" } {
        continue
      }
      set key [$driver getName]
      if { ![dict exists $group_latest $key] || [dict get $group_latest $key] < $time } {
        dict set group_latest $key $time
      }
      set latest [expr { max($latest, $time) }]
    }

    set moved 0
    dict for {name time} $group_latest {
      if { $latest - $time < $step_ps } {
        continue
      }
      set driver [$block findInst $name]
      set input [$driver findITerm A]
      if { $input eq "NULL" } {
        set input [$driver findITerm CLK]
      }
      if { $input eq "NULL" } {
        continue
      }
      incr added
      lassign [$driver getLocation] x y
      set source [$input getNet]
      $input disconnect
      set net [tap_new_buffer $block $master group_delay_$added $x $y $source]
      $input connect $net
      incr moved
    }
    global_connect
    estimate_parasitics -placement
    utl::info FLW 414 [format "Round %d: %d of %d register groups delayed, latest register at %.1f ps." \
      $round $moved [dict size $group_latest] $latest]
    if { $moved == 0 } {
      break
    }
  }
  return $added
}

# Tiles on a trunk in the north strip
# One buffer beside the mux drives the trunk, so the mux itself drives
# only that buffer and the register tree. Each tile pin then gets its own
# chain of buffers spread along the strip, one stage for every
# TOP_TRUNK_STAGE_UM from the root, and the chains of nearer tiles get
# stages at their start until each tile is within one stage delay
# (TOP_TRUNK_TOLERANCE_PS) of the farthest. The register tree is then
# delayed at its root, one buffer at a time, until its latest register
# reaches the tiles' latest flop at SS. The
# first of those buffers goes in ahead of the trunk, so that the mux drives
# two loads beside it and not the tree builder's root buffer, which stands
# where the builder chose (52 ps at the mux for 18 fF, which also made the
# trunk 33 ps late while it was balanced).
# One more buffer between the root and the register tree, beside the mux
proc tap_root_delay { block master root } {
  incr ::tap_root_delays
  set name root_delay_$::tap_root_delays
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  foreach iterm $::tap_register_loads {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [$iterm getAvgXY] found root_x root_y
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
  [$inst findITerm Y] connect $output
  [$inst findITerm A] connect $root
  set ::tap_register_loads [list [$inst findITerm A]]
  global_connect
  estimate_parasitics -placement
}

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

  # First root delay, then the trunk root and chains
  set ::tap_register_loads $register_loads
  set ::tap_root_delays 0
  tap_root_delay $block $master $root
  set trunk [tap_new_buffer $block $master trunk_root $root_x $root_y $root]
  set heads {}
  foreach name $pins {
    set pin [$block findITerm $name]
    lassign [$pin getAvgXY] found pin_x pin_y
    set tile [[$pin getInst] getName]
    set distance [expr { (abs($pin_x - $root_x) + abs($pin_y - $root_y)) / double($dbu) }]
    set stages [expr { max(1, int(ceil($distance / double($::env(TOP_TRUNK_STAGE_UM))))) }]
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
    if { $latest - $earliest < $::env(TOP_TRUNK_TOLERANCE_PS) } {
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
  # spread about 70 ps below their latest, so root buffers go in while one
  # more (13.5 ps) leaves the latest register within 5 ps of the tiles'.
  # Stopping one buffer short left 80.7 ps between the earliest register
  # and the latest tile flop.
  while { [tap_register_latest slow] + 13.5 < $tile_latest + 5.0 && $::tap_root_delays < 12 } {
    tap_root_delay $block $master $root
  }
  set times [tap_tile_arrivals $pins]
  utl::info FLW 412 [format "Tiles' latest flops at %s ps at SS with %d balance stages, registers behind %d root buffers at %.1f ps mean and %.1f ps latest." \
    [join [lmap time $times { format %.1f $time }] ", "] $added $::tap_root_delays [tap_register_mean slow] [tap_register_latest slow]]
}
