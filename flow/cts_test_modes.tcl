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
