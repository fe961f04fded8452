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
# their clock pins are taken off before the tree and hung on the register tree after it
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
# In the shift mode the divider is a scan register of group 2 and must lie within the port skew limit of that group,
# while in the func mode it leads the half_clk registers by its own delay, the mux's and the half_clk tree's. Its
# clock pin is therefore taken off before the tree and later hung on the group 2 tree (see below). The muxes' test
# inputs are taken off as well and hung in a session of the capture mode, where their registers are timed through
# them.
set half_mux u_core.u_clock_control.u_half_clk_mux.u_cell
set divider [[[[sta::sta_to_db_pin [get_pins $half_mux/A0]] getNet] getFirstOutput] getInst]
set divider_clock [$divider findITerm CLK]
set divider_gate [[[$divider_clock getNet] getFirstOutput] getInst]
$divider_clock disconnect
set test_inputs {}
foreach mux [get_cells u_core.u_clock_control.u_*_clk_mux.u_cell] {
  set iterm [sta::sta_to_db_pin [get_pins [get_full_name $mux]/A1]]
  lappend test_inputs $iterm [[[$iterm getNet] getFirstOutput] getInst]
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

# half_clk registers
# The divider, its feedback inverter and the half_clk mux move among the half_clk registers, so that the half_clk
# tree is short. Beside the group 2 gate, 600 um from those registers, the divider had to lead them by 2.4 ns. The
# half_clk reset synchronizer sat in the clock control, as far from the serializer, and moves beside it too.
set half_root [[sta::sta_to_db_pin [get_pins $half_mux/X]] getNet]
set half_registers [lmap name [sinks_below $half_root] {[sta::sta_to_db_pin [get_pins $name]] getInst}]
set places_x [lsort -integer [lmap inst $half_registers {lindex [$inst getLocation] 0}]]
set places_y [lsort -integer [lmap inst $half_registers {lindex [$inst getLocation] 1}]]
set middle_x [lindex $places_x [expr {[llength $places_x] / 2}]]
set middle_y [lindex $places_y [expr {[llength $places_y] / 2}]]
set feedback [[[[$divider findITerm D] getNet] getFirstOutput] getInst]
set half_mux_cell [[sta::sta_to_db_pin [get_pins $half_mux/X]] getInst]
set moved [list $divider $feedback $half_mux_cell]
foreach inst $half_registers {
  lassign [$inst getLocation] x y
  if {abs($x - $middle_x) + abs($y - $middle_y) > 200 * [$block getDbUnitsPerMicron]} {
    lappend moved $inst
  }
}
foreach inst $moved {
  $inst setLocation $middle_x $middle_y
}
detailed_placement
estimate_parasitics -placement

# the divider's scan path leaves through a buffer, since a long wire on its output slowed half_clk by 1 ns
set far_loads {}
foreach iterm [[[$divider findITerm Q] getNet] getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni [list $feedback $half_mux_cell]} {
    lappend far_loads [get_pins [$iterm getName]]
  }
}
insert_buffer -buffer_cell $::env(CTS_GROUP_BUFFER) -load_pins $far_loads -buffer_name divider_drive \
  -net_name divider_drive_net -location [list [expr {double($middle_x) / [$block getDbUnitsPerMicron]}] \
  [expr {double($middle_y) / [$block getDbUnitsPerMicron]}]]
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

# registers on branch nets
# The tree builder leaves a few registers on nets that also feed clock buffers, up to 560 um from their driver, and
# one such clock pin broke the slew limit. Each gets a buffer of the tree's own type beside it, as a leaf would.
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match *gcp* [[[$iterm getInst] getMaster] getName]]} {
    dict set register_clocks [$iterm getName] $iterm
  }
}
set dbu [$block getDbUnitsPerMicron]
set branch_registers 0
foreach name $clock_nets {
  foreach net [tree_nets [$block findNet $name]] {
    set master ""
    set registers {}
    foreach iterm [$net getITerms] {
      if {[string match clkbuf_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
      } elseif {[dict exists $register_clocks [$iterm getName]]} {
        lappend registers $iterm
      }
    }
    if {$master eq ""} {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $master -load_pins [get_pins [$iterm getName]] -buffer_name branch_leaf \
        -net_name branch_leaf_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr branch_registers
    }
  }
}
puts "registers given a leaf of their own: $branch_registers"

# trees behind the test clock muxes
# In test mode a tap from a group tree drives each mux, so the tree behind a mux must be shallower than the group's
# own by the tap's delay. The builder repeats a trunk about every 190 um, and the link registers, which reach from
# the link receiver to its counters beside the control registers (1640 um), sat eight buffers deep behind their mux
# and 0.53 ns after the gated registers at the slow corner (run 019). Trunk repeaters with a single load are taken
# out of these trees, since a buf_16 drives 600 um of wire well within the slew limit.
set repeaters 0
foreach mux [get_cells u_core.u_clock_control.u_*_clk_mux.u_cell] {
  set root [[sta::sta_to_db_pin [get_pins [get_full_name $mux]/X]] getNet]
  foreach net [lrange [tree_nets $root] 1 end] {
    set repeater [[$net getFirstOutput] getInst]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![string match clkbuf_* [$repeater getName]] || [llength $loads] != 1
        || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    set upstream [[$repeater findITerm A] getNet]
    [lindex $loads 0] disconnect
    [lindex $loads 0] connect $upstream
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    incr repeaters
  }
}
puts "trunk repeaters taken out behind the test clock muxes: $repeaters"

# A register clocked on the falling edge hangs behind an inverter, and the core clock pad falls 0.8 ns slower than
# it rises at the slow corner, so spi_miso's register came 0.74 ns after the mean of its group's port registers in
# the shift mode (run 019). Such an inverter hangs on the mux output itself.
foreach mux [get_cells u_core.u_clock_control.u_*_clk_mux.u_cell] {
  set root [[sta::sta_to_db_pin [get_pins [get_full_name $mux]/X]] getNet]
  foreach net [lrange [tree_nets $root] 1 end] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
        $iterm connect $root
        puts "[[$iterm getInst] getName] hung on [$root getName]"
      }
    }
  }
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

# each sram clock pin goes where it reaches the mean latency of its tree's registers
foreach {iterm root} $sram_clocks {
  hang $iterm $root [mean_latency [sinks_below $root]]
}

# late leaves
# The tree builder leaves some leaf buffers up to 670 um from their parent, and their registers came up to 0.3 ns
# after the rest of their tree. Each leaf whose registers miss their tree's mean by more than CTS_LEAF_TOLERANCE is
# hung again where they reach it.
set register_roots [lmap group {0 1 2} {group_net $group}]
foreach mux [get_cells u_core.u_clock_control.u_*_clk_mux.u_cell] {
  lappend register_roots [[sta::sta_to_db_pin [get_pins [get_full_name $mux]/X]] getNet]
}
set rehung 0
foreach root $register_roots {
  set mean [mean_latency [sinks_below $root]]
  foreach net [lrange [tree_nets $root] 1 end] {
    set sinks [sinks_below $net]
    set leaf [[$net getFirstOutput] getInst]
    if {[llength $sinks] != [load_count $net] || ![string match clkbuf_* [$leaf getName]]} {
      continue
    }
    if {abs([mean_latency $sinks] - $mean) > $::env(CTS_LEAF_TOLERANCE)} {
      hang [$leaf findITerm A] $root $mean $sinks
      incr rehung
    }
  }
}
puts "leaves hung again: $rehung"

# group balance
# Each gated net gets a tree of its own, unbalanced against the others, so the earliest group gets a buffer at its
# root until every group's mean latency lies within the tolerance of the latest. Group 2, which spans the bank column
# and the east strip from the gates' place at the south, comes latest by 0.7 ns. The test clocks are hung later, in a
# session of the capture mode, and reach that latency from the gates' outputs.
for {set round 0} {$round < 40} {incr round} {
  set means {}
  foreach group {0 1 2} {
    lappend means $group [mean_latency [sinks_below [group_net $group]]]
  }
  puts "group mean latency: $means"
  set order [lsort -real -stride 2 -index 1 $means]
  set earliest [lindex $order 0]
  set latest [lindex $order end]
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

# half clock divider
# The delay from the divider's clock pin to the half_clk registers is measured on the group 2 net nearest the
# divider. The divider leads the gated registers by that delay, but by no more than CTS_DIVIDER_LEAD, and
# half_clk comes later than core_clk by whatever remains.
set half_sinks [sinks_below $half_root]
set divider_root [gate_net $divider_gate]
$divider_clock connect [nearest_net $divider_clock [lrange [tree_nets $divider_root] 1 end]]
estimate_parasitics -placement
set offset [expr {[mean_latency $half_sinks] - [latency [get_pins [$divider_clock getName]]]}]
hang $divider_clock $divider_root [expr {$gated_mean - min($offset, $::env(CTS_DIVIDER_LEAD))}]
puts [format "half_clk mean latency %.3f ns, %.3f ns from the divider's clock pin" [mean_latency $half_sinks] $offset]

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

# the test clock inputs wait on their gates' outputs for the first session of the capture mode
foreach {iterm gate} $test_inputs {
  $iterm connect [gate_net $gate]
}
write_stage

# test clock taps, then the half_clk crossings, then hold in the test modes, one mode and corner a session
proc session {log script args} {
  exec env {*}$args openroad -no_init -no_splash -exit -threads $::env(THREADS) -log $::env(STAGE_DIR)/$log \
    $::env(FLOW_DIR)/$script >@ stdout 2>@ stderr
}
session hold_capture_slow.log cts_test_modes.tcl MODE=capture CORNER=slow TEST_CLOCK_TAPS=1
foreach corner {fast slow} {
  session crossings_$corner.log cts_crossings.tcl CORNER=$corner
}
foreach {mode corner} {shift fast shift slow capture fast} {
  session hold_${mode}_$corner.log cts_test_modes.tcl MODE=$mode CORNER=$corner
}
