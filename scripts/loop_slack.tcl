# ----------------------------------------------------------------------------
# loop_slack.tcl  Header and predictor loop slack in the tile
# ----------------------------------------------------------------------------
set tile_dir $::env(LOOP_TILE_DIR)
set corner   $::env(LOOP_CORNER)
set out      $::env(LOOP_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach file [list $tile_dir/layout/final.v $tile_dir/parasitics/$corner.spef] {
  if { ![file readable $file] } {
    puts "FAIL  inputs: missing $file"
    exit 1
  }
}

# Tile at one corner
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_verilog $tile_dir/layout/final.v
link_design csirx_slice
read_spef $tile_dir/parasitics/$corner.spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/csirx_slice.sdc
set_propagated_clock [all_clocks]

# Loop registers
# The header loop is the bit pointer, the extracted header and the size
# registers between them. Each predictor lane's loop is its pixel register.
set loops [dict create \
  header {^u_bit_parser/(bit_offset|header_valid|header_width|header_predictor|size_valid|size_need|size_advance|size_offset|size_bad)\[?} \
  lane0  {^u_predictor/u_lane0/pixel\[} \
  lane1  {^u_predictor/u_lane1/pixel\[}]

file mkdir $out
set table [open $out/loops_$corner.tsv w]
puts $table "loop\tregisters\tsetup_ps\thold_ps\tsetup_startpoint\tsetup_endpoint"
set failed 0
dict for {loop pattern} $loops {
  set registers {}
  foreach cell [all_registers -cells] {
    if { [regexp $pattern [get_full_name $cell]] } {
      lappend registers $cell
    }
  }
  if { [llength $registers] == 0 } {
    puts "FAIL  $loop: no register matches $pattern"
    incr failed
    continue
  }
  # A path object lives only until the next search, so each is read at once.
  set setup [lindex [find_timing_paths -from $registers -to $registers -path_delay max] 0]
  if { $setup eq "" } {
    puts "FAIL  $loop: no path closes the loop among [llength $registers] registers"
    incr failed
    continue
  }
  set setup_slack [get_property $setup slack]
  set startpoint  [get_full_name [get_property $setup startpoint]]
  set endpoint    [get_full_name [get_property $setup endpoint]]
  set hold [lindex [find_timing_paths -from $registers -to $registers -path_delay min] 0]
  set hold_slack [get_property $hold slack]
  puts $table [format "%s\t%d\t%.1f\t%.1f\t%s\t%s" $loop [llength $registers] $setup_slack $hold_slack \
    $startpoint $endpoint]
  puts [format "loop: %-6s %s %3d registers, setup %+.1f ps, hold %+.1f ps" $loop $corner \
    [llength $registers] $setup_slack $hold_slack]
  if { $setup_slack < 0 || $hold_slack < 0 } {
    incr failed
  }
  report_checks -from $registers -to $registers -path_delay max -format full_clock_expanded \
    -digits 1 >> $out/loops_${corner}_paths.rpt
}
close $table
if { $failed } {
  puts "FAIL  loops: $failed loop(s) short of slack or not found at $corner"
  exit 1
}
