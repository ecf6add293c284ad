# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Standalone hand-off SDC of one mode and corner
# ----------------------------------------------------------------------------
set design   $::env(HANDOFF_DESIGN)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set signoff  $::env(HANDOFF_SIGNOFF)
set out      $::env(HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set suffix   [string tolower $corner]

# Libraries
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_${corner}_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if { $design eq "csirx" } {
  read_liberty $out/csirx_slice_$suffix.lib
}

# Signed-off layout
# Sign-off's layout keeps the slashes of flat instance names, and its SPEF
# divides paths with the divider of its header. The SPEF is read with that
# divider, since with the default one every such name is missed and the
# clock tree loses its parasitics.
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
read_spef $spef
sta::set_path_divider /

# Constraints
# Each port budget counts from the register nearest the mean clock arrival
# at this corner, and that register differs from corner to corner, hence
# one file for each. Only the SDC's own commands reach the written file,
# and with them the reference pins.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]

set sdc $out/${design}_${mode}_$suffix.sdc
write_sdc -no_timestamp $sdc
puts "handoff: wrote $sdc"
