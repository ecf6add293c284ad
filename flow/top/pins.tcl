# ----------------------------------------------------------------------------
# pins.tcl  Pin order of the north and west edges
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($::env(TILE_HALO) * $dbu)}]

# Ports matching one pattern, buses from the highest bit down
proc ordered_ports {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> - bit]} {
      lappend names [list $name [expr {$bit eq "" ? 0 : $bit}]]
    }
  }
  if {$names eq {}} {
    utl::error FLW 201 "No port matches $pattern"
  }
  return [lmap entry [lsort -integer -decreasing -index 1 $names] {lindex $entry 0}]
}

proc ordered_group {block patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[ordered_ports $block $pattern]
  }
  return $names
}

# Spread pins evenly over a span, centred on tracks of the layer
proc spread_pins {block layer names edge from to} {
  set grid   [$block findTrackGrid $layer]
  set dbu    [$block getDbUnitsPerMicron]
  set die    [$block getDieArea]
  set width  [$layer getWidth]
  set length [expr {round(0.4 * $dbu)}]
  if {$edge eq "north"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  set pitch [expr {double($to - $from) / [llength $names]}]
  if {$pitch < 2 * $step} {
    utl::error FLW 202 "[llength $names] pins do not fit on the $edge edge span"
  }
  set position [expr {$from + $pitch / 2.0}]
  foreach name $names {
    set track [expr {$origin + round(($position - $origin) / $step) * $step}]
    if {$edge eq "north"} {
      set x [expr {double($track) / $dbu}]
      set y [expr {double([$die yMax] - $length / 2) / $dbu}]
      set size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
    } else {
      set x [expr {double([$die xMin] + $length / 2) / $dbu}]
      set y [expr {double($track) / $dbu}]
      set size [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]
    }
    place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] \
      -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

set north [$tech findLayer M5]
set west  [$tech findLayer M4]

# Tile columns
foreach inst [$block getInsts] {
  if {[regexp {u_slice([0-3])$} [$inst getName] -> index]} {
    dict set column $index [$inst getBBox]
  }
}
set west_region_end [expr {[[dict get $column 0] xMin] - $halo}]

# North edge, trios over the west region
set trio_names {}
foreach n {0 1 2} {
  lappend trio_names {*}[ordered_group $block [list tw${n}_clk tw${n}_rst_n ppi${n}_data ppi${n}_valid]]
}
spread_pins $block $north $trio_names north [[$block getCoreArea] xMin] $west_region_end

# North edge, core pins and each stream over its own tile
# The core_clk root drives a trunk to all four tile pins, so the core pins
# stand 60% of the way across the first tile, ahead of stream 0's pins,
# which takes 50 um off the trunk to the far tile. Stream 0 keeps the east
# 40% of its tile.
set first     [dict get $column 0]
set core_from [expr {[$first xMin] + round(0.6 * ([$first xMax] - [$first xMin]))}]
set core_to   [expr {$core_from + round(2.0 * $dbu)}]
spread_pins $block $north [ordered_group $block {core_clk core_rst_n}] north $core_from $core_to
foreach s {0 1 2 3} {
  set names [ordered_group $block [list px${s}_data px${s}_valid px${s}_fs px${s}_fe px${s}_ls px${s}_le]]
  set box   [dict get $column $s]
  set from  [expr {$s == 0 ? $core_to : [$box xMin]}]
  spread_pins $block $north $names north $from [$box xMax]
}

# West edge from south to north
set west_names [ordered_group $block {
  pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata
  apb_pready apb_pslverr irq scan_clk test_mode scan_en scan_in scan_out
}]
set core [$block getCoreArea]
spread_pins $block $west $west_names west [$core yMin] [$core yMax]

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 203 "Port [$bterm getName] has no place in the pin order"
  }
}
