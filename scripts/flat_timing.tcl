# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat setup and hold across top and tiles
# ----------------------------------------------------------------------------
set mode   $::env(MEASURE_MODE)
set out    $::env(MEASURE_OUT)
set built  [expr { [info exists ::env(MEASURE_TREE)] && $::env(MEASURE_TREE) }]
source [file dirname [info script]]/measure_load.tcl
file mkdir $out

# ============================================================================
# Constraints
# ============================================================================
# The port budgets count from the reference pins that the top's sign-off
# takes, which the top alone gives (port_reference.tcl). A placed database
# has no tree, and its budgets count from the ideal clock.
set ::env(SIGNOFF_MODE) $mode
if { $built } {
  set ::clock_tree_built 1
  set reference $::env(MEASURE_REFERENCE)/reference_${mode}_$corner.tcl
  if { ![file readable $reference] } {
    puts "FAIL  inputs: missing $reference"
    exit 1
  }
  source $reference
}
read_sdc constraints/csirx.sdc

# The top's SDC sees no SRAM, so the tile's derate on their typical-only
# views is repeated here for the flat netlist.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# A placed database has no tree, so its clocks stay ideal.
if { $built } {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Worst paths
# ============================================================================
proc level_of { pin } {
  set name [get_full_name $pin]
  if { [regexp {^(u_slice[0-9]+)/} $name -> tile] } {
    return $tile
  }
  return top
}

set checks [expr { $corner eq "SS" ? {setup max hold min} : {hold min} }]
set summary [open $out/${mode}_$corner.tsv w]
set report  [open $out/${mode}_$corner.rpt w]
puts $summary "check\tclass\tslack_ps\tfailing_endpoints\tendpoints\tstartpoint\tendpoint"

foreach {check kind} $checks {
  set paths [find_timing_paths -path_delay $kind -group_path_count 200000 \
               -endpoint_path_count 1 -sort_by_slack]

  # Worst path of each class
  array unset worst
  array unset failing
  array unset count
  foreach path $paths {
    set start [level_of [get_property $path startpoint]]
    set end   [level_of [get_property $path endpoint]]
    if { $start eq $end } {
      set class [expr { $start eq "top" ? "top" : "tile" }]
    } else {
      set class across
    }
    set slack [get_property $path slack]
    foreach key [list all $class] {
      incr count($key)
      if { $slack < 0 } {
        incr failing($key)
      }
      if { ![info exists worst($key)] } {
        set worst($key) $path
      }
    }
  }

  foreach class {all top tile across} {
    if { ![info exists worst($class)] } {
      puts $summary "$check\t$class\tnone\t0\t0\t-\t-"
      continue
    }
    set path $worst($class)
    puts $summary [format "%s\t%s\t%.1f\t%d\t%d\t%s\t%s" $check $class \
      [get_property $path slack] [expr { [info exists failing($class)] ? $failing($class) : 0 }] \
      $count($class) [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }

  puts $report "$check, $mode, $corner, [llength $paths] endpoints"
  puts $report [format "%9s  %-8s %-8s %s" "slack ps" "from" "to" "startpoint -> endpoint"]
  foreach path [lrange $paths 0 19] {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    puts $report [format "%9.1f  %-8s %-8s %s -> %s" [get_property $path slack] \
      [level_of $start] [level_of $end] [get_full_name $start] [get_full_name $end]]
  }
  puts $report ""
  puts "flat: $check $mode $corner worst [format %.1f [get_property [lindex $paths 0] slack]] ps over [llength $paths] endpoints"
}
close $report
close $summary

file delete $out/${mode}_${corner}_paths.rpt
foreach {check kind} $checks {
  report_checks -path_delay $kind -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out/${mode}_${corner}_paths.rpt
}
