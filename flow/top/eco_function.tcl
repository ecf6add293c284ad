# ----------------------------------------------------------------------------
# eco_function.tcl  Align overflow count fix on the routed top
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TOP_ECO_BASE)/6_final.odb
set block [ord::get_db_block]
set db    [ord::get_db]

set align  u_link/u_align
set out    $::env(TOP_ECO_FUNCTION)
set report [open $::env(REPORTS_DIR)/6_0_eco_function.rpt w]

# ============================================================================
# Names
# ============================================================================
# The database keeps the netlist's escapes in names (overflow_pending\[0\]),
# so every lookup compares names without them.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set insts_by_name [dict create]
foreach inst [$block getInsts] {
  dict set insts_by_name [plain [$inst getName]] $inst
}
set nets_by_name [dict create]
foreach net [$block getNets] {
  dict set nets_by_name [plain [$net getName]] $net
}

proc find_inst {name} {
  if { ![dict exists $::insts_by_name $name] } {
    error "ECO function: no instance $name"
  }
  return [dict get $::insts_by_name $name]
}

proc find_net {name} {
  if { ![dict exists $::nets_by_name $name] } {
    error "ECO function: no net $name"
  }
  return [dict get $::nets_by_name $name]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "ECO function: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc sequential {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# ============================================================================
# Registers of the fix
# ============================================================================
set pending {}
foreach bit {0 1 2} {
  lappend pending [find_inst "$align/overflow_pending\[$bit\]\$_SDFF_PN0_"]
}
set event [find_inst "$align/ev_overflow\$_SDFF_PN0_"]

# Inputs of the count, named as in the RTL
set inputs [dict create]
foreach trio {0 1 2} {
  dict set inputs "pop\[$trio\]"        [find_net "$align/pop\[$trio\]"]
  dict set inputs "head_valid\[$trio\]" [find_net "$align/head_valid\[$trio\]"]
  dict set inputs "head_flag\[$trio\]"  [find_net "$align/head$trio\[33\]"]
}
set boundary [dict values $inputs]

# ============================================================================
# Old next-state logic
# ============================================================================
# The cells whose every load lies in the registers' next-state logic form
# its fanout-free cone, which the new logic replaces. Registers, ports and
# the named inputs of the count bound it.
set targets {}
foreach flop [concat $pending [list $event]] {
  lappend targets [$flop findITerm D]
}

set removed [dict create]
set candidates [lmap iterm $targets { $iterm getNet }]
set grown 1
while { $grown } {
  set grown 0
  set next {}
  foreach net $candidates {
    set cell [driver $net]
    if { $cell eq "NULL" || [dict exists $removed [$cell getName]] || [sequential $cell]
         || [[$cell getMaster] isBlock] || [llength [$net getBTerms]] > 0 || $net in $boundary } {
      continue
    }
    set exclusive 1
    foreach output [$cell getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { [$load isOutputSignal] } {
          continue
        }
        if { !($load in $targets || [dict exists $removed [[$load getInst] getName]]) } {
          set exclusive 0
        }
      }
    }
    if { !$exclusive } {
      lappend next $net
      continue
    }
    dict set removed [$cell getName] $cell
    set grown 1
    foreach input [$cell getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } {
        lappend next [$input getNet]
      }
    }
  }
  set candidates [lsort -unique $next]
}
if { [dict size $removed] == 0 } {
  error "ECO function: no next-state logic found for the overflow count"
}

# Reset of the old logic
# The align's reset reaches the old cone through buffers of the core reset
# synchronizer's output. The new logic takes the same net of rst_n's sense.
proc reset_sense {net} {
  set inverted 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set cell [driver $net]
    if { $cell eq "NULL" } {
      return -1
    }
    if { [string match "u_core_reset_sync/*" [plain [$cell getName]]] } {
      return $inverted
    }
    set master [[$cell getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      set net [pin_net $cell A]
    } elseif { [regexp {^INV} $master] } {
      set net [pin_net $cell A]
      set inverted [expr { !$inverted }]
    } else {
      return -1
    }
  }
  return -1
}

set reset NULL
dict for {name cell} $removed {
  foreach input [$cell getITerms] {
    set net [$input getNet]
    if { ![$input isInputSignal] || $net eq "NULL" || [driver $net] eq "NULL"
         || [dict exists $removed [[driver $net] getName]] } {
      continue
    }
    if { [reset_sense $net] == 0 } {
      set reset $net
      break
    }
  }
  if { $reset ne "NULL" } {
    break
  }
}
if { $reset eq "NULL" } {
  error "ECO function: the old logic takes no buffered copy of the core reset"
}
dict set inputs rst_n $reset

# Place of the old logic
set dbu [$block getDefUnits]
set x_sum 0
set y_sum 0
dict for {name cell} $removed {
  set box [$cell getBBox]
  incr x_sum [expr { ([$box xMin] + [$box xMax]) / 2 }]
  incr y_sum [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
set centre_x [expr { $x_sum / [dict size $removed] }]
set centre_y [expr { $y_sum / [dict size $removed] }]

# ============================================================================
# Netlist change
# ============================================================================
# Every placed cell is locked, so that legalization moves only new cells
# and only their nets and their neighbours' are routed again.
remove_fillers
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# Old logic out
set touched [dict create]
set removed_nets {}
dict for {name cell} $removed {
  puts $report "removed cell   $name [[$cell getMaster] getName]"
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name cell} $removed {
  odb::dbInst_destroy $cell
}
foreach iterm $targets {
  set net [$iterm getNet]
  if { $net ne "NULL" } {
    $iterm disconnect
  }
}
dict for {name net} $touched {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    puts $report "removed net    [plain $name]"
    lappend removed_nets $name
    odb::dbNet_destroy $net
  }
}
foreach name $removed_nets {
  dict unset touched $name
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if { $net eq "NULL" } {
    error "ECO function: net $name exists"
  }
  puts $::report "added net      $name"
  dict set ::touched $name $net
  return $net
}

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "ECO function: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if { $inst eq "NULL" } {
    error "ECO function: instance $name exists"
  }
  $inst setLocation $::centre_x $::centre_y
  $inst setPlacementStatus PLACED
  puts $::report "added cell     $name $master_name"
  lappend ::added $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } {
    error "ECO function: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
}

# Two more count registers, on the clock, scan enable and chain of bit 2.
# The two join the chain behind bit 2, so the chain's later flops keep
# their polarity.
set added {}
set high {}
set last [lindex $pending 2]
set clock_net [pin_net $last CLK]
set enable_net [pin_net $last SE]
set chain_next NULL
foreach load [[pin_net $last QN] getITerms] {
  if { [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "SI" } {
    set chain_next $load
  }
}
if { $chain_next eq "NULL" } {
  # A hold buffer can stand between bit 2 and the next flop of its chain
  foreach load [[pin_net $last QN] getITerms] {
    set cell [$load getInst]
    if { [regexp {^(BUF|HB)} [[$cell getMaster] getName]] } {
      foreach second [[pin_net $cell Y] getITerms] {
        if { [$second getMTerm] ne "NULL" && [[$second getMTerm] getName] eq "SI" } {
          set chain_next $second
        }
      }
    }
  }
}
if { $chain_next eq "NULL" } {
  error "ECO function: bit 2 of the overflow count feeds no scan input"
}
set chain_in [$chain_next getNet]
set chain_flop [plain [[$chain_next getInst] getName]]

foreach bit {3 4} {
  # The database keeps the netlist's escapes, and the extraction's names
  # must match them, so the new names carry them too.
  set flop [new_inst [[$last getMaster] getName] "$align/overflow_pending\\\[$bit\\\]\$_SDFF_PN0_"]
  connect $flop CLK $clock_net
  connect $flop SE $enable_net
  connect $flop QN [new_net "$align/eco_overflow_inverse_$bit"]
  lappend high $flop
}
$chain_next disconnect
connect [lindex $high 0] SI $chain_in
connect [lindex $high 1] SI [pin_net [lindex $high 0] QN]
connect [$chain_next getInst] SI [pin_net [lindex $high 1] QN]
puts $report "chain          [plain [$last getName]] -> [plain [[lindex $high 0] getName]] -> [plain [[lindex $high 1] getName]] -> $chain_flop"

# New next-state logic
set flops [concat $pending $high]
foreach bit {0 1 2 3 4} {
  dict set inputs "pending_inverse\[$bit\]" [pin_net [lindex $flops $bit] QN]
  set net [new_net "$align/eco_overflow_next_$bit"]
  dict set inputs "pending_next\[$bit\]" $net
  connect [lindex $flops $bit] D $net
}
set net [new_net "$align/eco_overflow_event"]
dict set inputs event_next $net
connect $event D $net

proc eco_cell {master name pins} {
  set inst [new_inst $master "$::align/$name"]
  foreach {pin key} $pins {
    if { [dict exists $::inputs $key] } {
      set net [dict get $::inputs $key]
    } else {
      set full "$::align/eco_overflow_$key"
      if { [dict exists $::touched $full] } {
        set net [dict get $::touched $full]
      } else {
        set net [new_net $full]
      }
    }
    connect $inst $pin $net
  }
}
source $::env(TOP_ECO_CELLS)

# ============================================================================
# Placement and routing
# ============================================================================
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# Nets of the new cells' neighbours
# As in the repair ECO, a new cell placed against an old one can take its
# pins' access points, so the nets of every cell within 1 um of a new one
# are routed again too.
set reach [expr { round(1.0 * $dbu) }]
set boxes [lmap inst $added {
  set box [$inst getBBox]
  list [expr { [$box xMin] - $reach }] [$box yMin] [expr { [$box xMax] + $reach }] [$box yMax]
}]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || $inst in $added } {
    continue
  }
  set box [$inst getBBox]
  foreach near $boxes {
    lassign $near x0 y0 x1 y1
    if { [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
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
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    dict unset touched $name
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts $report "rerouted nets  [dict size $touched]"
utl::info FLW 442 "ECO function: [dict size $removed] cells removed, [llength $added] added, [dict size $touched] nets routed again."
global_route -end_incremental -allow_congestion

# Where the router stops on a pin without an access point, as in the repair
# ECO, that pin's nets are routed again, a few times at most.
set_thread_count $::env(NUM_CORES)
set log $::env(LOG_DIR)/6_0_eco_function.log
set attempt 0
while { 1 } {
  incr attempt
  if { ![catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_function_drc.rpt -verbose 1 } message] } {
    break
  }
  set pins {}
  if { [file readable $log] } {
    set handle [open $log r]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
  }
  if { $attempt >= 4 || [llength $pins] == 0 } {
    error "ECO function: detailed routing stopped: $message"
  }
  foreach {match name} $pins {
    set iterm [$block findITerm $name]
    if { $iterm eq "NULL" } {
      set iterm [$block findITerm [plain $name]]
    }
    if { $iterm eq "NULL" } {
      error "ECO function: no pin $name in the database after DRT-1231"
    }
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts $report "rerouted cell  [plain [[$iterm getInst] getName]] after DRT-1231"
    utl::warn FLW 443 "ECO function: nets of [[$iterm getInst] getName] routed again after DRT-1231."
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
close $report

# ============================================================================
# Results
# ============================================================================
# The repair steps read this database and its extraction as their start.
file mkdir $out
write_db $out/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef

# Scan chains
# The chain report of the placed base gains the two flops behind bit 2.
set source [open $::env(TOP_ECO_CHAINS) r]
set target [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
set last_name [plain [$last getName]]
set inserted 0
set shift 0
set lines [split [string trimright [read $source] "\n"] "\n"]
close $source
set chain_of_last -1
set chain -1
foreach line $lines {
  if { [regexp {^(\d+)\s} $line -> number] } {
    set chain $number
  } elseif { [regexp {^\s+\d+\s+\S+\s+(\S+)$} $line -> name] && [plain $name] eq $last_name } {
    set chain_of_last $chain
  }
}
foreach line $lines {
  if { [regexp {^(\d+)(\s+\S+\s+\S+\s+\S+\s+)(\d+)(\s.*)$} $line -> number middle count rest] } {
    set chain $number
    set shift 0
    if { $number == $chain_of_last } {
      set line [format "%s%s%d%s" $number $middle [expr { $count + 2 }] $rest]
    }
    puts $target $line
    continue
  }
  if { [regexp {^(\s+)(\d+) (\S+)(\s+)(\S+)$} $line -> lead index sense gap name] } {
    puts $target [format "%7d %-8s %s" [expr { $index + $shift }] $sense $name]
    if { [plain $name] eq $last_name } {
      set other [expr { $sense eq "true" ? "inverted" : "true" }]
      foreach flop $high polarity [list $other $sense] {
        incr shift
        puts $target [format "%7d %-8s %s" [expr { $index + $shift }] $polarity \
          [string map {[ \\[ ] \\]} [plain [$flop getName]]]]
        set inserted 1
      }
    }
    continue
  }
  puts $target $line
}
close $target
if { !$inserted } {
  error "ECO function: bit 2 of the overflow count is not in the chain report"
}
