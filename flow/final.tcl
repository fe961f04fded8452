source $::env(FLOW_DIR)/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# views
# the database and the DEF are written ahead of extraction, which drops the router's patches
global_connect
check_placement -verbose
write_def $::env(STAGE_DIR)/rockjumper.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_DIR)/rockjumper.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(STAGE_DIR)/rockjumper_power.v
write_sdc -no_timestamp $::env(STAGE_DIR)/rockjumper.sdc
write_stage

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_DIR)/rockjumper.spef
