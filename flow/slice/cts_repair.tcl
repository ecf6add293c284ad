# ----------------------------------------------------------------------------
# cts_repair.tcl  Early SRAM clocks, built-tree constraints and repair
# ----------------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/slice/clock_schedule.tcl

proc register_means { } {
  set means {}
  foreach corner {slow fast} {
    set arrivals [schedule_register_arrivals $corner]
    dict set means $corner [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  }
  return $means
}

# Each SRAM clock buffer's input goes to the tap that brings its pin nearest
# the SS offset while it is at least as early as the FF offset. The FF
# offset lies 3 ps inside the 45 ps that the pin needs, since routing moved
# the pins by up to 2.5 ps. The buffer and its input wire add about 28 ps and
# 0.35 ps/um at SS, which ranks the taps, and the eight best are tried with
# the buffer attached.
proc choose_taps { tree_drivers } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set least_ff -45.0
  set index 0
  foreach row $::early_clock_pins {
    lassign $row name offset_ss offset_ff
    set input [[$block findInst sram_clock_buffer_$index] findITerm A]
    lassign [$input getAvgXY] found pin_x pin_y
    incr index

    if { [$input getNet] ne "NULL" } {
      $input disconnect
      estimate_parasitics -placement
    }
    set means [register_means]
    set ranked {}
    foreach driver $tree_drivers {
      set pin [get_pins [$driver getName]]
      set driver_ss [expr { [schedule_arrival $pin slow] - [dict get $means slow] }]
      set driver_ff [expr { [schedule_arrival $pin fast] - [dict get $means fast] }]
      if { $driver_ff > $offset_ff - 15 } {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
      lappend ranked [list [expr { abs($driver_ss + 28 + 0.35 * $distance - $offset_ss) }] $driver]
    }
    if { [llength $ranked] == 0 } {
      utl::error FLW 925 "No tap of the core_clk tree is [expr { -$offset_ff }] ps early at FF for $name."
    }

    set best ""
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 7] {
      set tap [[lindex $candidate 1] getNet]
      if { [$input getNet] ne "NULL" } {
        $input disconnect
      }
      $input connect $tap
      estimate_parasitics -placement
      set means [register_means]
      set pin [get_pins $name]
      set measured_ss [expr { [schedule_arrival $pin slow] - [dict get $means slow] }]
      set measured_ff [expr { [schedule_arrival $pin fast] - [dict get $means fast] }]
      set miss [expr { abs($measured_ss - $offset_ss) + ($measured_ff > $offset_ff ? 1000 : 0) }]
      if { $best eq "" || $miss < [lindex $best 0] } {
        set best [list $miss $tap $measured_ss $measured_ff]
      }
    }
    lassign $best miss tap measured_ss measured_ff
    $input disconnect
    $input connect $tap
    estimate_parasitics -placement
    utl::info FLW 926 [format "Clock pin %s on %s by its buffer, %.1f ps at SS and %.1f ps at FF\
      against %d and %d." $name [$tap getName] $measured_ss $measured_ff $offset_ss $offset_ff]
    if { $measured_ff > $least_ff } {
      utl::warn FLW 927 "Clock pin $name is less than [expr { -$least_ff }] ps early at FF."
    }
  }
}

# Clock group of a register clock pin
# The head is the pin that a move takes up the tree: the clock gate's CLK
# where the register is gated, else the input of the highest buffer below
# the builder's delay chain or the port.
proc group_head { iterm } {
  set net [$iterm getNet]
  set head $iterm
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return [$driver findITerm CLK]
    }
    if { ![string match BUF* $master] || [string match *delaybuf_* [$driver getName]] } {
      break
    }
    set head [$driver findITerm A]
    set net [$head getNet]
  }
  return $head
}

proc group_means { corner } {
  set block [ord::get_db_block]
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set master [[$pin instance] cell]
    if { [string match fake* [$master name]] || [string match ICG* [$master name]] } {
      continue
    }
    set time [schedule_arrival $pin $corner]
    if { $time eq "" } {
      continue
    }
    set head [[group_head [sta::sta_to_db_pin $pin]] getName]
    dict lappend sums $head $time
  }
  set means [dict create]
  dict for {head times} $sums {
    dict set means $head [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  }
  return $means
}

# Late groups up the tree
# The builder balances the clock gates' subtrees and the ungated register
# tree coarsely. At the tree step of run 0050 the group means spread from
# 193.5 to 220.2 ps at SS, with the bit parser's stream registers latest,
# and they set the tile's insertion. The latest group takes its clock from
# the input of the buffer that drives it, which skips that buffer, and the
# move stays only where the group comes out at least 4 ps earlier, and
# where the latest group either goes no more than 1 ps later or comes out
# earlier than the moved group was. A move onto a wide net can
# make the group later, and a group's move onto its leaf's input slows the
# groups left on that leaf's siblings, so groups within half a stage
# (8 ps) of the mean of the groups stay. In trials on one placement, a
# limit of one stage above the earliest group moved the chunk buffer's
# sixteen gates as well, and left 32.6 ps of register skew at SS against
# 22.9 ps with half a stage above the mean. The port's own net stays with
# its loads, and buffers left without loads go at the end.
proc raise_late_groups { step_ps attempts } {
  set block [ord::get_db_block]
  set means [group_means slow]
  set tried {}
  set moved 0
  for { set attempt 1 } { $attempt <= $attempts } { incr attempt } {
    set mean [expr { [tcl::mathop::+ {*}[dict values $means]] / [dict size $means] }]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set name ""
    foreach {candidate time} [lsort -stride 2 -index 1 -real -decreasing $means] {
      if { [lsearch -exact $tried $candidate] < 0 } {
        set name $candidate
        break
      }
    }
    if { $name eq "" || [dict get $means $name] - $mean < $step_ps / 2 } {
      break
    }
    lappend tried $name

    set head [$block findITerm $name]
    set net [$head getNet]
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      continue
    }
    set upper [[$driver findITerm A] getNet]
    if { [llength [$upper getBTerms]] > 0 } {
      continue
    }
    $head disconnect
    $head connect $upper
    estimate_parasitics -placement
    set trial [group_means slow]
    set before [dict get $means $name]
    set after [dict get $trial $name]
    set highest [tcl::mathfunc::max {*}[dict values $trial]]
    if { $after > $before - 4.0 || ($highest > $latest + 1.0 && $highest >= $before) } {
      $head disconnect
      $head connect $net
      estimate_parasitics -placement
      utl::info FLW 928 [format "Clock group %s kept on %s: %.1f ps at SS, %.1f ps one stage up." \
        $name [$net getName] $before $after]
      continue
    }
    set means $trial
    incr moved
    utl::info FLW 929 [format "Clock group %s moved up to %s: %.1f ps at SS, was %.1f ps." \
      $name [$upper getName] $after $before]
  }

  # Buffers without loads
  foreach inst [$block getInsts] {
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
  estimate_parasitics -placement
  utl::info FLW 918 [format "%d clock groups moved up, group means %.1f to %.1f ps at SS." \
    $moved [tcl::mathfunc::min {*}[dict values $means]] [tcl::mathfunc::max {*}[dict values $means]]]
}

# SRAM clock buffers
# Each SRAM clock pin loads 25 fF, which would slow the registers sharing
# its tap, so it gets a buffer of its own beside the pin. The buffers'
# inputs stay open until their taps are chosen.
set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
set index 0
foreach row $::early_clock_pins {
  set iterm [$block findITerm [lindex $row 0]]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$index]
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr index
}

# Constraints on the built tree
# The port budgets count from the registers' mean arrival, which exists
# only once the tree stands, so the SDC is read again here.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
estimate_parasitics -placement

# Late groups
raise_late_groups 16.0 40

# Ungated tree
# Only nets between the port and the clock gates are taps for an early
# pin, since a gated node would change what the SRAM sees.
set tree_drivers {}
set pending [list [$block findNet core_clk]]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
         || [string match sram_clock_buffer_* [$inst getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend tree_drivers $output
        lappend pending [$output getNet]
      }
    }
  }
}

# Early pins on the tree
choose_taps $tree_drivers

# Setup and hold repair
repair_timing_helper

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Taps again after legalization
# Repair and legalization move the buffers and the tree's loads, which
# shifted the SRAM pins by up to 40 ps, so the taps are chosen once more.
# Hold that this leaves is repaired at global routing.
choose_taps $tree_drivers

# Clock figures
schedule_report $::early_clock_pins $::env(REPORTS_DIR)/4_cts_clock.rpt \
  $::env(REPORTS_DIR)/4_cts_skew_schedule.csv
