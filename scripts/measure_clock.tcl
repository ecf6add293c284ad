# ----------------------------------------------------------------------------
# measure_clock.tcl  core_clk arrival at every sink of both levels
# ----------------------------------------------------------------------------
set out $::env(MEASURE_OUT)
source [file dirname [info script]]/measure_load.tcl
file mkdir $out

set ::env(SIGNOFF_MODE) func
read_sdc constraints/csirx.sdc
set_propagated_clock [get_clocks core_clk]

# Arrivals are taken without the OCV derates, since the targets describe
# the built tree and the schedule gives nominal offsets.
unset_timing_derate

# ============================================================================
# Sinks
# ============================================================================
# Not every SRAM clock pin has a check that makes it a register pin, so the
# macros' clock pins are added by name.
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set sinks [get_full_name $pin] [list $pin register]
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram_* || ref_name =~ fakeregfile_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [regexp {clk$} [get_property $pin lib_pin_name]] } {
      dict set sinks [get_full_name $pin] [list $pin sram]
    }
  }
}

# ============================================================================
# Arrivals
# ============================================================================
sta::find_timing_cmd 1
set table [open $out/$corner.tsv w]
puts $table "pin\tlevel\tlocal_pin\tkind\tarrival_ps"
set unclocked 0
dict for {name sink} $sinks {
  lassign $sink pin kind
  set vertex [lindex [$pin vertices] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path eq "NULL" || ![string match "*core_clk ^ (clock prop)*" [$path tag]] } {
    incr unclocked
    continue
  }
  set level top
  set local $name
  regexp {^(u_slice[0-9]+)/(.*)$} $name -> level local
  puts $table [format "%s\t%s\t%s\t%s\t%.2f" $name $level $local $kind [expr { [$path arrival] * 1e12 }]]
}
close $table

puts "clock: [dict size $sinks] sinks at $corner, $unclocked without a propagated core_clk arrival"
if { $unclocked } {
  puts "FAIL  clock: $unclocked sinks have no propagated core_clk arrival"
  exit 1
}
