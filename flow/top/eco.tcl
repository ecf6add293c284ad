# ----------------------------------------------------------------------------
# eco.tcl  Slew and hold repair on the routed top
# ----------------------------------------------------------------------------
# TOP_ECO_STEP is func or shift, run in that order in sessions of their own,
# since the two modes' constraints cannot share one session.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set step       $::env(TOP_ECO_STEP)
set source_dir $::env(TOP_ECO_SOURCE)
if { $step eq "func" } {
  read_db $source_dir/6_final.odb
} else {
  read_db $::env(RESULTS_DIR)/6_0_eco_func.odb
}
set block [ord::get_db_block]

# Constraints and parasitics
# The shift step reads the func step's own extraction, so that the nets
# that the func step added are timed with their wires.
set ::clock_tree_built 1
if { $step eq "shift" } {
  set ::env(SIGNOFF_MODE) shift
}
read_sdc $::env(TOP_SDC_FILE)

# Test input margin
# The register that this session's input budgets count from is not the one
# that sign-off picks. On run 0057 its clock came 20.6 ps later at FF, and
# two input hold paths that met here missed at sign-off, so the tester's
# inputs are repaired as if they changed earlier by a margin of their own.
if { $step eq "shift" } {
  set test_inputs [get_ports {ppi*_data[*] ppi*_valid scan_en scan_in[*] apb_psel apb_penable apb_pwrite
                              apb_paddr[*] apb_pwdata[*]}]
  set_input_delay {*}[at_mean_arrival scan_clk] -min -$::env(TOP_ECO_INPUT_MARGIN) $test_inputs
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOP_HOOKS)/layer_rc.tcl
set_propagated_clock [all_clocks]
if { $step eq "func" } {
  set spef $source_dir/6_final.spef
} else {
  set spef $::env(RESULTS_DIR)/6_0_eco_func.spef
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_dont_use $::env(DONT_USE_CELLS)
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -min

# Cells before the repair
# Every placed cell is LOCKED while the new and resized ones are legalized,
# so that nothing else moves and only their nets are routed again.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# Repair
# The flow closes func with margins of its own, so this step repairs only
# what is left under the limits, and it then leaves the routing as it is.
# Shift was repaired on placement estimates, so it gets a 5 ps margin here.
global_route -start_incremental
if { $step eq "func" } {
  repair_design
  repair_timing -hold -hold_margin 2 -repair_tns 100
} else {
  repair_timing -hold -hold_margin 5 -repair_tns 100
}

# Legalization of new and resized cells
# A resized cell keeps the LOCKED status of its old size, and legalization
# then leaves it overlapping its neighbours (DPL-0033), so it is freed first.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
    continue
  }
  lappend changed $inst
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
report_worst_slack -min

# Nets of new and resized cells
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}

# Nets of the changed cells' neighbours
# A cell placed against an old one can take its pins' access points, and
# the router then stops on an untouched net (DRT-1231), so the nets of every
# cell within 1 um of a changed one are routed again too.
set dbu    [$block getDefUnits]
set reach  [expr { round(1.0 * $dbu) }]
set boxes  [lmap inst $changed {
  set box [$inst getBBox]
  list [expr { [$box xMin] - $reach }] [$box yMin] [expr { [$box xMax] + $reach }] [$box yMax]
}]
set neighbours 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" } {
    continue
  }
  set box [$inst getBBox]
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      incr neighbours
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        # A port's net keeps its wire, and with it the port's access
        if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"
             && [llength [$net getBTerms]] == 0 } {
          dict set touched [$net getName] $net
        }
      }
      break
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 440 "ECO $step: [llength $changed] cells changed, [dict size $touched] nets of theirs and of $neighbours neighbours routed again."
global_route -end_incremental

# Routing, fill and supplies
# A step that changed nothing leaves the routing as it is. Where the router
# still stops on a pin without an access point, that pin's net is routed
# again as well, a few times at most.
set_thread_count $::env(NUM_CORES)
set log $::env(LOG_DIR)/6_0_eco_${step}.log
set attempt 0
while { [dict size $touched] > 0 } {
  incr attempt
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_${step}_drc.rpt -verbose 1 } message] } {
    break
  }
  set pins {}
  if { [file readable $log] } {
    set handle [open $log r]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
  }
  if { $attempt >= 4 || [llength $pins] == 0 } {
    error "ECO $step: detailed routing stopped: $message"
  }
  # The router prints the name as the database holds it, with escapes.
  foreach {match name} $pins {
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if { $iterm eq "NULL" } {
      error "ECO $step: no pin $name in the database after DRT-1231"
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 441 "ECO $step: nets of [[$iterm getInst] getName] routed again after DRT-1231."
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Extraction drops the router's patches, so it follows the database.
if { $step eq "func" } {
  write_db $::env(RESULTS_DIR)/6_0_eco_func.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco_func.spef
} else {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  # The flow's final step takes its SDC from the routing stage's name.
  file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
}
