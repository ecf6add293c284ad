# ----------------------------------------------------------------------------
# synth.tcl  Yosys mapping with clock gates and kept wrappers
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Kept wrappers
# SRAM, synchronizer and clock mux wrappers keep their module and instance
# names, because the constraints and the scan script find them by name.
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
  setattr -mod -set keep_hierarchy 1 $module "\$paramod\\${module}\\*"
}

# Coarse pass and hierarchy
set synth_args [env_var_or_empty SYNTH_ARGS]
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Adders
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# Clock gates
# Every enabled register group of CLOCK_GATE_MIN_FLOPS or more gets an ICG.
# The test enable is tied low here and taken to scan_en by the scan script.
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
opt_clean

# Cells barred from mapping
# SLVT cells are left to the resizer, which swaps them in only on failing
# paths, so the mapped netlist is LVT throughout.
set map_dont_use {}
foreach pattern [env_var_or_empty SYNTH_DONT_USE_CELLS] {
  lappend map_dont_use -dont_use $pattern
}

# Flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args {*}$map_dont_use
opt
setundef -zero
# The mapping script replaces the flow's choice of speed or area script
if { [env_var_exists_and_non_empty SYNTH_ABC_SCRIPT] } {
  set abc_args [lreplace $abc_args 1 1 $::env(SYNTH_ABC_SCRIPT)]
}
abc {*}$abc_args {*}$map_dont_use

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
