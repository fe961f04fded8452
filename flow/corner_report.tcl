source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(INPUT_DB)
read_corner $::env(CORNER)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# one corner a session, since with two the forwarded and divided clocks mix their latencies
if {$::env(PARASITICS) eq "global_route"} {
  estimate_parasitics -global_routing
} else {
  read_spef $::env(PARASITICS)
}

set report [open $::env(STAGE_DIR)/timing_$::env(CORNER).rpt w]
puts $report [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $::env(CORNER) \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
close $report
puts [exec cat $::env(STAGE_DIR)/timing_$::env(CORNER).rpt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/setup_$::env(CORNER).rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/hold_$::env(CORNER).rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical_$::env(CORNER).rpt
