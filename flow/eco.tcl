source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set step $::env(ECO_STEP)

# nets named as an instance are renamed as in the final stage, since the SPEF would name both alike
proc rename_nets {} {
  global block
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  return $renamed
}

proc report_slack {label} {
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $label \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
}

# Extraction runs in a session of its own and writes no database. It reorders every wire, and the detailed
# router then reads a turn whose next point carries an extension as one diagonal segment (DRT-1010).
if {$step eq "extract"} {
  puts "nets renamed apart from instances: [rename_nets]"
  foreach {layer ohms} $::env(EXTRACT_CUT_OHMS) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  write_spef $::env(SPEF_PREFIX).spef

  # the slow corner takes the maximum capacitance and the fast one the minimum, by a factor on the unit
  set spef [open $::env(SPEF_PREFIX).spef]
  set text [read $spef]
  close $spef
  foreach {corner scale} $::env(EXTRACT_CAP_SCALE) {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit in $::env(SPEF_PREFIX).spef"
    }
    set spef [open $::env(SPEF_PREFIX)_$corner.spef w]
    puts -nonewline $spef $scaled
    close $spef
  }
  exit
}

# group trees and ungated registers
# The tree stage balanced the three group trees on placement estimates. Group 1's gate drove the wire to its
# tree's root itself, and that wire came out 0.5 ns faster once routed, so the group came 0.44 and 0.54 ns ahead
# of groups 0 and 2 and the core_clk spread reached 0.745 ns (run 031). Every round therefore starts from the
# routed extraction: the later groups give up balance buffers next to their gate, from the gate down, each taken
# out where the group leads the earliest by at least half the buffer's delay. The taps for the test clocks hang
# below those taken out and move with their group; the last buffer of a chain, which drives the wire to the tree's
# root, stays. The tree stage also set the delay cells ahead of the shift-phase counter from placement
# estimates; on the routed extraction the gated trees came out faster and the counter 0.39 ns after their mean
# (run 025), so as many of those delay cells as the lag holds come out. Each cell taken out is joined to the net
# ahead of it, and the joined nets are routed with the round's cells.
if {$step eq "clocks"} {
  puts "nets renamed apart from instances: [rename_nets]"
  read_corner slow
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_PREFIX)_slow.spef
  report_slack "clocks"

  proc take_out {inst} {
    set upstream [[$inst findITerm A] getNet]
    set downstream [[$inst findITerm X] getNet]
    foreach iterm [$downstream getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $upstream
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $downstream
    if {[$upstream getWire] ne "NULL"} {
      odb::dbWire_destroy [$upstream getWire]
    }
  }
  proc cell_delay {inst} {
    return [expr {[latency [get_pins [$inst getName]/X]] - [latency [get_pins [$inst getName]/A]]}]
  }

  # the balance buffers of each group, from its gate down, and the delay of each
  set means {}
  set counts {}
  set chains [dict create]
  foreach group {0 1 2} {
    set sinks [sinks_below [group_net $group]]
    lappend means [mean_latency $sinks]
    lappend counts [llength $sinks]
    set chain {}
    set net [group_net $group]
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match group_balance* [$load getName]]
            && [regexp {^sg13g2_buf} [[$load getMaster] getName]]} {
          set next $load
        }
      }
      if {$next eq ""} {
        break
      }
      lappend chain [list $next [cell_delay $next]]
      set net [[$next findITerm X] getNet]
    }
    dict set chains $group $chain
  }
  set earliest [tcl::mathfunc::min {*}$means]

  set_routing_layers -signal Metal2-Metal5
  global_route -start_incremental -allow_congestion
  set removed {}
  foreach group {0 1 2} mean $means {
    set lead [expr {$mean - $earliest}]
    set gain 0.0
    set taken 0
    foreach entry [lrange [dict get $chains $group] 0 end-1] {
      lassign $entry inst delay
      if {$lead - $gain < 0.5 * $delay} {
        break
      }
      take_out $inst
      set gain [expr {$gain + $delay}]
      incr taken
    }
    lappend removed $gain
    puts [format "group %d: mean latency %.3f ns, %.3f ns after the earliest, %d of %d balance buffers taken out (%.3f ns)" \
      $group $mean $lead $taken [llength [dict get $chains $group]] $gain]
  }
  set weighted 0.0
  foreach mean $means count $counts gain $removed {
    set weighted [expr {$weighted + ($mean - $gain) * $count}]
  }
  set gated_mean [expr {$weighted / [tcl::mathop::+ {*}$counts]}]

  set core_root [[sta::sta_to_db_pin [get_pins u_pad_core_clk/p2c]] getNet]
  set ungated {}
  foreach name [sinks_below $core_root] {
    if {![string match *gcp* [[[[$block findITerm $name] getInst] getMaster] getName]]} {
      lappend ungated $name
    }
  }
  set lag [expr {[mean_latency $ungated] - $gated_mean}]
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match ungated_delay* [$inst getName]] && [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend delays [$inst getName]
    }
  }
  set delays [lsort $delays]
  set count 0
  set step 0.0
  if {[llength $delays]} {
    set step [cell_delay [$block findInst [lindex $delays 0]]]
    set count [expr {max(0, min([llength $delays], int(round($lag / $step))))}]
  }
  foreach name [lrange $delays 0 [expr {$count - 1}]] {
    take_out [$block findInst $name]
  }
  global_route -end_incremental -allow_congestion
  puts [format "group trees: mean latency %s ns before, gated mean %.3f ns after" \
    [join [lmap mean $means {format %.3f $mean}] " "] $gated_mean]
  puts [format "ungated registers %.3f ns after the gated mean, %.3f ns a delay cell, %d of %d taken out" \
    $lag $step $count [llength $delays]]
  write_db $::env(OUTPUT_DB).tmp
  file rename -force $::env(OUTPUT_DB).tmp $::env(OUTPUT_DB)
  exit
}

# repair round of one mode
if {$step eq "repair"} {
  puts "nets renamed apart from instances: [rename_nets]"
  set corners [expr {[info exists ::env(ECO_CORNER)] ? $::env(ECO_CORNER) : {slow fast}}]
  define_corners {*}$corners
  foreach corner $corners {
    read_corner $corner 1
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal Metal2-Metal5
  remove_fillers

  # The incremental router reports a little overflow near the SRAM edges once the round's cells are in,
  # which the detailed router clears.
  global_route -start_incremental -allow_congestion

  # Global-route estimates stand in where the extraction has nothing: on nets that an earlier round left
  # without wires, and on every net that this round changes. Without them the repair sees such nets bare,
  # and placement estimates miss the detours around the SRAMs. They come after the last edit ahead of the
  # repair, or the repair stops with EST-0104.
  estimate_parasitics -global_routing
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
  }

  # With both corners loaded out_clk mixes their latencies, the output ports read setup misses that neither
  # corner has alone, and repair_timing stops with a crash on them (run 019), so their setup is judged one
  # corner at a time after the route.
  set both [expr {[llength $corners] > 1}]
  if {$both && $::env(MODE) in {func capture}} {
    set_false_path -setup -to [get_ports {out_start out_data[*]}]
  }

  # As after the tree, output hold and the half_clk crossings are judged one corner at a time. A session of
  # one corner repairs them after the rounds of both corners.
  if {$both && $::env(MODE) eq "func"} {
    set_false_path -hold -to [get_ports {out_start out_data[*]}]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks half_clk]
    set_false_path -hold -from [get_clocks half_clk] -to [get_clocks core_clk]
  }
  report_slack "$::env(MODE) before"

  # cells and connections before the round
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

  # The antenna diodes count as loads here but not at sign-off, so a net over the fanout limit through its
  # diodes alone is kept out of repair_design, which would split it for nothing.
  set diode_nets {}
  foreach net [$block getNets] {
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
        if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} {
          incr diodes
        }
      }
    }
    if {$loads > 8 && $loads - $diodes <= 8 && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend diode_nets $net
    }
  }
  # The resizer builds each net's tree from its global route and stops when one misses pins (RSZ-0074, run
  # 031's second round, on a net whose guides reached 5 of its 7 loads). Such a repair is skipped with a
  # message, and the round goes on to the next repair and the route.
  proc attempt {label command} {
    if {[catch {uplevel 1 $command} message]} {
      puts "$label skipped: $message"
    }
  }
  if {$both} {
    attempt "electrical repair" {repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_CAP_MARGIN)}
  }
  foreach net $diode_nets {
    $net setDoNotTouch 0
  }
  puts "nets over the fanout limit through diodes alone: [llength $diode_nets]"

  # With both corners in one session, a generated shift clock takes the slow corner's latency up to its
  # gate at the fast corner too, which reads shift setup 0.3 ns short of a session of one corner. Shift
  # takes hold repair only, and its setup is judged one corner at a time after the route.
  # Buffer removal is skipped: its slew estimate crashed the session with signal 11 in run 036's second
  # round (Resizer::stitchTrees under UnbufferMove), which no catch can hold.
  if {$both && $::env(MODE) ne "shift"} {
    attempt "setup repair" {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 \
      -max_iterations $::env(GRT_MAX_ITERATIONS) -skip_buffer_removal}
  }
  set hold_margin [expr {$both ? $::env(ECO_HOLD_MARGIN) : $::env(ECO_CROSSING_HOLD_MARGIN)}]
  attempt "hold repair" {repair_timing -hold -hold_margin $hold_margin}

  # leftover hold endpoints
  # a few that repair_timing leaves get a delay cell in front, where setup has room for it
  set margin [expr {$hold_margin - 1e-6}]
  set leftover [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  puts "hold endpoints left: [llength $leftover]"
  if {[llength $leftover] <= $::env(ECO_DELAY_LIMIT)} {
    foreach end $leftover {
      set pin [$end pin]
      set setup [get_property $pin slack_max]
      if {[$pin is_top_level_port] || $setup eq "" || $setup < $::env(ECO_DELAY_SETUP_SLACK)} {
        puts "no delay cell at [get_full_name $pin]: setup slack $setup"
        continue
      }
      insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins $pin -buffer_name hold_delay \
        -net_name hold_delay_net
      puts "delay cell at [get_full_name $pin], setup slack $setup ns"
    }
  }

  # slew misses on long routes
  # A net routed far around an SRAM reads short to repair_design, which estimates wires from the cells'
  # places, so a buffer at its driver takes the routed load instead.
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set slew_nets [dict create]
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set slash [string last / $name]
    set inst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$block findITerm $inst/[string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
      continue
    }
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [[[$driver getInst] getMaster] isPad]
        || [sta::is_clock [get_pins [$driver getName]]]} {
      continue
    }
    dict set slew_nets [$net getName] $driver
  }
  dict for {name driver} $slew_nets {
    lassign [[$driver getInst] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets $name] -buffer_name slew_buffer \
      -net_name slew_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  puts "slew buffers at drivers: [dict size $slew_nets]"

  # capacitance misses on SRAM outputs
  # repair_design leaves a net that an SRAM drives, so a data output routed far around its bank (66.8 fF
  # against the pin's 64 fF in run 034) gets a buffer just outside the bank beside the pin, which then
  # drives the routed load. The limit here keeps the same margin as the repair.
  set_max_capacitance $::env(ECO_SRAM_LOAD) [current_design]
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set sram_pins [dict create]
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    set name [lindex $line 0]
    set slash [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    dict set sram_pins $name $iterm
  }
  set reach [expr {$::env(HALO_PIN_EDGE) + 2.0}]
  dict for {name iterm} $sram_pins {
    set dbu [$block getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    set box [[$iterm getInst] getBBox]
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    set edges [list \
      [list [expr {$x - [$box xMin] / double($dbu)}] [expr {[$box xMin] / double($dbu) - $reach}] $y] \
      [list [expr {[$box xMax] / double($dbu) - $x}] [expr {[$box xMax] / double($dbu) + $reach}] $y] \
      [list [expr {$y - [$box yMin] / double($dbu)}] $x [expr {[$box yMin] / double($dbu) - $reach}]] \
      [list [expr {[$box yMax] / double($dbu) - $y}] $x [expr {[$box yMax] / double($dbu) + $reach}]]]
    lassign [lindex [lsort -real -index 0 $edges] 0] - buffer_x buffer_y
    insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets [[$iterm getNet] getName]] \
      -buffer_name sram_buffer -net_name sram_net -location [list $buffer_x $buffer_y]
    puts "buffer at $name, ($buffer_x, $buffer_y) um"
  }
  puts "sram outputs buffered: [dict size $sram_pins]"

  # Cells that the round left alone are locked while the new and resized ones are legalized, so that no
  # neighbour moves and loses its wires.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $location $name]
        && [dict get $location $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Where decap cells and locked neighbours fill every site within the legalizer's usual reach, a new cell is
  # placed once more with a wider reach (a hold buffer beside the FIFO's synchronizers in run 031 found its
  # site 250 um away in the same row).
  if {[catch {detailed_placement} message]} {
    puts "legalization failed ($message), tried again with a wider reach"
    detailed_placement -max_displacement {3000 600}
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $location $name] && [dict get $location $name] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
      continue
    }
    incr moved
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
  global_route -end_incremental -allow_congestion
  report_slack "$::env(MODE) after"
  puts "$::env(MODE): cells new, resized or moved $moved, nets routed again [dict size $touched]"
  write_db $::env(OUTPUT_DB).tmp
  file rename -force $::env(OUTPUT_DB).tmp $::env(OUTPUT_DB)
  exit
}

# detailed route of the repaired nets
if {$step ne "route"} {
  error "unknown step $step"
}
set_routing_layers -signal Metal2-Metal5
set unguided 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
      && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
if {$unguided > 0} {
  error "$unguided unrouted nets without a global route"
}

proc place_fill {} {
  filler_placement -prefix FILLER_ $::env(FILL_CELLS)

  # global_connect leaves out cells marked dont_touch, such as the output delay cells
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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
}

place_fill
set options [list -verbose 1 -output_drc $::env(STAGE_DIR)/drc.rpt]
detailed_route {*}$options

# antenna repair
# diodes need free sites, so the fillers make room for each round and come back before the router runs again
for {set round 1} {$round <= $::env(DRT_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $::env(STAGE_DIR)/antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  remove_fillers
  repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(DRT_ANTENNA_MARGIN)
  place_fill
  detailed_route {*}$options
}
set antennas [check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt]

# reports
set markers 0
if {[file exists $::env(STAGE_DIR)/drc.rpt]} {
  set drc [open $::env(STAGE_DIR)/drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $drc]]
  close $drc
}
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER_* [$inst getName]]} {
    incr fillers
  }
}
set report [open $::env(STAGE_DIR)/route.rpt w]
puts $report "router DRC markers $markers"
puts $report "antenna violations $antennas"
puts $report "filler cells $fillers"
close $report
puts [exec cat $::env(STAGE_DIR)/route.rpt]
write_stage
