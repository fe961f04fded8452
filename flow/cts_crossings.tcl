source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(STAGE_DIR)/rockjumper.odb
read_corner $::env(CORNER)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# hold at one corner
# Everything else was repaired with both corners, so this repair meets the crossings between core_clk and half_clk.
# It runs at each corner, since half_clk comes up to 0.9 ns after core_clk at the slow corner.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min

# hold buffer share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_cells
  }
}
set report [open $::env(STAGE_DIR)/cts.rpt w]
puts $report [format "clock buffers %d" $clock_cells]
puts $report [format "hold buffers %d, %.0f um2, %.2f%% of the cell area %.0f um2" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $report
puts [exec cat $::env(STAGE_DIR)/cts.rpt]

write_stage
