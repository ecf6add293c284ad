# ----------------------------------------------------------------------------
# report_place.tcl  Timing and congestion of the placed top level
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The flow's own SDC leaves test_mode and scan_en free for hold repair.
# Targets are judged in func, so the project's SDC is read again in that mode.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Unit of a path's end, two levels of hierarchy deep, or the tile itself
proc unit_of { pin } {
  set path [lrange [split [get_full_name $pin] /] 0 end-1]
  if { [llength $path] == 0 } {
    return "(port)"
  }
  if { [llength $path] == 1 } {
    set inst [[ord::get_db_block] findInst [lindex $path 0]]
    return [expr { [[$inst getMaster] isBlock] ? [lindex $path 0] : "(top)" }]
  }
  return [join [lrange $path 0 [expr { min(2, [llength $path] - 1) - 1 }]] /]
}

# ============================================================================
# Slack by corner
# ============================================================================
set report [open $::env(REPORTS_DIR)/3_top_timing.rpt w]
foreach {corner kind} {slow max fast min slow min} {
  set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 1 -sort_by_slack]
  set worst [expr { [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none" }]
  set line [format "%-6s %-5s worst %s ps" $corner [expr { $kind eq "max" ? "setup" : "hold" }] $worst]
  if { $kind eq "max" } {
    append line [format ", total %s ps" [format %.1f [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]]
  }
  puts "TIMING $line"
  puts $report $line
}

# ============================================================================
# Worst setup paths at the slow corner
# ============================================================================
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 40 \
  -endpoint_path_count 1 -sort_by_slack]
puts $report ""
puts $report [format "%9s  %-22s %-22s %-10s %s" "slack ps" "from unit" "to unit" "clock" "startpoint -> endpoint"]
foreach path $paths {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  set line [format "%9.1f  %-22s %-22s %-10s %s -> %s" [get_property $path slack] \
    [unit_of $start] [unit_of $end] [get_name [get_property $path endpoint_clock]] \
    [get_full_name $start] [get_full_name $end]]
  puts $report $line
}
puts $report ""
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS_DIR)/3_top_paths.rpt

# ============================================================================
# Congestion
# ============================================================================
# A trial global route of the placed cells, kept out of the database, with
# the flow's own layer adjustments
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/3_top_congestion.rpt

utl::info FLW 301 "Placement reports in $::env(REPORTS_DIR): 3_top_timing.rpt, 3_top_paths.rpt,\
  3_top_congestion.rpt"
