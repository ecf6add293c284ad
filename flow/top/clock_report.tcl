# ----------------------------------------------------------------------------
# clock_report.tcl  Insertion, skew and hold buffers of the top
# ----------------------------------------------------------------------------

# Rising clock arrival at a pin in ps for one clock and corner, midway
# between early and late. Empty where the clock does not reach the pin.
proc top_clock_arrival { pin clock corner } {
  sta::find_requireds
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]
           && $path_corner eq $corner && $path_clock eq $clock } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    return ""
  }
  return [sta::time_sta_ui [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]]
}

# Clock tree delay inside the tile to its latest register, from its view.
# The view's min_clock_tree_path is that of the SRAM clock pins, which the
# tile schedules early, so the max stands for its registers. It exceeds
# their mean by about half the tile's skew of 30 ps.
proc top_tile_insertion { corner } {
  set file [open $::env(TILE_VIEWS)/csirx_slice_${corner}.lib r]
  set text [read $file]
  close $file
  set pattern {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}
  if { ![regexp $pattern $text -> value] } {
    utl::error FLW 401 "No max_clock_tree_path in the tile's $corner view"
  }
  return $value
}

# Sink arrivals of one clock as {kind pin arrival}, the tiles' pins with
# their own tree delay added. Clock gates are nodes of the tree, not sinks.
proc top_clock_sinks { clock corner } {
  set sinks {}
  set tile [top_tile_insertion $corner]
  foreach pin [sta::all_registers -clock_pins] {
    set master [[$pin instance] cell]
    if { [string match ICG* [$master name]] } {
      continue
    }
    set time [top_clock_arrival $pin $clock $corner]
    if { $time eq "" } {
      continue
    }
    if { [$master name] eq "csirx_slice" } {
      lappend sinks [list tile [get_full_name $pin] [expr { $time + $tile }]]
    } else {
      lappend sinks [list register [get_full_name $pin] $time]
    }
  }
  return $sinks
}

proc top_spread { values } {
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [format "min %6.1f  mean %6.1f  max %6.1f  skew %5.1f ps" $low $mean $high [expr { $high - $low }]]
}

proc top_clock_report { report_path } {
  set out [open $report_path w]

  # Insertion and skew
  foreach clock {core_clk tw0 tw1 tw2 pclk} {
    foreach corner {slow fast} {
      set sinks [top_clock_sinks $clock $corner]
      if { [llength $sinks] == 0 } {
        puts $out [format "%-8s %-4s no propagated sinks" $clock $corner]
        continue
      }
      set all {}
      set registers {}
      foreach sink $sinks {
        lappend all [lindex $sink 2]
        if { [lindex $sink 0] eq "register" } {
          lappend registers [lindex $sink 2]
        }
      }
      puts $out [format "%-8s %-4s all       %5d  %s" $clock $corner [llength $all] [top_spread $all]]
      if { $clock eq "core_clk" } {
        puts $out [format "%-8s %-4s registers %5d  %s" $clock $corner [llength $registers] [top_spread $registers]]
        foreach sink $sinks {
          if { [lindex $sink 0] eq "tile" } {
            set pin [get_pins [lindex $sink 1]]
            puts $out [format "%-8s %-4s %-20s pin %6.1f  with tile tree %6.1f ps" $clock $corner \
              [lindex $sink 1] [top_clock_arrival $pin $clock $corner] [lindex $sink 2]]
          }
        }
      }
    }
  }

  # Hold buffers
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [string match TAPCELL* [$master getName]]
         || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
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
    set paths [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1]
    set worst [expr { [llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none" }]
    puts $out [format "worst %s slack at %-4s %s ps" [expr { $kind eq "max" ? "setup" : "hold" }] $corner $worst]
  }
  close $out
  puts [exec cat $report_path]
}
