# ----------------------------------------------------------------------------
# report_place.tcl  Placed tile figures in the functional mode
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# Functional constraints
# The flow's own copy of the SDC leaves scan_en free. The figures here use
# the functional mode, with scan_en held at 0, as sign-off reads it.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_func.rpt
set out [open $report w]

# Cells
set block [ord::get_db_block]
set placed 0
set slvt 0
set buffers 0
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] } {
    continue
  }
  incr placed
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
set core [$block getCoreArea]
puts $out [format "placed instances   %d (taps, fill and SRAMs left out)" $placed]
puts $out [format "cell area          %.1f um2" $area]
puts $out [format "SLVT cells         %d (%.1f%%)" $slvt [expr { 100.0 * $slvt / $placed }]]
puts $out [format "core               %.2f x %.2f um" [expr { [$core dx] / double($dbu) }] \
  [expr { [$core dy] / double($dbu) }]]

# Slack
foreach {corner kind} {slow max slow min fast min} {
  set path [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1]
  set slack [expr { [llength $path] ? [get_property [lindex $path 0] slack] : "none" }]
  puts $out [format "worst %s slack at %-4s %s ps" [expr { $kind eq "max" ? "setup" : "hold" }] \
    $corner $slack]
}
puts $out [format "setup TNS at slow  %.1f ps" [total_negative_slack -corner slow -max]]

# Predictor loop
# The loop is the lane's own pixel register back to itself, and its logic
# has 750 ps at SS.
set loop [get_cells -quiet u_predictor/u_lane*/pixel*]
if { [llength $loop] > 0 } {
  set path [find_timing_paths -from $loop -to $loop -path_delay max -corner slow \
    -sort_by_slack -group_path_count 1]
  set arrival [sta::time_sta_ui [[lindex $path 0] data_arrival_time]]
  puts $out [format "predictor loop     %.1f ps from clock to D, slack %.1f ps" $arrival \
    [get_property [lindex $path 0] slack]]
}
close $out

# Worst setup paths
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format end >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} >> $report
if { [llength $loop] > 0 } {
  report_checks -from $loop -to $loop -path_delay max -corner slow -fields {slew cap fanout} >> $report
}
puts [exec cat $report]

# Trial global route
# The database is not written back, so the flow's own route stage is not
# affected by this one.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
