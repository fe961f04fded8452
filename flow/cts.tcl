source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(INPUT_DB)

# both corners are repaired in one session, except the hold of the half_clk crossings (see below)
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

# half clock divider and test clock muxes
# on a leaf of the group 2 tree the divider clocked half_clk 1.9 ns after the core registers, and behind the test
# muxes the link and spi registers were 0.45 ns late and 0.25 ns early against group 0 in the shift mode. The
# divider's clock pin and the muxes' test inputs are therefore taken off before the tree, and each is later hung
# on the tree net of its group whose arrival brings its registers to the gated mean.
set half_mux u_core.u_clock_control.u_half_clk_mux.u_cell
set divider [[[[sta::sta_to_db_pin [get_pins $half_mux/A0]] getNet] getFirstOutput] getInst]
set divider_clock [$divider findITerm CLK]
set divider_root [$divider_clock getNet]
set divider_gate [[$divider_root getFirstOutput] getInst]
$divider_clock disconnect
set test_inputs {}
foreach mux {link spi half} {
  set iterm [sta::sta_to_db_pin [get_pins u_core.u_clock_control.u_${mux}_clk_mux.u_cell/A1]]
  dict set test_inputs $mux [list $iterm [[[$iterm getNet] getFirstOutput] getInst]]
  $iterm disconnect
}

# registers ahead of the gates
set core_root [[sta::sta_to_db_pin [get_pins u_pad_core_clk/p2c]] getNet]
set ungated_clocks {}
foreach name [sinks_below $core_root] {
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  if {![string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend ungated_clocks $iterm
    $iterm disconnect
  }
}

# the divider, its feedback inverter and the half_clk mux move beside the group 2 gate, so that the divider can be
# clocked from the root of that tree, since a long wire on the root slows the whole group (0.8 ns from the east strip)
set half_root [[sta::sta_to_db_pin [get_pins $half_mux/X]] getNet]
set feedback [[[[$divider findITerm D] getNet] getFirstOutput] getInst]
lassign [$divider_gate getLocation] gate_x gate_y
foreach inst [list $divider $feedback [[sta::sta_to_db_pin [get_pins $half_mux/X]] getInst]] {
  $inst setLocation $gate_x $gate_y
}
detailed_placement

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
    if {[load_count $net] >= 8} {
      continue
    }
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
# Each gated net gets a tree of its own, unbalanced against the others, so the earliest group gets a buffer at its
# root until every group's mean latency lies within the tolerance of the latest and of a floor. Clocked from the
# root of the group 2 tree, the divider still gave half_clk 4.07 ns at the slow corner, and the link registers behind
# their test mux reached 4.06 ns in the shift mode, so the floor brings the gated registers up to that latency rather
# than leave those sets 0.6 ns late.
for {set round 0} {$round < 40} {incr round} {
  set means {}
  foreach group {0 1 2} {
    lappend means $group [mean_latency [sinks_below [group_net $group]]]
  }
  puts "group mean latency: $means"
  set order [lsort -real -stride 2 -index 1 $means]
  set earliest [lindex $order 0]
  set latest [expr {max([lindex $order end], $::env(CTS_GATED_LATENCY))}]
  if {$latest - [lindex $order 1] < $::env(CTS_GROUP_TOLERANCE)} {
    break
  }
  set gate [[group_net $earliest] getFirstOutput]
  lassign [[$gate getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(CTS_GROUP_BUFFER) -net [get_nets [[group_net $earliest] getName]] \
    -buffer_name group_balance -net_name group_balance_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  estimate_parasitics -placement
}
set gated_sinks [concat {*}[lmap group {0 1 2} {sinks_below [group_net $group]}]]
set gated_mean [mean_latency $gated_sinks]
puts [format "gated registers, mean latency %.3f ns" $gated_mean]

# ungated registers
# the shift-phase counter must see every core cycle, so it sits ahead of the gates and got its clock 3 ns before
# the gated registers; it was taken off before the tree, and delay cells ahead of it bring it to the gated mean
foreach iterm $ungated_clocks {
  $iterm connect $core_root
}
estimate_parasitics -placement
set ungated [lmap iterm $ungated_clocks {$iterm getName}]
set ungated_pins [lmap name $ungated {get_pins $name}]
insert_buffer -buffer_cell $::env(CTS_GROUP_BUFFER) -load_pins $ungated_pins \
  -buffer_name ungated_drive -net_name ungated_drive_net
estimate_parasitics -placement
set step 0.5
for {set count 0} {$count < 12} {incr count} {
  set mean [mean_latency $ungated]
  if {$gated_mean - $mean < 0.5 * $step} {
    break
  }
  set drive [[[sta::sta_to_db_pin [lindex $ungated_pins 0]] getNet] getFirstOutput]
  insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -load_pins [get_pins [[$drive getInst] getName]/A] \
    -buffer_name ungated_delay -net_name ungated_delay_net
  estimate_parasitics -placement
  set step [expr {[mean_latency $ungated] - $mean}]
}

# Delay cells slow down more than the tree from the fast corner to the slow one, so with the slow corner matched the
# counter came 0.19 ns early at the fast corner. Buffers then split that error between the corners, as long as they
# reduce the sum of the two gaps; with both corners loaded the early arrivals are those of the fast corner.
set gated_early [mean_latency $gated_sinks min]
set step 0.2
for {set buffers 0} {$buffers < 8} {incr buffers} {
  set gap [expr {$gated_mean - [mean_latency $ungated] + $gated_early - [mean_latency $ungated min]}]
  if {$gap < 0.5 * $step} {
    break
  }
  set drive [[[sta::sta_to_db_pin [lindex $ungated_pins 0]] getNet] getFirstOutput]
  insert_buffer -buffer_cell $::env(CTS_GROUP_BUFFER) -load_pins [get_pins [[$drive getInst] getName]/A] \
    -buffer_name ungated_delay -net_name ungated_delay_net
  estimate_parasitics -placement
  set step [expr {$gap - ($gated_mean - [mean_latency $ungated] + $gated_early - [mean_latency $ungated min])}]
}
puts [format "ungated registers %s, %d delay cells and %d buffers" $ungated $count $buffers]
puts [format "ungated mean latency %.3f ns (gated %.3f), early %.3f ns (gated %.3f)" \
  [mean_latency $ungated] $gated_mean [mean_latency $ungated min] $gated_early]

# taps
# A pin goes on the tree net below its gate whose arrival, plus 0.05 ns for every 100 um to the pin, lies nearest the
# target. The root is the gate's own output, ahead of the balance buffers.
proc gate_net {gate} {
  return [[$gate findITerm GCLK] getNet]
}

proc hang {iterm root target} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] pin_x pin_y
  set best ""
  foreach net [tree_nets $root] {
    if {[load_count $net] >= 8} {
      continue
    }
    set driver [$net getFirstOutput]
    set arrival [latency [get_pins [$driver getName]]]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set cost [expr {abs($arrival + 0.0005 * $distance - $target) + 0.0001 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $best
  estimate_parasitics -placement

  # a buffer at the tap drives a long wire, which would otherwise slow the net's other sinks
  set pin [get_pins [$iterm getName]]
  if {$best_distance > 100} {
    lassign [[[$best getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_TAP_BUFFER) -load_pins $pin -buffer_name tap_drive -net_name tap_drive_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    estimate_parasitics -placement
  }

  # delay cells make up a tap that comes too early, each about 0.5 ns at the slow corner
  set step 0.5
  for {set count 0} {$count < 8} {incr count} {
    set arrival [latency $pin]
    if {$target - $arrival < 0.5 * $step} {
      break
    }
    insert_buffer -buffer_cell $::env(CTS_DELAY_CELL) -load_pins $pin -buffer_name tap_delay -net_name tap_delay_net
    estimate_parasitics -placement
    set step [expr {[latency $pin] - $arrival}]
  }
  puts [format "%s on %s, %.3f ns at the tap, %.3f ns at the pin for %.3f ns, %.0f um away, %d delay cells" \
    [$iterm getName] [$best getName] $best_arrival [latency $pin] $target $best_distance $count]
}

# the delay from the divider's clock pin to the half_clk registers is measured with the divider on the root of its
# group tree
set half_sinks [sinks_below $half_root]
$divider_clock connect [gate_net $divider_gate]
estimate_parasitics -placement
set offset [expr {[mean_latency $half_sinks] - [latency [get_pins [$divider_clock getName]]]}]
hang $divider_clock [gate_net $divider_gate] [expr {$gated_mean - $offset}]
puts [format "half_clk mean latency %.3f ns" [mean_latency $half_sinks]]

# in test mode a mux's registers follow its test input as they follow the functional input in the func mode
dict for {mux entry} $test_inputs {
  lassign $entry iterm gate
  set root [gate_net $gate]
  set cell u_core.u_clock_control.u_${mux}_clk_mux.u_cell
  set sinks [sinks_below [[sta::sta_to_db_pin [get_pins $cell/X]] getNet]]
  set reference [latency [get_pins $cell/A0]]
  if {$reference eq ""} {
    set reference [latency [get_pins $cell/X]]
  }
  hang $iterm $root [expr {$gated_mean - ([mean_latency $sinks] - $reference)}]
}

detailed_placement
estimate_parasitics -placement
report_clock_skew

# timing repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# output port data
# the forwarded clock leaves its pad 0.3 ns after the data at the fast corner, since the pads rise slower than they
# fall, so each output's data passes delay cells ahead of its pad; they are added after the setup repair, which
# would take them out again, and kept from the hold repair
foreach pad [get_cells {u_pad_out_start u_pad_out_data_*}] {
  foreach cell $::env(CTS_OUTPUT_DELAY_CELLS) {
    insert_buffer -buffer_cell $cell -load_pins [get_pins [get_full_name $pad]/c2p] \
      -buffer_name output_delay -net_name output_delay_net
  }
}
set_dont_touch [get_cells output_delay*]
estimate_parasitics -placement

# scan_en is left free for hold repair, so that the shift paths into the scan inputs are repaired as well
unset_case_analysis [get_ports scan_en]

# with two corners loaded the forwarded out_clk mixes their latencies, so output hold is judged one corner at a time
set_false_path -hold -to [get_ports {out_start out_data[*]}]

# With two corners loaded half_clk also takes the slow corner's latency up to its divider at the fast corner, 1.3 ns
# too late. The repair then put 3 ns of delay cells on crossings from core_clk, which broke setup in the capture
# mode, so the crossings are left to a repair with the fast corner alone.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks half_clk]
set_false_path -hold -from [get_clocks half_clk] -to [get_clocks core_clk]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(STAGE_DIR)/electrical.rpt
write_stage

# half_clk crossings
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $::env(STAGE_DIR)/crossings.log \
  $::env(FLOW_DIR)/cts_crossings.tcl >@ stdout 2>@ stderr

# test-mode hold, one mode and corner a session
foreach mode {shift capture} {
  foreach corner {fast slow} {
    exec env MODE=$mode CORNER=$corner openroad -no_init -no_splash -exit -threads $::env(THREADS) \
      -log $::env(STAGE_DIR)/hold_${mode}_$corner.log $::env(FLOW_DIR)/cts_test_modes.tcl >@ stdout 2>@ stderr
  }
}
