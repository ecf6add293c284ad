# ----------------------------------------------------------------------------
# insertion_split.tcl  Split of the latest core_clk sink's arrival
# ----------------------------------------------------------------------------
# Reads both levels flat at one corner, as the measurements do, finds the
# latest core_clk register or SRAM clock pin without derates, and splits its
# arrival into the part up to the output of the trunk's root buffer, the
# trunk up to the tile's clock pin, and the tile's own tree. It also gives
# the arrival at every trunk and root delay buffer output.
#
#   FLOW_HOME=... MEASURE_TOP_DIR=build/signoff/csirx \
#   MEASURE_TILE_DIR=build/signoff/csirx_slice MEASURE_CORNER=SS \
#   sta -no_init -threads 2 -exit scripts/insertion_split.tcl
source [file dirname [info script]]/measure_load.tcl

set ::env(SIGNOFF_MODE) func
read_sdc constraints/csirx.sdc
set_propagated_clock [get_clocks core_clk]
unset_timing_derate
sta::find_timing_cmd 1

proc split_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path eq "NULL" || ![string match "*core_clk ^ (clock prop)*" [$path tag]] } {
    puts "FAIL  split: no propagated core_clk arrival at [get_full_name $pin]"
    exit 1
  }
  return [expr { [$path arrival] * 1e12 }]
}

# Latest sink
set sinks [all_registers -clock core_clk -clock_pins]
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_* || ref_name =~ fakeregfile_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [regexp {clk$} [get_property $pin lib_pin_name]] } {
      lappend sinks $pin
    }
  }
}
set latest_pin {}
set latest -1.0
foreach pin $sinks {
  set arrival [split_arrival $pin]
  if { $arrival > $latest } {
    set latest $arrival
    set latest_pin $pin
  }
}
set latest_name [get_full_name $latest_pin]
if { ![regexp {^(u_slice[0-9]+)/} $latest_name -> tile] } {
  puts "FAIL  split: the latest sink $latest_name is not inside a tile"
  exit 1
}

# Trunk and root delay buffers
set buffers {}
foreach cell [get_cells -filter "name =~ trunk_* || name =~ root_delay_*" *] {
  lappend buffers [get_full_name $cell]
}
foreach name [lsort -dictionary $buffers] {
  puts [format "buffer  %-28s %8.1f ps" $name/Y [split_arrival [get_pins $name/Y]]]
}
set root_delays [llength [lsearch -all -glob $buffers root_delay_*]]

# Tile clock pin
# A hierarchical pin has no timing vertex, so the tile's pin arrival is taken
# as the earliest at the leaf loads of its clock net inside the tile.
set root [split_arrival [get_pins trunk_root/Y]]
set pin -1.0
foreach load [get_pins -of_objects [get_nets $tile/core_clk] -filter "direction == input"] {
  if { [get_property $load is_hierarchical] } {
    continue
  }
  set arrival [split_arrival $load]
  if { $pin < 0.0 || $arrival < $pin } {
    set pin $arrival
  }
}
if { $pin < 0.0 } {
  puts "FAIL  split: no load on $tile/core_clk"
  exit 1
}
puts [format "split: latest sink %s at %s" $latest_name $::env(MEASURE_CORNER)]
puts [format "split: port to the trunk root buffer's output %.1f ps" $root]
puts [format "split: trunk to the first load of %s/core_clk %.1f ps" $tile [expr { $pin - $root }]]
puts [format "split: tile tree to the latest sink %.1f ps" [expr { $latest - $pin }]]
puts [format "split: latest sink %.1f ps, root delay buffers %d" $latest $root_delays]
