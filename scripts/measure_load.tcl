# ----------------------------------------------------------------------------
# measure_load.tcl  Flat design of both levels at one corner
# ----------------------------------------------------------------------------
set top_dir  $::env(MEASURE_TOP_DIR)
set tile_dir $::env(MEASURE_TILE_DIR)
set corner   $::env(MEASURE_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# Inputs
set missing {}
foreach file [list $top_dir/layout/final.v $tile_dir/layout/final.v \
                   $top_dir/parasitics/$corner.spef $tile_dir/parasitics/$corner.spef] {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  puts "FAIL  inputs: missing [join $missing {, }]"
  exit 1
}

# Libraries
# The tile's own Liberty view is left out, so that its netlist stands in
# for every copy.
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# Netlists
read_verilog $tile_dir/layout/final.v
read_verilog $top_dir/layout/final.v
link_design csirx

set tiles {}
foreach cell [get_cells -filter "ref_name == csirx_slice" *] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort $tiles]
if { [llength $tiles] != 4 } {
  puts "FAIL  netlist: [llength $tiles] copies of csirx_slice linked, expected 4"
  exit 1
}

# Parasitics
read_spef $top_dir/parasitics/$corner.spef
foreach tile $tiles {
  read_spef -path $tile $tile_dir/parasitics/$corner.spef
}

puts "load: csirx with [join $tiles {, }] at $corner"
puts "load: top from $top_dir, tile from $tile_dir"
