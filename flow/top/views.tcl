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
read_sdc $::env(TOP_SDC_FILE)
read_spef $source_dir/6_final.spef

# Views
# The model holds the tree, so the source latency is left out.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $out/$::env(DESIGN_NAME)_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
