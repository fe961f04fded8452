source $::env(FLOW_DIR)/common.tcl
load_stage
read_constraints

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# the scan enable and the test-mode register stay free during electrical repair, so that the scan enable
# tree and the nets that only test mode uses (reset bypass, test clock muxes) are buffered as well
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_pins u_core.u_control_registers.u_test_mode_reg/Q]
repair_design
set_case_analysis 0 [get_pins u_core.u_control_registers.u_test_mode_reg/Q]
detailed_placement
write_db $::env(STAGE_DIR)/resized.odb

# setup repair on legal positions
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# repair_timing can leave series strings of rebuffer cells, which are removed and the paths repaired again
proc rebuffer_chains {minimum} {
  set next [dict create]
  set fed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set fed [[lindex $loads 0] getName] 1
    }
  }
  set names {}
  dict for {head link} $next {
    if {[dict exists $fed $head]} {
      continue
    }
    set chain [list $head]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= $minimum} {
      lappend names {*}$chain
    }
  }
  return $names
}

# an empty list would make remove_buffers strip every buffer
set chained [rebuffer_chains 3]
puts "rebuffer cells in chains: [llength $chained]"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -max_iterations 1000 -verbose
  puts "rebuffer cells in chains after the second repair: [llength [rebuffer_chains 3]]"
}
detailed_placement
write_db $::env(STAGE_DIR)/repaired.odb

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set report $::env(STAGE_DIR)/place.rpt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match sg13g2_buf_* [$master getName]]} {
      incr buffers
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}

set slack [expr {[sta::worst_slack_cmd max] * 1e9}]
set out [open $report w]
puts $out [format "core %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $out [format "cells %d (buffers %d), cell area %.0f um2, macro area %.0f um2" $cells $buffers $cell_area $macro_area]
puts $out [format "utilization %.1f%% of the core, %.1f%% of the rows" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / $row_area}]]
puts $out [format "worst setup slack %.3f ns" $slack]
puts $out [format "total negative slack %.3f ns" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
close $out
puts [exec cat $report]
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $::env(STAGE_DIR)/setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

save_image -resolution 4 $::env(STAGE_DIR)/rockjumper.png

write_stage
