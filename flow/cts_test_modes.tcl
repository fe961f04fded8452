source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(STAGE_DIR)/rockjumper.odb
read_corner $::env(CORNER)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
source $::env(FLOW_DIR)/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# test clock taps
# In test mode each clock mux passes a group clock to the link, spi or half_clk registers. Its test input is hung on
# that group's tree where the registers, timed through the mux, reach the mean latency of the gated registers. The
# inputs wait on the gates' outputs, whose long wires slow the groups, so the mean is taken with all inputs off and
# each input is measured on its gate alone.
if {[info exists ::env(TEST_CLOCK_TAPS)]} {
  set test_inputs {}
  foreach mux [get_cells u_core.u_clock_control.u_*_clk_mux.u_cell] {
    set iterm [sta::sta_to_db_pin [get_pins [get_full_name $mux]/A1]]
    lappend test_inputs $iterm [$iterm getNet]
    $iterm disconnect
  }
  estimate_parasitics -placement
  set gated_sinks [concat {*}[lmap group {0 1 2} {sinks_below [group_net $group]}]]
  set gated_mean [mean_latency $gated_sinks]
  foreach {iterm root} $test_inputs {
    $iterm connect $root
    estimate_parasitics -placement
    set sinks [sinks_below [[[$iterm getInst] findITerm X] getNet]]
    hang $iterm $root $gated_mean $sinks
  }
  detailed_placement
  estimate_parasitics -placement

  # falling-edge registers behind the muxes
  # The taps match the rising source edge. The core clock pad falls 0.8 ns slower than it rises, and behind the
  # inverter of spi_miso's register the tree passes the opposite edges to those of the gated trees, so in capture
  # that register's falling-edge clock came 0.64 ns ahead of the lockup latches' at the slow corner (run 027).
  # Buffers ahead of its inverter bring it to within 0.3 ns, half the skew limit, of the latches' mean. A delay
  # cell overshot by 0.24 ns, and buffers track the tree between the corners. Both arrivals include the falling
  # source edge's time, and the register's active edge rises at its pin. Each buffer also delays the register in
  # the shift mode, where the sign-off's port skew reads it against the other port registers of shift_clk0
  # (0.655 ns allowed): four buffers, which matched the latches' mean, took it to 0.747 ns there (run 028), so the
  # step stops at the fewest buffers that meet the capture-mode bound.
  set latch_arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm GATE_N]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      lappend latch_arrivals [get_property [get_pins [$enable getName]] arrival_max_fall]
    }
  }
  set latch_mean [expr {[tcl::mathop::+ {*}$latch_arrivals] / [llength $latch_arrivals]}]
  proc rising_mean {pins} {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  foreach mux [get_cells u_core.u_clock_control.u_*_clk_mux.u_cell] {
    set root [[sta::sta_to_db_pin [get_pins [get_full_name $mux]/X]] getNet]
    foreach iterm [$root getITerms] {
      set inverter [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_inv* [[$inverter getMaster] getName]]} {
        continue
      }
      set registers [lmap name [sinks_below [[$inverter findITerm Y] getNet]] {get_pins $name}]
      set buffers 0
      while {$buffers < 8 && $latch_mean - [rising_mean $registers] > 0.3} {
        puts [format "%s: %d buffers, falling edge at %.3f ns" [$inverter getName] $buffers [rising_mean $registers]]
        insert_buffer -buffer_cell $::env(CTS_GROUP_BUFFER) -load_pins [get_pins [$inverter getName]/A] \
          -buffer_name falling_delay -net_name falling_delay_net
        estimate_parasitics -placement
        incr buffers
      }
      puts [format "%s: %d buffers, falling edge at %.3f ns, lockup latches at %.3f ns" [$inverter getName] \
        $buffers [rising_mean $registers] $latch_mean]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# hold in a test mode at one corner
# scan_en may change right after a core edge at the pin, ahead of the tree's latency, so the paths into the scan
# enables need delay that the func repair, with scan_en held, never sees
report_worst_slack -min
repair_timing -hold -hold_margin $::env(TEST_HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_stage
