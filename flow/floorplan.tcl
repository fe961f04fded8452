source $::env(FLOW_DIR)/common.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
foreach macro $::env(MACROS) {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# the kit has no bond pad view
read_lef $::env(PLATFORM_DIR)/lef/$::env(BONDPAD_MASTER).lef

read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# buffers from abc go; repair adds what placement needs
remove_buffers

report_design_area
write_db $::env(STAGE_DIR)/netlist.odb
