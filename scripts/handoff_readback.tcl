# ----------------------------------------------------------------------------
# handoff_readback.tcl  Hand-off views read back against sign-off
# ----------------------------------------------------------------------------
package require json

set design   $::env(HANDOFF_DESIGN)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set views    $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix   [string tolower $corner]
set sdc      $views/${design}_${mode}_$suffix.sdc
set name     "$design $mode $corner"

proc result { passed text } {
  puts [format "%s  %s" [expr { $passed ? "PASS" : "FAIL" }] $text]
}

# Sign-off figures
set file [open $::env(HANDOFF_REPORT) r]
set figures [dict get [json::json2dict [read $file]] figures]
close $file

# ============================================================================
# Views
# ============================================================================
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if { $design eq "csirx" } {
  read_liberty $views/csirx_slice_$suffix.lib
}

# The SDC goes ahead of the SPEF, since a load set after the parasitics is
# timed wrongly until they are read again.
sta::redirect_string_begin
set failed [catch {
  read_verilog $views/$design.v
  link_design $design
  read_sdc $sdc
  read_spef $views/${design}_$suffix.spef
} message]
set messages [sta::redirect_string_end]
puts $messages
set warnings [regexp -all -line {^Warning} $messages]
if { $failed } {
  result 0 "views $name: $message"
  exit 0
}
result [expr { $warnings == 0 }] "views $name: netlist, SDC and SPEF read with $warnings warnings"

# Standalone SDC
set file [open $sdc r]
set text [read $file]
close $file
set found {}
foreach pattern {/opt/signoff env( SIGNOFF_MODE} {
  if { [string first $pattern $text] >= 0 } {
    lappend found $pattern
  }
}
if { [regexp -line {^\s*source\s} $text] } {
  lappend found source
}
result [expr { [llength $found] == 0 }] \
  "sdc [file tail $sdc]: [expr { [llength $found] ? "refers to [join $found {, }]" : "standalone" }]"

# ============================================================================
# Worst slack against sign-off
# ============================================================================
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner}_ns
  if { ![dict exists $figures $key] } {
    result 0 "slack $name $check: sign-off reports no $key"
    continue
  }
  set expected [expr { 1000.0 * [dict get $figures $key] }]
  set measured [sta::time_sta_ui [sta::worst_slack_cmd [expr { $check eq "setup" ? "max" : "min" }]]]
  result [expr { abs($measured - $expected) <= 1.0 }] \
    [format "slack %s %s: %.1f ps, sign-off %.1f ps" $name $check $measured $expected]
}

# ============================================================================
# Liberty view
# ============================================================================
# The view is read after timing, so that its cell, which has the design's
# own name, plays no part in the link.
if { $mode eq "func" } {
  set lib $views/${design}_$suffix.lib
  sta::redirect_string_begin
  set failed [catch { read_liberty $lib } message]
  set messages [sta::redirect_string_end]
  puts $messages
  if { $failed || [regexp -line {^Warning} $messages] } {
    result 0 "liberty [file tail $lib]: [expr { $failed ? $message : [lindex [split [string trim $messages] \n] 0] }]"
    exit 0
  }
  set pins {}
  foreach pin [get_lib_pins */$design/*] {
    if { ![$pin is_bus] } {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
  }
  set missing {}
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    if { ![dict exists $pins $port_name] || [dict get $pins $port_name] ne [get_property $port direction] } {
      lappend missing $port_name
    }
  }
  result [expr { [llength $missing] == 0 && [dict size $pins] > 0 }] \
    [format "liberty %s: %d of %d ports with their directions%s" [file tail $lib] \
       [expr { [llength [get_ports *]] - [llength $missing] }] [llength [get_ports *]] \
       [expr { [llength $missing] ? ", missing [lrange $missing 0 9]" : "" }]]
}
