source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(INPUT_DB)
define_corners slow fast
read_corner slow 1
read_corner fast 1
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5
set block [ord::get_db_block]

proc report_slack {label} {
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
}

# parasitics of the routed wires
# the kit's rules and cut resistances, which the platform's set lowers by a factor of ten on the vias
foreach {layer ohms} $::env(EXTRACT_CUT_OHMS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(STAGE_DIR)/routed.spef

# the slow corner takes the maximum capacitance and the fast one the minimum, by a factor on the unit
set spef [open $::env(STAGE_DIR)/routed.spef]
set text [read $spef]
close $spef
foreach {corner scale} $::env(EXTRACT_CAP_SCALE) {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "no capacitance unit in routed.spef"
  }
  set spef [open $::env(STAGE_DIR)/routed_$corner.spef w]
  puts -nonewline $spef $scaled
  close $spef
  read_spef -corner $corner $::env(STAGE_DIR)/routed_$corner.spef
}

# as after the tree, output hold and the half_clk crossings are judged one corner at a time
set_false_path -hold -to [get_ports {out_start out_data[*]}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks half_clk]
set_false_path -hold -from [get_clocks half_clk] -to [get_clocks core_clk]
report_slack "routed"

# cells and connections before the repair
proc pins_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set location [dict create]
foreach inst [$block getInsts] {
  dict set location [$inst getName] [list [$inst getMaster] {*}[$inst getLocation]]
}
set connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set connections [$net getName] [pins_of $net]
  }
}

# repair on the routed database
remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_iterations $::env(GRT_MAX_ITERATIONS)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# The wires of every net on a new, resized or moved cell are routed again, and so are those of every net
# whose pins changed, as where a removed buffer joined two nets.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $connections [$net getName]] || [dict get $connections [$net getName]] ne [pins_of $net]} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set now [list [$inst getMaster] {*}[$inst getLocation]]
  if {[dict exists $location [$inst getName]] && [dict get $location [$inst getName]] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $touched]"
global_route -end_incremental

detailed_route -verbose 1 -output_drc $::env(STAGE_DIR)/drc.rpt
filler_placement -prefix FILLER_ $::env(FILL_CELLS)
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
check_placement -verbose
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]

# reports
set markers 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
  set drc [open $::env(STAGE_DIR)/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set report [open $::env(STAGE_DIR)/eco.rpt w]
puts $report "nets routed again [dict size $touched]"
puts $report "router DRC markers $markers"
puts $report "antenna violations $antennas"
close $report
puts [exec cat $::env(STAGE_DIR)/eco.rpt]

write_stage
