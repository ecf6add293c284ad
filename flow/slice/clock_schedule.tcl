# ----------------------------------------------------------------------------
# clock_schedule.tcl  Skew schedule, clock arrivals and clock figures
# ----------------------------------------------------------------------------

# Rows of the schedule as {pin offset_ss offset_ff serves}, comments skipped
proc schedule_rows { path } {
  set rows {}
  set file [open $path r]
  gets $file header
  while { [string match #* $header] } {
    gets $file header
  }
  if { $header ne "pin,offset_ss_ps,offset_ff_ps,serves" } {
    utl::error FLW 920 "Skew schedule $path has the header '$header'."
  }
  while { [gets $file line] >= 0 } {
    if { [string trim $line] eq "" } {
      continue
    }
    set fields [split $line ,]
    lappend rows [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 2] \
      [join [lrange $fields 3 end] ,]]
  }
  close $file
  return $rows
}

# Rising clock arrival at a pin in ps, midway between early and late
# The path iterator does not update timing itself, so the arrivals are
# brought up to date first.
proc schedule_arrival { pin corner } {
  sta::find_requireds
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner]
           && $path_corner eq $corner } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    return ""
  }
  set mean [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]
  return [sta::time_sta_ui $mean]
}

# Rising clock arrival at every register clock pin, SRAMs and clock gates left out
proc schedule_register_arrivals { corner } {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set master [[$pin instance] cell]
    if { [string match fake* [$master name]] || [string match ICG* [$master name]] } {
      continue
    }
    set time [schedule_arrival $pin $corner]
    if { $time ne "" } {
      lappend arrivals $time
    }
  }
  return $arrivals
}

# Clock, offset and hold buffer figures of the loaded design, with the
# schedule's offsets as measured written beside the intended ones
proc schedule_report { rows report_path table_path } {
  set block [ord::get_db_block]
  set out [open $report_path w]
  set table [open $table_path w]
  puts $table "pin,offset_ss_ps,offset_ff_ps,measured_ss_ps,measured_ff_ps,serves"

  # Insertion and skew
  foreach corner {slow fast} {
    set arrivals [schedule_register_arrivals $corner]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean($corner) [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    puts $out [format "%-5s registers %d, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
      $corner [llength $arrivals] $mean($corner) $low $high [expr { $high - $low }]]
  }

  # Scheduled pins
  foreach row $rows {
    lassign $row name offset_ss offset_ff serves
    set pin [get_pins $name]
    foreach corner {slow fast} {
      set measured($corner) [expr { [schedule_arrival $pin $corner] - $mean($corner) }]
    }
    puts $out [format "%-42s intended %4d / %4d ps, measured %6.1f / %6.1f ps (SS / FF)" \
      $name $offset_ss $offset_ff $measured(slow) $measured(fast)]
    puts $table [format "%s,%d,%d,%.1f,%.1f,%s" $name $offset_ss $offset_ff \
      $measured(slow) $measured(fast) $serves]
  }
  close $table

  # Hold buffers
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
      continue
    }
    set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
    set cell_area [expr { $cell_area + $area }]
    if { [string match hold* [$inst getName]] } {
      incr hold_count
      set hold_area [expr { $hold_area + $area }]
    }
  }
  puts $out [format "hold buffers %d, %.1f um2 of %.1f um2 standard-cell area (%.2f%%)" \
    $hold_count $hold_area $cell_area [expr { 100.0 * $hold_area / $cell_area }]]

  # Slack
  foreach {corner kind} {slow max slow min fast min} {
    set path [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1]
    puts $out [format "worst %s slack at %-4s %.1f ps" [expr { $kind eq "max" ? "setup" : "hold" }] \
      $corner [get_property [lindex $path 0] slack]]
  }
  close $out
  puts [exec cat $report_path]
}
