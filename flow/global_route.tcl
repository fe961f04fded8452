source $::env(FLOW_DIR)/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5

# tracks on the cells' grid, made with the floorplan
set block [ord::get_db_block]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [[$block getTech] findLayer $layer]]
  set x [$grid getGridX]
  set y [$grid getGridY]
  set pitch_x [expr {([lindex $x 1] - [lindex $x 0]) / double([$block getDbUnitsPerMicron])}]
  set pitch_y [expr {([lindex $y 1] - [lindex $y 0]) / double([$block getDbUnitsPerMicron])}]
  if {$pitch_x != 0.48 || $pitch_y != 0.42} {
    error "$layer tracks at $pitch_x x $pitch_y um"
  }
}

# board nets
# each bond pad abuts its I/O pad's pin on Metal2 to TopMetal2, so the router leaves the nets between them alone
foreach bterm [$block getBTerms] {
  [$bterm getNet] setSpecial
}

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

estimate_parasitics -global_routing
set report [open $::env(STAGE_DIR)/global_route.rpt w]
puts $report [format "setup WNS %.3f ns, TNS %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $report [format "hold WNS %.3f ns, TNS %.3f ns" \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
close $report
puts [exec cat $::env(STAGE_DIR)/global_route.rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
write_guides $::env(STAGE_DIR)/rockjumper.guide

write_stage
