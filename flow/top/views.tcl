# ----------------------------------------------------------------------------
# views.tcl  Hand-off LEF and one corner's Liberty view of the top
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source_dir $::env(TOP_VIEW_SOURCE)
set out $::env(TOP_VIEW_OUT)
file mkdir $out
read_db $source_dir/6_final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC_FILE)
read_spef $source_dir/6_final.spef

# Ideal drivers on the clock ports
# write_timing_model counts a clock port's driving cell into every arc,
# which would hide hold at the chip level.
set_drive 0 [get_ports {core_clk tw0_clk tw1_clk tw2_clk pclk scan_clk}]

# Views
# The model holds the tree, so the source latency is left out.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
array set corner_suffix {slow ss typical tt fast ff}
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner_suffix($corner).lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
