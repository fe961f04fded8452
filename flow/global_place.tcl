source $::env(FLOW_DIR)/common.tcl
load_stage
read_constraints

# every endpoint timed
# a forwarded clock's output port is an endpoint without an output delay, as is every port that carries a clock
check_setup -verbose
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      lappend clock_ports [get_full_name $source]
    }
  }
}
set unconstrained {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach object [lrange $finding 1 end] {
    if {$object ni $clock_ports} {
      lappend unconstrained $object
    }
  }
}
if {[llength $unconstrained]} {
  puts "unconstrained endpoints: [lrange $unconstrained 0 19]"
  error "[llength $unconstrained] unconstrained endpoints"
}

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 $::env(GPL_LAYER_ADJUSTMENT)

# ties next to their loads
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */sg13g2_tiehi/L_HI]

# the board side of each pad carries the board load and is never buffered, also not by the timing-driven placer
foreach bterm [[ord::get_db_block] getBTerms] {
  set_dont_touch [get_nets [[$bterm getNet] getName]]
}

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
