source $::env(FLOW_DIR)/common.tcl
load_stage
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# names
# a buffer inserted with one name for its instance and its net gives a Verilog wire and a cell of the same name,
# which Yosys refuses, so such nets take a suffix
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# supplies of late cells
# global_connect leaves out cells marked dont_touch, such as the output delay cells, so the mark is lifted for it
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "supply pins of [llength $held] dont_touch cells joined"

# supply ports
# each supply net is a port of the chip on the bond pads of its supply pads, where the board feeds it
set top_layer [[$block getTech] findLayer TopMetal2]
foreach net_name {VDD VSS IOVDD IOVSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set pins 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(BONDPAD_MASTER)} {
      set box [$inst getBBox]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
      incr pins
    }
  }
  if {$pins == 0} {
    error "no bond pad on $net_name"
  }
  puts "$net_name port on $pins bond pads"
}

# views
# the database and the DEF are written ahead of extraction, which drops the router's patches
check_placement -verbose
write_def $::env(STAGE_DIR)/rockjumper.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_DIR)/rockjumper.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(STAGE_DIR)/rockjumper_power.v
write_sdc -no_timestamp $::env(STAGE_DIR)/rockjumper.sdc
write_stage

# parasitics
# the kit's extraction rules and resistance per cut, as in the routed repair
foreach {layer ohms} $::env(EXTRACT_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(STAGE_DIR)/rockjumper.spef

# the slow corner takes the maximum capacitance and the fast one the minimum, by a factor on the unit
set spef [open $::env(STAGE_DIR)/rockjumper.spef]
set text [read $spef]
close $spef
foreach {corner scale} $::env(EXTRACT_CAP_SCALE) {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "no capacitance unit in rockjumper.spef"
  }
  set spef [open $::env(STAGE_DIR)/rockjumper_$corner.spef w]
  puts -nonewline $spef $scaled
  close $spef
}
