# ----------------------------------------------------------------------------
# port_reference.tcl  Top-level port budget reference pins
# ----------------------------------------------------------------------------
set mode     $::env(MEASURE_MODE)
set corner   $::env(MEASURE_CORNER)
set database $::env(MEASURE_DB)
set spef     $::env(MEASURE_SPEF)
set out      $::env(MEASURE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
array set view_corner {SS slow TT typical FF fast}

# Inputs
set missing {}
foreach file [list $database $spef $::env(MEASURE_TILE_VIEWS)/csirx_slice_$view_corner($corner).lib] {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  puts "FAIL  inputs: missing [join $missing {, }]"
  exit 1
}

# Top level with its tiles as macros
# The top's sign-off reads the tiles by their views, so the mean clock
# arrival that its port budgets count from covers the top's own registers
# alone. The flat session takes the same reference pins from here.
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $::env(MEASURE_TILE_VIEWS)/csirx_slice_$view_corner($corner).lib
read_db $database
read_spef $spef

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/csirx.sdc

# Reference pins
file mkdir $out
set file [open $out/reference_${mode}_$corner.tcl w]
set count 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts $file [list dict set ::port_reference $clock $pin]
  puts "reference: $mode $corner $clock $pin"
  incr count
}
close $file
if { $count == 0 } {
  puts "FAIL  reference: no port budget counted from a reference pin in $mode"
  exit 1
}
