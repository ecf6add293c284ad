# ----------------------------------------------------------------------------
# shift_balance.tcl  Delay on scan_clk ahead of the faster trees
# ----------------------------------------------------------------------------

# Test clock input of a mux, found through the buffers that placement put
# on scan_clk
proc shift_test_pin { scan mux } {
  set pending [list $scan]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match $mux/* [$inst getName]] } {
        return $iterm
      }
      if { [string match BUF* [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# Chains ahead of the faster muxes
# In shift every domain runs on scan_clk through its own mux, and the core
# tree, which carries the tiles, is about 200 ps slower than the trio and
# APB trees. Each crossing then becomes a hold path of that size, 4,530 hold
# buffers on one trial. A chain of buffers on scan_clk ahead of each faster
# mux's test input makes up the difference in shift and leaves the
# functional clocks alone.
proc shift_balance { cell_delay } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set scan [$block findNet scan_clk]
  set core [tap_register_mean slow]

  foreach {clock mux} {tw0 u_tw0_clock_mux tw1 u_tw1_clock_mux tw2 u_tw2_clock_mux pclk u_pclk_clock_mux} {
    set times {}
    foreach sink [top_clock_sinks $clock slow] {
      lappend times [lindex $sink 2]
    }
    set gap [expr { $core - [tcl::mathop::+ {*}$times] / [llength $times] }]
    set count [expr { int(round($gap / $cell_delay)) }]
    if { $count < 1 } {
      continue
    }

    set test_pin [shift_test_pin $scan $mux]
    if { $test_pin eq "" } {
      utl::error FLW 421 "No scan_clk input found in $mux."
    }
    lassign [$test_pin getAvgXY] found x y

    set net [$test_pin getNet]
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master shift_delay_${clock}_$index]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set output [odb::dbNet_create $block shift_delay_${clock}_${index}_clock]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      set net $output
    }
    $test_pin disconnect
    $test_pin connect $net
    utl::info FLW 422 [format "%d delay buffers on scan_clk ahead of %s for a gap of %.1f ps at SS." \
      $count $mux $gap]
  }
  global_connect
  estimate_parasitics -placement
}
