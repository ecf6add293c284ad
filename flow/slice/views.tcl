# ----------------------------------------------------------------------------
# views.tcl  Routed tile LEF and one corner's Liberty view
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb

# Constraints without a clock driver
# write_timing_model counts the clock port's driving cell into every arc,
# which would hide hold at the top, so that one line of the flow's SDC is
# left out.
set views $::env(RESULTS_DIR)/views
file mkdir $views
set source [open $::env(RESULTS_DIR)/6_final.sdc r]
set target [open $views/csirx_slice_views.sdc w]
while { [gets $source line] >= 0 } {
  if { ![regexp {^set_driving_cell .*\[get_ports \{core_clk\}\]$} $line] } {
    puts $target $line
  }
}
close $source
close $target
read_sdc $views/csirx_slice_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

# Views
# The source latency is left out, since the model already holds the tree.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
