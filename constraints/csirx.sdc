# ----------------------------------------------------------------------------
# csirx.sdc  Top-level constraints for func and shift
# ----------------------------------------------------------------------------

# ============================================================================
# Mode
# ============================================================================
# Sign-off sets SIGNOFF_MODE to func or shift. The flow sets none and gets the
# functional clocks with test_mode and scan_en free, so that its hold repair
# also sees the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set timing_mode $::env(SIGNOFF_MODE)
} else {
  set timing_mode flow
}

set core_period 1176
set trio_period 2333
set apb_period  5000
set scan_period 10000
array set domain_period [list core $core_period tw0 $trio_period tw1 $trio_period tw2 $trio_period pclk $apb_period]

# ============================================================================
# Clocks
# ============================================================================
if {$timing_mode eq "shift"} {
  create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
  set_clock_uncertainty -setup 150 [get_clocks scan_clk]
  set_clock_uncertainty -hold  10  [get_clocks scan_clk]
  array set domain_clock {core scan_clk tw0 scan_clk tw1 scan_clk tw2 scan_clk pclk scan_clk}
} else {
  create_clock -name core_clk -period $core_period [get_ports core_clk]
  create_clock -name tw0      -period $trio_period [get_ports tw0_clk]
  create_clock -name tw1      -period $trio_period [get_ports tw1_clk]
  create_clock -name tw2      -period $trio_period [get_ports tw2_clk]
  create_clock -name pclk     -period $apb_period  [get_ports pclk]
  set_clock_uncertainty -setup 35  [get_clocks core_clk]
  set_clock_uncertainty -setup 70  [get_clocks {tw0 tw1 tw2}]
  set_clock_uncertainty -setup 150 [get_clocks pclk]
  set_clock_uncertainty -hold  10  [all_clocks]
  array set domain_clock {core core_clk tw0 tw0 tw1 tw1 tw2 tw2 pclk pclk}
}

# ============================================================================
# Test controls
# ============================================================================
if {$timing_mode eq "func"} {
  # Functional operation selects the functional clock and synchronized reset
  set_case_analysis 0 [get_ports test_mode]
  # Functional operation keeps every chain in capture, so shift is off
  set_case_analysis 0 [get_ports scan_en]
}
if {$timing_mode eq "shift"} {
  # Scan runs every domain on scan_clk and passes the reset pins through
  set_case_analysis 1 [get_ports test_mode]
  # The tester holds every reset pin inactive through shift and capture,
  # so the bypass carries no transition to the flops of any domain
  set_case_analysis 1 [get_ports {core_rst_n tw0_rst_n tw1_rst_n tw2_rst_n presetn}]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# Common-path credit
set ::sta_crpr_enabled 1

# Port budgets count from the mean arrival at the top's own registers. Flat
# timing also sees the tiles' registers, so it names the top's reference
# pins in port_reference.
source /opt/signoff/sdc.tcl
foreach domain {core tw0 tw1 tw2 pclk} {
  set clock $domain_clock($domain)
  if {[info exists ::port_reference] && [dict exists $::port_reference $clock]} {
    set outside($domain) [list -clock $clock -reference_pin [get_pins [dict get $::port_reference $clock]]]
  } else {
    set outside($domain) [at_mean_arrival $clock]
  }
}

set apb_inputs  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
set apb_outputs {apb_prdata[*] apb_pready apb_pslverr}

if {$timing_mode eq "shift"} {

  # ==========================================================================
  # Ports in shift
  # ==========================================================================
  # The tester drives and strobes every port on scan_clk, with 40% of the
  # shift period outside the block on each side.
  set test_share [expr {round(0.4 * $scan_period)}]
  set test_inputs  [get_ports [concat {ppi*_data[*] ppi*_valid scan_en scan_in[*]} $apb_inputs]]
  set test_outputs [get_ports [concat {px*_* irq scan_out[*]} $apb_outputs]]

  set_input_delay  {*}$outside(core) -max $test_share $test_inputs
  set_input_delay  {*}$outside(core) -min 0           $test_inputs
  set_output_delay {*}$outside(core) -max $test_share $test_outputs
  set_output_delay {*}$outside(core) -min 0           $test_outputs

} else {

  # ==========================================================================
  # Trios
  # ==========================================================================
  # The PHY's words are timed at the pin against the word clock, with no
  # reference to the clock tree, as the PHY sits next to the PPI pins.
  foreach trio {0 1 2} {
    set ppi_ports [get_ports "ppi${trio}_data[*] ppi${trio}_valid"]
    set_input_delay -clock tw$trio -max 930 $ppi_ports
    set_input_delay -clock tw$trio -min 120 $ppi_ports
  }

  # ==========================================================================
  # Pixel streams
  # ==========================================================================
  set_output_delay {*}$outside(core) -max 530 [get_ports {px*_*}]
  set_output_delay {*}$outside(core) -min 0   [get_ports {px*_*}]

  # ==========================================================================
  # APB and interrupt
  # ==========================================================================
  set_input_delay  {*}$outside(pclk) -max 2500 [get_ports $apb_inputs]
  set_input_delay  {*}$outside(pclk) -min 0    [get_ports $apb_inputs]
  set_output_delay {*}$outside(pclk) -max 2500 [get_ports $apb_outputs]
  set_output_delay {*}$outside(pclk) -min 0    [get_ports $apb_outputs]
  set_output_delay {*}$outside(pclk) -max 2750 [get_ports irq]
  set_output_delay {*}$outside(pclk) -min 0    [get_ports irq]

  # ==========================================================================
  # Test ports
  # ==========================================================================
  # Outside shift the chain ends carry no data, so they get a nominal 10%
  # outside share against their own domain's clock, and their real budget is
  # the shift one. A larger share would have a far tile's chain input miss a
  # core period by the wire across the die.
  set chain_domains {core core core core core core core core core core core core tw0 tw1 tw2 pclk}
  for {set chain 0} {$chain < 16} {incr chain} {
    set domain      [lindex $chain_domains $chain]
    set chain_share [expr {round(0.1 * $domain_period($domain))}]
    set_input_delay  {*}$outside($domain) -max $chain_share [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$outside($domain) -min 0            [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside($domain) -max $chain_share [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside($domain) -min 0            [get_ports "scan_out\[$chain\]"]
  }

  # The flow leaves scan_en free. It is timed against core_clk alone, and
  # reaches the other domains' flops as a core_clk crossing under the one
  # period bound. Timed against pclk as well, it took the slow clock's input
  # delay into every core flop and read -782 ps at placement.
  if {$timing_mode eq "flow"} {
    set enable_share [expr {round(0.1 * $core_period)}]
    set_input_delay {*}$outside(core) -max $enable_share [get_ports scan_en]
    set_input_delay {*}$outside(core) -min 0             [get_ports scan_en]
  }
}

# ============================================================================
# Resets
# ============================================================================
# Every reset pin is asynchronous to every clock. In func it reaches only its
# synchronizer and is bounded by one core period, as the crossings are. In
# shift the pins are held inactive, so these exceptions match nothing there.
set reset_ports [get_ports {core_rst_n tw0_rst_n tw1_rst_n tw2_rst_n presetn}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# A release may leave a first stage metastable and the second stage resolves
# it, so the pins carry no hold or removal check
set_false_path -hold -from $reset_ports

# apb_pready falls with presetn through the clear of the APB reset
# synchronizer, which is not a timed arc. The flow, with test_mode free, also
# sees the pin through the synchronizer's test bypass, which exists only in
# shift, where the pin is held inactive.
if {$timing_mode eq "flow"} {
  set_false_path -from [get_ports presetn] -to [get_ports apb_pready]
}

# ============================================================================
# Crossings
# ============================================================================
# Gray pointers, reset views and the configuration and event handshakes
# cross between core_clk and each trio clock and pclk. Each path is bounded
# by the shorter period, which is the core period for every pair, and the
# synchronizers make hold meaningless. Shift has a single clock.
if {$timing_mode ne "shift"} {
  foreach other {tw0 tw1 tw2 pclk} {
    foreach {launch capture} [list $other core_clk core_clk $other] {
      # Asynchronous crossing bounded by one core period
      set_max_delay -ignore_clock_latency $core_period -from [get_clocks $launch] -to [get_clocks $capture]
      # Synchronizer capture of an asynchronous crossing has no hold
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
