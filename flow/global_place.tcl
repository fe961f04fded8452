source $::env(FLOW_DIR)/common.tcl
load_stage
read_constraints

# every endpoint timed
check_setup -verbose
if {![check_setup -verbose -unconstrained_endpoints]} {
  error "unconstrained endpoints"
}

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 $::env(GPL_LAYER_ADJUSTMENT)

# ties next to their loads
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */sg13g2_tiehi/L_HI]

set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
global_placement {*}$options

# scan chains are stitched by location here once the chain script exists
if {$::env(SCAN_STITCH) ne ""} {
  source $::env(SCAN_STITCH)
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage
