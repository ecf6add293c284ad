# ----------------------------------------------------------------------------
# scan.tcl  Scan flop swap, test enables and chain stitching
# ----------------------------------------------------------------------------

# ============================================================================
# Instances kept off the chains
# ============================================================================
# The flow links the netlist flat, so the module of an instance is read back
# from the synthesized Verilog, where a kept module may carry a suffix such
# as csirx_sync$csirx.u_core_sync. Returns the hierarchical path of every
# instance of the named modules.
proc scan_module_paths { netlist top modules } {
  set children [dict create]
  set module ""
  set file [open $netlist r]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*module\s+(\\\S+|\w+)} $line -> name] } {
      set module [string trimleft $name "\\"]
      dict set children $module {}
    } elseif { $module ne ""
               && [regexp {^\s+(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\($} $line -> type name] } {
      dict lappend children $module [string trimleft $type "\\"] [string trimleft $name "\\"]
    }
  }
  close $file

  set paths {}
  set pending [list $top ""]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending module prefix]
    foreach {type name} [dict get $children $module] {
      set matched 0
      foreach pattern $modules {
        if { $type eq $pattern || [string match "${pattern}\$*" $type]
             || [string match "\$paramod\\${pattern}\\*" $type] } {
          set matched 1
        }
      }
      if { $matched } {
        lappend paths $prefix$name
      } elseif { [dict exists $children $type] } {
        lappend pending $type $prefix$name/
      }
    }
  }
  return $paths
}

proc scan_is_excluded { name paths } {
  foreach path $paths {
    if { [string first "$path/" $name] == 0 } {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Flop swap and test enables
# ============================================================================
# Every DFFHQNx<n> outside the excluded paths becomes SDFHx<n> of the same
# threshold voltage. Both have only QN, so the function is unchanged.
proc scan_twin { inst excluded } {
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt] } {
    return NULL
  }
  if { [scan_is_excluded [$inst getName] $excluded] } {
    return NULL
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
}

# Area in um2 that the swap will add
proc scan_swap_growth { excluded } {
  set block [ord::get_db_block]
  set growth 0
  foreach inst [$block getInsts] {
    set twin [scan_twin $inst $excluded]
    if { $twin ne "NULL" } {
      set master [$inst getMaster]
      incr growth [expr { ([$twin getWidth] - [$master getWidth]) * [$master getHeight] }]
    }
  }
  return [expr { $growth / double([$block getDefUnits]) / [$block getDefUnits] }]
}

# The master cannot be swapped in place (the pin counts differ), so each
# flop is built anew under its own name and the old one is removed.
proc scan_swap_flops { excluded enable_port } {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set twin [scan_twin $inst $excluded]
    if { $twin eq "NULL" } {
      if { [string match DFFHQN* [[$inst getMaster] getName]] } {
        incr kept
      }
      continue
    }

    set name [$inst getName]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    incr swapped
  }

  utl::info FLW 901 "Scan swap: $swapped flops to SDFH, $kept synchronizer flops kept."
  return $swapped
}

# Yosys ties each clock gate's test enable low. In shift every gate must
# pass the clock, so SE goes to the scan enable port.
proc scan_connect_clock_gates { enable_port } {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set gates 0
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set iterm [$inst findITerm SE]
      $iterm disconnect
      $iterm connect $enable
      incr gates
    }
  }
  utl::info FLW 902 "Scan enable: $gates clock gates on $enable_port."
  return $gates
}

# ============================================================================
# Clock domains
# ============================================================================
# A flop's domain is the net found by walking its clock back through clock
# gates, buffers and inverters: a clock port, or the output of a test clock
# mux at the top level.
proc scan_clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { 1 } {
    if { $net eq "NULL" } {
      return ""
    }
    if { [llength [$net getBTerms]] > 0 } {
      return [$net getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "" } {
      return [$net getName]
    }
    set cell [$driver getInst]
    set master_name [[$cell getMaster] getName]
    set lib_cell [lindex [get_lib_cells -quiet $master_name] 0]
    if { [string match ICG* $master_name] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { $lib_cell ne ""
               && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]) } {
      set net [[$cell findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# ============================================================================
# Chain order
# ============================================================================
# Each chain runs down one vertical strip of its domain's flops and back up
# the next, so both of its ends lie at the north edge. Inside a strip the
# flops are taken in bands of rows, alternately west and east.
proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_strip_order { flops band southward } {
  set keyed {}
  foreach flop $flops {
    lassign [scan_center $flop] x y
    set row_band [expr { $y / $band }]
    if { $southward } {
      set row_band [expr { -$row_band }]
    }
    set sweep [expr { ($row_band % 2) ? -$x : $x }]
    lappend keyed [list $row_band $sweep $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc scan_order_domain { flops chain_count band } {
  set by_x {}
  foreach flop $flops {
    lappend by_x [list [lindex [scan_center $flop] 0] $flop]
  }
  set by_x [lsort -integer -index 0 $by_x]

  set strips [expr { 2 * $chain_count }]
  set total [llength $by_x]
  set chains {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set order {}
    foreach strip [list [expr { 2 * $chain }] [expr { 2 * $chain + 1 }]] {
      set first [expr { $strip * $total / $strips }]
      set last [expr { ($strip + 1) * $total / $strips - 1 }]
      set members {}
      foreach item [lrange $by_x $first $last] {
        lappend members [lindex $item 1]
      }
      lappend order {*}[scan_strip_order $members $band [expr { $strip % 2 == 0 }]]
    }
    lappend chains $order
  }
  return $chains
}

# ============================================================================
# Stitching
# ============================================================================
proc scan_port_net { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm eq "NULL" } {
    utl::error FLW 903 "Scan port $port is not in the design."
  }
  return [$bterm getNet]
}

# The port's old driver, a tie cell from the RTL's constant, is removed.
proc scan_free_output { block port } {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set cell [$iterm getInst]
      $iterm disconnect
      if { [string match TIE* [[$cell getMaster] getName]] } {
        odb::dbInst_destroy $cell
      }
    }
  }
  return $net
}

proc scan_output_net { block flop } {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# A chain is a list {domain scan_in scan_out}, where domain is a pattern
# matched against the clock root. Chains of one domain share its flops in
# the order of the table. SDFH has only QN, so every stage inverts. A chain
# of odd length ends on an inverter and one of even length on a buffer, so
# that no chain inverts as a whole and no port hangs on a functional net.
proc scan_stitch { chains max_length band_um end_cells report } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set band [expr { round($band_um * [$block getDefUnits]) }]

  set domains {}
  foreach chain $chains {
    dict lappend domains [lindex $chain 0] [lrange $chain 1 2]
  }

  set members [dict create]
  foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    set root [scan_clock_root $inst]
    set found ""
    foreach domain [dict keys $domains] {
      if { [string match $domain $root] } {
        if { $found ne "" } {
          utl::error FLW 904 "Flop [$inst getName] on $root matches domains $found and $domain."
        }
        set found $domain
      }
    }
    if { $found eq "" } {
      utl::error FLW 905 "Flop [$inst getName] on clock $root has no chain."
    }
    dict lappend members $found $inst
  }

  set out [open $report w]
  puts $out [format "%-6s %-14s %-14s %-10s %6s %s" chain scan_in scan_out domain flops end]
  set index 0
  dict for {domain ports} $domains {
    if { ![dict exists $members $domain] } {
      utl::error FLW 906 "Domain $domain has no scan flops."
    }
    set orders [scan_order_domain [dict get $members $domain] [llength $ports] $band]
    foreach order $orders port_pair $ports {
      lassign $port_pair scan_in scan_out
      set length [llength $order]
      if { $length > $max_length } {
        utl::error FLW 907 "Chain $index ($scan_in) has $length flops, over $max_length."
      }

      set net [scan_port_net $block $scan_in]
      foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [scan_output_net $block $flop]
      }

      set end_master [lindex $end_cells [expr { $length % 2 == 0 }]]
      set cell [odb::dbInst_create $block [$db findMaster $end_master] "scan_out_driver_$index"]
      lassign [scan_center [lindex $order end]] x y
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect [scan_free_output $block $scan_out]

      puts $out [format "%-6s %-14s %-14s %-10s %6d %s" $index $scan_in $scan_out $domain \
        $length $end_master]
      set position 0
      foreach flop $order {
        puts $out [format "  %5d %-8s %s" $position \
          [expr { $position % 2 ? "inverted" : "true" }] [$flop getName]]
        incr position
      }
      utl::info FLW 908 "Scan chain $index: $length flops from $scan_in to $scan_out."
      incr index
    }
  }
  close $out
}
