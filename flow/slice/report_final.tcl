# ----------------------------------------------------------------------------
# report_final.tcl  Routed tile clock, offset, hold and slack figures
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_ROOT)/flow/slice/clock_schedule.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb

# Extracted parasitics
# The flow extracts one SPEF, which is read for each corner so that the
# fast corner is not timed on the slow one's annotation.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Functional constraints
# Only the committed SDC is read. The flow's written copy already carries
# reference pins, which a second set of port budgets may not replace.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)

# Figures
set report $::env(REPORTS_DIR)/6_final_clock.rpt
schedule_report [schedule_rows $::env(TILE_SKEW_SCHEDULE)] $report \
  $::env(REPORTS_DIR)/6_final_skew_schedule.csv
set out [open $report a]
puts $out [format "setup TNS at slow  %.1f ps" [total_negative_slack -corner slow -max]]
close $out

# Worst paths
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report
report_checks -path_delay min -corner fast -fields {slew cap fanout} >> $report
