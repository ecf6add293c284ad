# ----------------------------------------------------------------------------
# report_final.tcl  Timing, clocks and hold buffers of the routed top
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(TOP_HOOKS)/clock_report.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Functional constraints on the extracted layout
# The flow's own SDC leaves test_mode and scan_en free, so the project's SDC
# is read again in func, as sign-off reads it.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Slack by corner
set report [open $::env(REPORTS_DIR)/6_top_timing.rpt w]
foreach {corner kind} {slow max slow min fast min} {
  set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  set worst [expr { [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none" }]
  set line [format "%-5s %-5s worst %s ps" $corner [expr { $kind eq "max" ? "setup" : "hold" }] $worst]
  if { $kind eq "max" } {
    append line [format ", total %.1f ps" [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
  }
  puts "TIMING $line"
  puts $report $line
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS_DIR)/6_top_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $::env(REPORTS_DIR)/6_top_paths.rpt

# Clock trees and hold buffers
top_clock_report $::env(REPORTS_DIR)/6_top_clock.rpt
