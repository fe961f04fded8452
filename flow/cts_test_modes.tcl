source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(STAGE_DIR)/rockjumper.odb
read_corner $::env(CORNER)
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# hold in a test mode at one corner
# scan_en may change right after a core edge at the pin, ahead of the tree's latency, so the paths into the scan
# enables need delay that the func repair, with scan_en held, never sees
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_stage
