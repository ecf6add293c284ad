# ----------------------------------------------------------------------------
# macros.tcl  Line-store and chunk SRAMs around the decoder column
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

set line_srams {}
set chunk_srams {}
foreach inst [$block getInsts] {
  switch -glob [[$inst getMaster] getName] {
    fakeram_256x128   { lappend line_srams $inst }
    fakeregfile_64x64 { lappend chunk_srams $inst }
  }
}
if { [llength $line_srams] != 2 || [llength $chunk_srams] != 1 } {
  utl::error FLW 912 "Expected two line-store SRAMs and one chunk SRAM,\
    found [llength $line_srams] and [llength $chunk_srams]."
}
set line_srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $line_srams]
lassign $line_srams west_sram east_sram
set chunk_sram [lindex $chunk_srams 0]

# Placement grid
# A macro's origin sits on a row edge, and on a multiple of the M4 track
# pitch so that its M4 pins lie on track: every 2.16 um from the core's
# south edge. In x it sits on the site grid.
set row_step [expr { round(2.16 * $dbu) }]
set site_step [expr { round(0.054 * $dbu) }]

proc snap_down { value origin step } {
  return [expr { $origin + (($value - $origin) / $step) * $step }]
}

# Line-store SRAMs
# Both stand upright on the south edge with their pin edges facing the
# decoder column, so the west one is mirrored about its vertical axis.
set line_width [[$west_sram getMaster] getWidth]
place_macro -macro_name [$west_sram getName] -orientation MY \
  -location [list [expr { [$core xMin] / double($dbu) }] [expr { [$core yMin] / double($dbu) }]]
place_macro -macro_name [$east_sram getName] -orientation R0 \
  -location [list [expr { ([$core xMax] - $line_width) / double($dbu) }] \
                  [expr { [$core yMin] / double($dbu) }]]

# Chunk SRAM
# It closes the column's north end, centred under the chunk bus pins, with
# a channel of at least 5.4 um above it for the input registers.
set chunk_master [$chunk_sram getMaster]
set channel [expr { round(5.4 * $dbu) }]
set chunk_x [snap_down [expr { ([$core xMin] + [$core xMax] - [$chunk_master getWidth]) / 2 }] \
  [$core xMin] $site_step]
set chunk_y [snap_down [expr { [$core yMax] - $channel - [$chunk_master getHeight] }] \
  [$core yMin] $row_step]
place_macro -macro_name [$chunk_sram getName] -orientation R0 \
  -location [list [expr { $chunk_x / double($dbu) }] [expr { $chunk_y / double($dbu) }]]

foreach inst [list $west_sram $east_sram $chunk_sram] {
  set box [$inst getBBox]
  utl::info FLW 913 [format "Macro %s %s at (%.3f, %.3f) to (%.3f, %.3f)." \
    [$inst getName] [$inst getOrient] [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
    [expr { [$box yMax] / double($dbu) }]]
}
