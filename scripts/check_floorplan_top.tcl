# ----------------------------------------------------------------------------
# check_floorplan_top.tcl  Placed top level against its floorplan targets
# ----------------------------------------------------------------------------
# Targets of the top level
set target_aspect       2.5
set aspect_window       0.01
set target_utilization  53.0
# The outline's window in the top's limits
set utilization_window  1.6
set target_west         40.0
set west_window         10.0
set target_strip        15.0
set strip_window        5.0
set target_tiles        4
set tile_master         csirx_slice
set target_orient       R0
set target_min_layer    M2
set target_max_layer    M7
set target_supply_layer M9
set target_chain_length 900
set synchronizer_modules {csirx_sync csirx_reset_sync}

# Chains: index, where the chain runs, and its clock root or tile
set target_chains {
  0  tile u_slice0   1  tile u_slice0   2  tile u_slice1   3  tile u_slice1
  4  tile u_slice2   5  tile u_slice2   6  tile u_slice3   7  tile u_slice3
  8  top  clk_core   9  top  clk_core   10 top  clk_core   11 top  clk_core
  12 top  clk_tw0    13 top  clk_tw1    14 top  clk_tw2    15 top  clk_apb
}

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
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

# ============================================================================
# Die
# ============================================================================
set aspect [expr { double([$die dx]) / [$die dy] }]
report die_aspect [expr { abs($aspect - $target_aspect) <= $aspect_window * $target_aspect }] \
  [format "%s x %s um, %.3f:1 with the long side %s (target %.1f:1, north)" \
    [um [$die dx]] [um [$die dy]] $aspect [expr { [$die dx] > [$die dy] ? "north" : "west" }] \
    $target_aspect]

# Flat utilization
# Cells of the top and the tiles' cells and SRAMs, the latter from the tiles'
# Liberty area, over the top's core
set top_cells 0.0
set tile_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set tile_cells [expr { $tile_cells + [get_property [lindex [get_lib_cells */[$master getName]] 0] area] }]
  } elseif { ![string match FILL* [$master getName]] } {
    set top_cells [expr { $top_cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  }
}
# The target holds for the routed cells, so the placed cells are grown by
# the outline's own factors, which come from the routed layouts of 1.0.
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set placed_utilization [expr { 100.0 * ($top_cells + $tile_cells) / $core_area }]
set utilization [expr { 100.0 * ($top_cells * $::env(TOP_PLACE_GROWTH)
                                 + $tile_cells * $::env(TOP_TILE_GROWTH)) / $core_area }]
report flat_utilization [expr { abs($utilization - $target_utilization) <= $utilization_window }] \
  [format "%.1f%% routed (%.1f%% placed): top %.0f um2 x %s and tiles %.0f um2 x %s over a core\
    of %.0f um2 (target %.0f +/- %.1f)" $utilization $placed_utilization $top_cells \
    $::env(TOP_PLACE_GROWTH) $tile_cells $::env(TOP_TILE_GROWTH) $core_area \
    $target_utilization $utilization_window]

# ============================================================================
# Tiles
# ============================================================================
set tiles [dict create]
set strangers {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { [[$inst getMaster] getName] eq $tile_master
       && [regexp {^u_slice([0-9])$} [$inst getName] -> index] } {
    dict set tiles $index $inst
  } else {
    lappend strangers [$inst getName]
  }
}
report tile_count [expr { [dict size $tiles] == $target_tiles && [llength $strangers] == 0 }] \
  "[dict size $tiles] tiles u_slice[join [lsort [dict keys $tiles]] ,], other macros {$strangers}"
if { [dict size $tiles] != $target_tiles } {
  puts "CHECK FAILED: the tile checks need $target_tiles tiles"
  exit 1
}

# Grid, rows and orientation
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grid [$tech getManufacturingGrid]
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set on_grid [expr { [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 }]
  set on_site [expr { ([$box xMin] - [$core xMin]) % $site_width == 0 }]
  set on_row  [expr { ([$box yMin] - [$core yMin]) % $row_height == 0 }]
  set inside  [expr { [$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
                      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax] }]
  set fixed   [expr { [$inst getPlacementStatus] eq "FIRM" }]
  report tile_grid [expr { $on_grid && $on_site && $on_row && $inside && $fixed }] \
    "[$inst getName] at ([um [$box xMin]], [um [$box yMin]]), grid $on_grid, site $on_site,\
     row edge $on_row, in core $inside, fixed $fixed"
  report tile_orientation [expr { [$inst getOrient] eq $target_orient }] \
    "[$inst getName] [$inst getOrient] (target $target_orient)"
}

# Row order and channels
set halo [expr { round($::env(TILE_HALO) * $dbu) }]
set order_ok 1
set channels {}
foreach index {1 2 3} {
  set west_box [[dict get $tiles [expr { $index - 1 }]] getBBox]
  set east_box [[dict get $tiles $index] getBBox]
  set channel [expr { [$east_box xMin] - [$west_box xMax] }]
  lappend channels [um $channel]
  if { $channel < 2 * $halo || [$east_box yMin] != [$west_box yMin] } {
    set order_ok 0
  }
}
report tile_row $order_ok \
  "u_slice0 to u_slice3 west to east on one row, channels {$channels} um (at least [um [expr { 2 * $halo }]])"

# North strip
set tile_top [[[dict get $tiles 0] getBBox] yMax]
set strip [expr { ([$core yMax] - $tile_top) / double($dbu) }]
report strip_height [expr { abs($strip - $target_strip) <= $strip_window }] \
  [format "%.2f um between the tiles' north edge and the core's (target %.0f +/- %.0f)" \
    $strip $target_strip $strip_window]

# Tile pins face the strip
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set away {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [[$iterm getBBox] yMax] != [$box yMax] } {
      lappend away [[$iterm getMTerm] getName]
    }
  }
  report tile_pins [expr { [llength $away] == 0 }] \
    "[$inst getName]: [llength $away] signal pins off the north edge [lrange $away 0 3]"
}

# Keep-outs
dict for {index inst} $tiles {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo }]
  set y0 [expr { [$box yMin] - $halo }]
  set x1 [expr { [$box xMax] + $halo }]
  set y1 [expr { [$box yMax] + $halo }]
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
  report tile_keepout [expr { [llength $intruders] == 0 }] \
    "[$inst getName] halo [um $halo] um, [llength $intruders] cells inside [lrange $intruders 0 2]"
}

# West region
set west_end [expr { [[[dict get $tiles 0] getBBox] xMin] - $halo }]
set units [dict create]
foreach cell [$block getInsts] {
  if { [[$cell getMaster] isBlock] || ![regexp {^(u_link|u_regs|u_demux)/} [$cell getName] -> unit] } {
    continue
  }
  set cell_box [$cell getBBox]
  dict incr units "$unit total"
  if { [$cell_box xMax] <= $west_end } {
    dict incr units "$unit west"
  }
}
set shares {}
foreach unit {u_link u_regs u_demux} {
  set total [expr { [dict exists $units "$unit total"] ? [dict get $units "$unit total"] : 0 }]
  set west  [expr { [dict exists $units "$unit west"] ? [dict get $units "$unit west"] : 0 }]
  lappend shares [format "%s %.0f%%" $unit [expr { $total ? 100.0 * $west / $total : 0 }]]
}
set west_width [expr { ($west_end - [$core xMin]) / double($dbu) }]
report west_region [expr { abs($west_width - $target_west) <= $west_window }] \
  [format "%.2f um wide (target %.0f +/- %.0f), cells in it: %s" $west_width $target_west \
    $west_window [join $shares ", "]]

# ============================================================================
# Pins
# ============================================================================
# Ports matching one pattern, buses from the highest bit down
proc ordered_ports { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" [$bterm getName] -> - bit] } {
      lappend names [list [$bterm getName] [expr { $bit eq "" ? 0 : $bit }]]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $names] { lindex $entry 0 }]
}

set north_patterns {}
foreach trio {0 1 2} {
  lappend north_patterns tw${trio}_clk tw${trio}_rst_n ppi${trio}_data ppi${trio}_valid
}
lappend north_patterns core_clk core_rst_n
foreach stream {0 1 2 3} {
  lappend north_patterns px${stream}_data px${stream}_valid px${stream}_fs px${stream}_fe \
    px${stream}_ls px${stream}_le
}
set west_patterns {
  pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
  apb_pready apb_pslverr irq scan_clk test_mode scan_en scan_in scan_out
}
set expected_north [concat {*}[lmap pattern $north_patterns { ordered_ports $block $pattern }]]
set expected_west  [concat {*}[lmap pattern $west_patterns { ordered_ports $block $pattern }]]

# Edge and position of every signal pin
set top_level [[$tech findLayer $target_max_layer] getRoutingLevel]
set north_pins {}
set west_pins {}
set stray {}
set too_high {}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signal_ports
  set boxes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]
  if { [llength $boxes] != 1 } {
    lappend stray [$bterm getName]
    continue
  }
  set pin_box [lindex $boxes 0]
  if { [[$pin_box getTechLayer] getRoutingLevel] > $top_level } {
    lappend too_high [$bterm getName]
  }
  if { [$pin_box yMax] == [$die yMax] } {
    lappend north_pins [list [$bterm getName] [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
  } elseif { [$pin_box xMin] == [$die xMin] } {
    lappend west_pins [list [$bterm getName] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
  } else {
    lappend stray [$bterm getName]
  }
}
set north_order [lmap entry [lsort -integer -index 1 $north_pins] { lindex $entry 0 }]
set west_order  [lmap entry [lsort -integer -index 1 $west_pins] { lindex $entry 0 }]

report pin_sides [expr { [llength $stray] == 0 && [llength $north_pins] + [llength $west_pins] == $signal_ports }] \
  "$signal_ports ports, [llength $north_pins] north, [llength $west_pins] west, [llength $stray] elsewhere [lrange $stray 0 3]"
report pin_layers [expr { [llength $too_high] == 0 }] \
  "[llength $too_high] signal pins above $target_max_layer [lrange $too_high 0 3]"

proc first_difference { actual expected } {
  foreach a $actual e $expected {
    if { $a ne $e } {
      return "$a where $e belongs"
    }
  }
  return "none"
}
report pin_order_north [expr { $north_order eq $expected_north }] \
  "[llength $north_order] pins west to east from [lindex $north_order 0] to [lindex $north_order end],\
   first difference: [first_difference $north_order $expected_north]"
report pin_order_west [expr { $west_order eq $expected_west }] \
  "[llength $west_order] pins south to north from [lindex $west_order 0] to [lindex $west_order end],\
   first difference: [first_difference $west_order $expected_west]"

# Streams over their tiles, trios over the west region
set pin_x [dict create {*}[concat {*}$north_pins]]
foreach stream {0 1 2 3} {
  set box [[dict get $tiles $stream] getBBox]
  set outside {}
  foreach name [concat {*}[lmap pattern [lrange $north_patterns [expr { 14 + 6 * $stream }] [expr { 19 + 6 * $stream }]] { ordered_ports $block $pattern }]] {
    if { ![dict exists $pin_x $name] || [dict get $pin_x $name] < [$box xMin] || [dict get $pin_x $name] > [$box xMax] } {
      lappend outside $name
    }
  }
  report stream_pins [expr { [llength $outside] == 0 }] \
    "px${stream}_* over u_slice$stream ([um [$box xMin]] to [um [$box xMax]]), [llength $outside] outside [lrange $outside 0 3]"
}
set outside {}
foreach name [concat {*}[lmap pattern [lrange $north_patterns 0 11] { ordered_ports $block $pattern }]] {
  if { ![dict exists $pin_x $name] || [dict get $pin_x $name] > $west_end } {
    lappend outside $name
  }
}
report trio_pins [expr { [llength $outside] == 0 }] \
  "trio pins over the west region (to [um $west_end]), [llength $outside] outside [lrange $outside 0 3]"

# ============================================================================
# Routing layers
# ============================================================================
foreach {variable target} [list MIN_ROUTING_LAYER $target_min_layer MAX_ROUTING_LAYER $target_max_layer] {
  set value [expr { [info exists ::env($variable)] ? $::env($variable) : "unset" }]
  report routing_layers [expr { $value eq $target }] "$variable is $value (target $target)"
}

# Supply pins on M9 only, and nothing but supply above the signal layers
set supply_layers {}
set layers [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if { $bterm eq "NULL" } {
    lappend supply_layers "$net none"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      dict set layers $net [[$pin_box getTechLayer] getName] 1
    }
  }
  lappend supply_layers "$net [dict keys [dict get $layers $net]]"
}
report supply_pins [expr { [lsort -unique [concat {*}[lmap entry $supply_layers { lrange $entry 1 end }]]] eq $target_supply_layer }] \
  "block supply pins: [join $supply_layers {, }] (target $target_supply_layer)"

set high_signals {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire_box [$swire getWires] {
      if { ![$wire_box isVia] && [[$wire_box getTechLayer] getRoutingLevel] > $top_level } {
        lappend high_signals [$net getName]
      }
    }
  }
}
report signal_layers [expr { [llength $high_signals] == 0 }] \
  "[llength [lsort -unique $high_signals]] signal nets with shapes above $target_max_layer"

# ============================================================================
# Scan chains
# ============================================================================
# Walks from a net through buffers and inverters to the scan inputs, tile
# pins and scan ports that it reaches.
proc scan_reach { net } {
  set found {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if { [string match {scan_out\[*} [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if { [$master isBlock] } {
        if { [string match {scan_in\[*} [[$iterm getMTerm] getName]] } {
          lappend found [list tile "[$cell getName]/[[$iterm getMTerm] getName]"]
        }
        continue
      }
      if { [[$iterm getMTerm] getName] eq "SI" } {
        lappend found [list flop $cell]
        continue
      }
      set lib_cell [lindex [get_lib_cells -quiet [$master getName]] 0]
      if { $lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) } {
        lappend pending [[$cell findITerm Y] getNet]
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
foreach {index kind owner} $target_chains {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if { $bterm eq "NULL" } {
    report scan_chain 0 "scan_in\[$index\] is missing"
    continue
  }
  set reached [scan_reach [$bterm getNet]]

  if { $kind eq "tile" } {
    set pin [expr { $index % 2 }]
    set expected_in "$owner/scan_in\[$pin\]"
    set tile_out [[dict get $tiles [string index $owner end]] findITerm "scan_out\[$pin\]"]
    set out_reached [expr { $tile_out eq "NULL" ? {} : [scan_reach [$tile_out getNet]] }]
    set good [expr { $reached eq [list [list tile $expected_in]]
                     && $out_reached eq [list [list port "scan_out\[$index\]"]] }]
    report scan_chain $good \
      "scan_in\[$index\] reaches {[lmap item $reached { lindex $item 1 }]}, $owner scan_out\[$pin\]\
       reaches {[lmap item $out_reached { lindex $item 1 }]}"
    continue
  }

  set length 0
  set roots {}
  set synchronized 0
  set ending "nothing"
  while { 1 } {
    if { [llength $reached] != 1 } {
      set ending "[llength $reached] branches after $length flops"
      break
    }
    lassign [lindex $reached 0] found object
    if { $found ne "flop" } {
      set ending $object
      break
    }
    incr length
    dict set roots [scan_clock_root $object] 1
    if { [scan_is_excluded [$object getName] $synchronizers] } {
      incr synchronized
    }
    if { $length > $scan_flops } {
      set ending "a loop"
      break
    }
    set reached [scan_reach [[$object findITerm QN] getNet]]
  }
  incr chained $length
  set good [expr { $ending eq "scan_out\[$index\]" && $length > 0 && $length <= $target_chain_length
                   && [dict keys $roots] eq $owner && $synchronized == 0 }]
  report scan_chain $good \
    "scan_in\[$index\] to $ending, $length flops (at most $target_chain_length), domains\
     {[dict keys $roots]} (target $owner), synchronizer flops $synchronized"
}
report scan_coverage [expr { $chained == $scan_flops && $scan_flops > 0 }] \
  "$chained of $scan_flops scan flops of the top on chains"

puts [expr { $failures ? "CHECK FAILED: $failures checks missed" : "CHECK PASSED" }]
exit [expr { $failures ? 1 : 0 }]
