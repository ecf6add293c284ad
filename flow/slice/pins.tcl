# ----------------------------------------------------------------------------
# pins.tcl  Signal and clock pins along the tile's north edge
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set north [expr { [$die yMax] / double($dbu) }]
set center [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]

proc bus_pins { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit] } {
      lappend bits $bit
    }
  }
  set names {}
  foreach bit [lsort -integer $bits] {
    lappend names "${name}\[$bit\]"
  }
  return $names
}

# Pin groups
# The chunk bus sits in the middle, over the chunk SRAM, with the clock and
# reset pins next to its west end. Scan chain 0 has its ports at the west
# end and chain 1 at the east end, by the strips that each covers.
set west_groups [list \
  [list {scan_in[0]} {scan_out[0]}] \
  [list {*}[bus_pins cfg_depth] {*}[bus_pins cfg_last_block]] \
  [list core_rst_n scan_en core_clk]]
set chunk_group [list cw_mark_valid {*}[bus_pins cw_mark] cw_valid cw_last \
  {*}[bus_pins cw_data] cw_slot_free cw_entry_free]
set east_groups [list \
  [list po_valid po_ls po_le po_fs po_fe {*}[bus_pins po_data]] \
  [list st_width_error st_line_cut] \
  [list {scan_in[1]} {scan_out[1]}]]

# Pin grid
# Pins sit on M5 tracks six tracks apart, and groups 24 tracks apart.
set track_pitch 0.048
set track_offset 0.012
set pin_pitch [expr { 6 * $track_pitch }]
set group_gap [expr { 24 * $track_pitch }]

proc place_group { pins first_x pitch offset track y } {
  foreach pin $pins {
    set x [expr { $first_x + [lsearch -exact $pins $pin] * $pitch }]
    set x [expr { $offset + round(($x - $offset) / $track) * $track }]
    place_pin -pin_name $pin -layer $::env(TILE_PIN_LAYER) -location [list $x $y] \
      -pin_size {0.024 0.192} -force_to_die_boundary
  }
  return [expr { $first_x + [llength $pins] * $pitch }]
}

# Chunk bus
set chunk_start [expr { $center - ([llength $chunk_group] - 1) * $pin_pitch / 2.0 }]
set east_x [place_group $chunk_group $chunk_start $pin_pitch $track_offset $track_pitch $north]

# East groups
foreach group $east_groups {
  set east_x [expr { $east_x - $pin_pitch + $group_gap }]
  set east_x [place_group $group $east_x $pin_pitch $track_offset $track_pitch $north]
}

# West groups
set west_x $chunk_start
foreach group [lreverse $west_groups] {
  set west_x [expr { $west_x - $group_gap - ([llength $group] - 1) * $pin_pitch }]
  place_group $group $west_x $pin_pitch $track_offset $track_pitch $north
}

# Every port placed
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE" } {
    utl::error FLW 911 "Port [$bterm getName] has no place on the north edge."
  }
}
