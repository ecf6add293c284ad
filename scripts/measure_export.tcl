# ----------------------------------------------------------------------------
# measure_export.tcl  Netlist, parasitics and cell table of a database
# ----------------------------------------------------------------------------
set database $::env(MEASURE_DB)
set out      $::env(MEASURE_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

if { ![file exists $database] } {
  puts "FAIL  export: $database is missing"
  exit 1
}
file mkdir $out

# Libraries at SS
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_2*.lib*]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
if { [info exists ::env(MEASURE_TILE_LIB)] } {
  read_liberty $::env(MEASURE_TILE_LIB)
}

read_db $database
set block [ord::get_db_block]
set dbu   [expr { double([$block getDefUnits]) }]

# ============================================================================
# Cell table
# ============================================================================
# Taps, fill and decap carry no logic, so the netlist leaves them out and
# the table marks them as physical.
set physical {}
set table [open $out/cells.tsv w]
puts $table "instance\tmaster\tkind\tarea_um2"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  set type   [$master getType]
  if { [$master isBlock] } {
    set kind block
  } elseif { $type eq "CORE_WELLTAP" } {
    set kind tap
  } elseif { $type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name] } {
    set kind fill
  } else {
    set kind cell
  }
  if { $kind in {tap fill} && $name ni $physical } {
    lappend physical $name
  }
  set area [expr { [$master getWidth] * [$master getHeight] / ($dbu * $dbu) }]
  puts $table [format "%s\t%s\t%s\t%.6f" [$inst getName] $name $kind $area]
}
close $table

set core [$block getCoreArea]
set die  [$block getDieArea]
set outline [open $out/outline.tsv w]
puts $outline [format "core_area_um2\t%.6f" [expr { [$core dx] * [$core dy] / ($dbu * $dbu) }]]
puts $outline [format "die_area_um2\t%.6f"  [expr { [$die dx] * [$die dy] / ($dbu * $dbu) }]]
puts $outline "database\t[file normalize $database]"
close $outline

# ============================================================================
# Netlist and parasitics
# ============================================================================
# Only a placed database needs these, since sign-off writes both for the
# final layout.
if { [info exists ::env(MEASURE_ESTIMATE)] && $::env(MEASURE_ESTIMATE) } {
  file mkdir $out/layout $out/parasitics
  write_verilog -remove_cells $physical $out/layout/final.v

  # ASAP7 has one RC set, so the placement estimate serves SS and FF alike.
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
  file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
}

puts "export: [llength [$block getInsts]] instances of [$block getName] written to $out"
