source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(INPUT_DB)

# hold is repaired at both corners in one session, which gives half_clk the slow latency up to its divider at the fast
# corner too and so repairs a little more there than a fast session alone would see
define_corners slow fast
read_corner slow 1
read_corner fast 1
read_constraints

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal Metal2-Metal5
estimate_parasitics -placement

# sram clock pins
# the tree builder would give the SRAMs a shallow macro tree of their own, about 1 ns ahead of the registers, so
# their clock pins are taken off before the tree and hung on the register tree one level above the leaves
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend sram_clocks $iterm [$iterm getNet]
        $iterm disconnect
      }
    }
  }
}

# clock tree
repair_clock_inverters
set roots [get_pins {u_pad_core_clk/p2c u_core.u_clock_control.g_group[*].u_group_gate.u_cell/GCLK
  u_core.u_clock_control.u_*_clk_mux.u_cell/X}]
set clock_nets [lmap pin $roots {[[sta::sta_to_db_pin $pin] getNet] getName}]

# the tree builder moves the gate or mux that drives a listed net to the middle of its sinks, up to 900 um from its
# enable or divider (half_clk then arrived 3 ns after core_clk), so the drivers are held in place during the tree
set drivers {}
foreach pin $roots {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend drivers $inst
  }
}

# the tree starts at the pads' core side, since the board side is dont_touch, and every gated net is listed
# dummy loads are left out, because with two corners the builder finds no master for them (CTS-0118)
set options [list -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -clk_nets [join $clock_nets " "] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
if {$::env(CTS_APPLY_NDR) ne ""} {
  lappend options -apply_ndr $::env(CTS_APPLY_NDR)
}
clock_tree_synthesis {*}$options
foreach inst $drivers {
  $inst setPlacementStatus PLACED
}

# nets that feed leaf buffers, below a root
proc branch_nets {net} {
  set branches {}
  set feeds_leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      set feeds_leaf 1
    } elseif {[string match clkbuf_* [$inst getName]]} {
      lappend branches {*}[branch_nets [[$inst findITerm X] getNet]]
    }
  }
  if {$feeds_leaf} {
    lappend branches $net
  }
  return $branches
}

foreach {iterm root} $sram_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  foreach net [branch_nets $root] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "no branch of [$root getName] for [$iterm getName]"
  }
  $iterm connect $nearest
  puts [format "sram clock %s on %s, %.0f um from its driver" [$iterm getName] [$nearest getName] \
    [expr {double($best) / [$block getDbUnitsPerMicron]}]]
}

detailed_placement
write_db $::env(STAGE_DIR)/tree.odb

# propagated clocks
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# group balance
# each gated net gets a tree of its own, unbalanced against the others, so the earliest group gets a buffer at its
# root until every group's mean latency lies within the tolerance of the latest
for {set round 0} {$round < 20} {incr round} {
  set means {}
  foreach group {0 1 2} {
    lappend means $group [mean_latency [sinks_below [group_net $group]]]
  }
  puts "group mean latency: $means"
  set order [lsort -real -stride 2 -index 1 $means]
  set earliest [lindex $order 0]
  if {[lindex $order end] - [lindex $order 1] < $::env(CTS_GROUP_TOLERANCE)} {
    break
  }
  set gate [[group_net $earliest] getFirstOutput]
  lassign [[$gate getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(CTS_GROUP_BUFFER) -net [get_nets [[group_net $earliest] getName]] \
    -buffer_name group_balance -net_name group_balance -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_clock_skew

# timing repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# scan_en is left free for hold repair, so that the shift paths into the scan inputs are repaired as well
unset_case_analysis [get_ports scan_en]

# with two corners loaded the forwarded out_clk mixes their latencies, so output hold is judged one corner at a time
set_false_path -hold -to [get_ports {out_start out_data[*]}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# hold buffer share
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
set clock_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
  if {[string match clkbuf* [$inst getName]]} {
    incr clock_cells
  }
}
set report [open $::env(STAGE_DIR)/cts.rpt w]
puts $report [format "clock buffers %d" $clock_cells]
puts $report [format "hold buffers %d, %.0f um2, %.2f%% of the cell area %.0f um2" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
close $report
puts [exec cat $::env(STAGE_DIR)/cts.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt

write_stage
