# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed tile against its floorplan and scan targets
# ----------------------------------------------------------------------------
# Targets of the tile
set target_utilization   65.0
set utilization_window   3.0
set target_chains        2
set target_chain_length  900
set target_top_layer     M6
set line_sram_master     fakeram_256x128
set chunk_sram_master    fakeregfile_64x64
set synchronizer_modules {csirx_sync csirx_reset_sync}

set failures 0
proc report { name passed detail } {
  if { $passed } {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

# Database
set database [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB)
                     : "$::env(RESULTS_DIR)/3_place.odb" }]
if { ![file exists $database] } {
  report database 0 "$database is missing"
  exit 1
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PROJECT_ROOT)/flow/common/scan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

# ============================================================================
# Utilization
# ============================================================================
set instance_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr { $instance_area + double([$master getWidth]) * [$master getHeight] }]
  if { [$master isBlock] } {
    lappend macros $inst
  }
}
set core_area [expr { double([$core dx]) * [$core dy] }]
set utilization [expr { 100.0 * $instance_area / $core_area }]
report utilization \
  [expr { abs($utilization - $target_utilization) <= $utilization_window }] \
  [format "%.1f%% of a %s x %s um core (target %.0f +/- %.0f)" $utilization \
    [um [$core dx]] [um [$core dy]] $target_utilization $utilization_window]
report utilization_setting \
  [expr { [info exists ::env(TILE_UTILIZATION)] && $::env(TILE_UTILIZATION) == $target_utilization }] \
  "TILE_UTILIZATION is [expr { [info exists ::env(TILE_UTILIZATION)] ? $::env(TILE_UTILIZATION) : {unset} }]"

# ============================================================================
# Macros
# ============================================================================
set line_srams {}
set chunk_srams {}
foreach inst $macros {
  switch [[$inst getMaster] getName] \
    $line_sram_master  { lappend line_srams $inst } \
    $chunk_sram_master { lappend chunk_srams $inst }
}
report macro_count [expr { [llength $line_srams] == 2 && [llength $chunk_srams] == 1 }] \
  "[llength $line_srams] line-store and [llength $chunk_srams] chunk SRAMs"

# Grid and rows
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  set on_row [expr { ([$box yMin] - [$core yMin]) % $row_height == 0 }]
  set inside [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                     && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }]
  report macro_grid [expr { $on_grid && $on_row && $inside }] \
    "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]), grid $on_grid, row edge $on_row, in core $inside"
}

# Keep-outs
# No standard cell may lie within the halo that the rows were cut by.
set halo_x [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
set halo_y [expr { round($::env(MACRO_ROWS_HALO_Y) * $dbu) }]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo_x }]
  set y0 [expr { [$box yMin] - $halo_y }]
  set x1 [expr { [$box xMax] + $halo_x }]
  set y1 [expr { [$box yMax] + $halo_y }]
  set intruders {}
  foreach cell [$block getInsts] {
    if { [[$cell getMaster] isBlock] } {
      continue
    }
    set cell_box [$cell getBBox]
    if { [$cell_box xMax] > $x0 && [$cell_box xMin] < $x1
         && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1 } {
      lappend intruders [$cell getName]
    }
  }
  report macro_keepout [expr { [llength $intruders] == 0 }] \
    "[$inst getName] halo [um $halo_x] x [um $halo_y] um, [llength $intruders] cells inside\
     [lrange $intruders 0 2]"
}

# Orientation
# A line-store SRAM's signal pins must face the die's centre line, where the
# decoder column runs.
set center_x [expr { ([$die xMin] + [$die xMax]) / 2 }]
foreach inst $line_srams {
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      set pin_box [$iterm getBBox]
      lappend pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    }
  }
  set pin_edge [expr { [tcl::mathfunc::min {*}$pin_x] == [tcl::mathfunc::max {*}$pin_x]
                       ? [lindex $pin_x 0] : -1 }]
  set macro_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set facing [expr { $pin_edge >= 0 && abs($pin_edge - $center_x) < abs($macro_x - $center_x) }]
  report macro_orientation $facing \
    "[$inst getName] [$inst getOrient], pins at x = [um $pin_edge], column at x = [um $center_x]"
}
if { [llength $line_srams] == 2 && [llength $chunk_srams] == 1 } {
  set chunk_box [[lindex $chunk_srams 0] getBBox]
  set west_edge [tcl::mathfunc::min [[[lindex $line_srams 0] getBBox] xMax] \
    [[[lindex $line_srams 1] getBBox] xMax]]
  set east_edge [tcl::mathfunc::max [[[lindex $line_srams 0] getBBox] xMin] \
    [[[lindex $line_srams 1] getBBox] xMin]]
  set between [expr { [$chunk_box xMin] >= $west_edge && [$chunk_box xMax] <= $east_edge }]
  set north_end [expr { [$chunk_box yMin] > ([$core yMin] + [$core yMax]) / 2 }]
  report chunk_sram_place [expr { $between && $north_end }] \
    "[[lindex $chunk_srams 0] getName] between the line stores $between, in the north half $north_end"
}

# ============================================================================
# Pins
# ============================================================================
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
set off_north {}
set too_high {}
set chunk_pins {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      if { [$pin_box yMax] != [$die yMax] || [$pin_box xMin] < [$die xMin]
           || [$pin_box xMax] > [$die xMax] } {
        lappend off_north [$bterm getName]
      }
      if { [[$pin_box getTechLayer] getRoutingLevel] > $top_level } {
        lappend too_high [$bterm getName]
      }
      if { [string match cw_* [$bterm getName]] } {
        lappend chunk_pins [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      }
    }
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend off_north [$bterm getName]
  }
}
report pin_side [expr { [llength $off_north] == 0 }] \
  "$signal_ports signal ports, [llength $off_north] off the north edge [lrange $off_north 0 4]"
report pin_layer [expr { [llength $too_high] == 0 }] \
  "[llength $too_high] signal pins above $target_top_layer [lrange $too_high 0 4]"
if { [llength $chunk_srams] == 1 && [llength $chunk_pins] > 0 } {
  set chunk_box [[lindex $chunk_srams 0] getBBox]
  set bus_center [expr { ([tcl::mathfunc::min {*}$chunk_pins] + [tcl::mathfunc::max {*}$chunk_pins]) / 2 }]
  report pin_order [expr { $bus_center >= [$chunk_box xMin] && $bus_center <= [$chunk_box xMax] }] \
    "chunk bus centred at x = [um $bus_center], chunk SRAM from [um [$chunk_box xMin]] to [um [$chunk_box xMax]]"
}

# ============================================================================
# Scan chains
# ============================================================================
# Walks from a net through buffers and inverters to the scan inputs and
# ports that it reaches, and counts the inversions on the way.
proc scan_reach { net } {
  set found {}
  set pending [list $net 0]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net inversions]
    foreach bterm [$net getBTerms] {
      if { [string match {scan_out\[*} [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set cell [$iterm getInst]
      set master_name [[$cell getMaster] getName]
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $cell $inversions]
        continue
      }
      set lib_cell [lindex [get_lib_cells -quiet $master_name] 0]
      if { $lib_cell ne "" && [get_property $lib_cell is_buffer] } {
        lappend pending [[$cell findITerm Y] getNet] $inversions
      } elseif { $lib_cell ne "" && [get_property $lib_cell is_inverter] } {
        lappend pending [[$cell findITerm Y] getNet] [expr { $inversions + 1 }]
      }
    }
  }
  return $found
}

set synchronizers [scan_module_paths $::env(RESULTS_DIR)/1_2_yosys.v $::env(DESIGN_NAME) \
  $synchronizer_modules]
set scan_flops 0
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    incr scan_flops
  }
}

set chained 0
set chain_count 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
    continue
  }
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set roots {}
  set synchronized 0
  set ending "nothing"
  while { 1 } {
    set reached [scan_reach $net]
    if { [llength $reached] != 1 } {
      set ending "[llength $reached] branches after $length flops"
      break
    }
    lassign [lindex $reached 0] kind object path_inversions
    set inversions [expr { $inversions + $path_inversions }]
    if { $kind eq "port" } {
      set ending $object
      break
    }
    incr length
    incr inversions
    dict set roots [scan_clock_root $object] 1
    if { [scan_is_excluded [$object getName] $synchronizers] } {
      incr synchronized
    }
    if { $length > $scan_flops } {
      set ending "a loop"
      break
    }
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length
  set good [expr { $ending eq "scan_out\[$index\]" && $length <= $target_chain_length
                   && $length > 0 && [dict size $roots] == 1 && $synchronized == 0 }]
  report scan_chain $good \
    "scan_in\[$index\] to $ending, $length flops (at most $target_chain_length),\
     domains [dict keys $roots], synchronizer flops $synchronized,\
     [expr { $inversions % 2 ? "inverting" : "non-inverting" }]"
}
report scan_chain_count [expr { $chain_count == $target_chains }] \
  "$chain_count chains (target $target_chains)"
report scan_coverage [expr { $chained == $scan_flops && $scan_flops > 0 }] \
  "$chained of $scan_flops scan flops on chains"

# ============================================================================
# Routing layers
# ============================================================================
set max_layer [expr { [info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset" }]
set flow_layer [$tech findLayer $max_layer]
report routing_layer \
  [expr { $flow_layer ne "NULL" && [$flow_layer getRoutingLevel] <= $top_level }] \
  "MAX_ROUTING_LAYER is $max_layer, signals to $target_top_layer"

puts [expr { $failures ? "CHECK FAILED: $failures checks missed" : "CHECK PASSED" }]
exit [expr { $failures ? 1 : 0 }]
