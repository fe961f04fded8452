set block [ord::get_db_block]
set db [ord::get_db]
set group_gate {u_core.u_clock_control.g_group\[%d\].u_group_gate.u_cell}
set first_stage_pattern *capture_stage*
set lockup_master [$db findMaster sg13g2_dllrq_1]
set and_master [$db findMaster sg13g2_and2_1]
set tie_master [$db findMaster sg13g2_tiehi]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_at {inst point} {
  $inst setOrient R0
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan: net $name exists already"
  }
  return $net
}

proc new_inst {master name point} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "scan: instance $name exists already"
  }
  place_at $inst $point
  return $inst
}

# position along a hilbert curve over the core, starting at its northwest corner
proc hilbert {point} {
  global core_box
  set side [expr {max([$core_box dx], [$core_box dy])}]
  set n 65536
  set x [expr {int(double([lindex $point 0] - [$core_box xMin]) * ($n - 1) / $side)}]
  set y [expr {int(double([$core_box yMax] - [lindex $point 1]) * ($n - 1) / $side)}]
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

# scan flops of each group, through the test clock muxes, and which of them take the falling edge
set core_box [$block getCoreArea]
set group_clock {}
set group_of [dict create]
set falling_edge [dict create]
foreach group {0 1 2} {
  set gate [$block findInst [format $group_gate $group]]
  if {$gate eq "NULL"} {
    error "scan: group gate [format $group_gate $group] not found"
  }
  set clock_net [[$gate findITerm GCLK] getNet]
  lappend group_clock $clock_net
  set pending [list [list $clock_net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
        dict set group_of [$inst getName] $group
        dict set falling_edge [$inst getName] $inverted
      } elseif {([string match sg13g2_mux2* $master] && $pin eq "A1") || ([string match sg13g2_buf* $master] && $pin eq "A")} {
        lappend pending [list [[$inst findITerm X] getNet] $inverted]
      } elseif {[string match sg13g2_inv* $master] && $pin eq "A"} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $group_of [$inst getName]]} {
    error "scan: [$inst getName] is clocked by no group gate"
  }
  lappend members([dict get $group_of [$inst getName]]) $inst
}
set counts [lmap group {0 1 2} {llength $members($group)}]

# synchronizer stages stay together, so that a first stage feeds only its own second stage
set second_stage [dict create]
foreach group {0 1 2} {
  foreach inst $members($group) {
    if {![string match $first_stage_pattern [$inst getName]]} {
      continue
    }
    set next {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      error "scan: synchronizer stage [$inst getName] feeds [llength $next] flops"
    }
    dict set second_stage [$inst getName] [lindex $next 0]
  }
}
set followers [lmap inst [dict values $second_stage] {$inst getName}]

# each group in hilbert order, a synchronizer counted as one unit
# a falling-edge flop shifts correctly only behind a lockup latch or another falling-edge flop,
# so these are kept apart to open the tail that a chain brings into their group
set orders {}
foreach group {0 1 2} {
  set falling($group) {}
  set keyed {}
  foreach inst $members($group) {
    if {[dict get $falling_edge [$inst getName]]} {
      lappend falling($group) $inst
    } elseif {[$inst getName] ni $followers} {
      lappend keyed [list [hilbert [center $inst]] $inst]
    }
  }
  set units {}
  foreach item [lsort -integer -index 0 $keyed] {
    set inst [lindex $item 1]
    if {[dict exists $second_stage [$inst getName]]} {
      lappend units [list $inst [dict get $second_stage [$inst getName]]]
    } else {
      lappend units [list $inst]
    }
  }
  lappend orders $units
}

# chain plan
# a chain crosses only into an earlier-pulsed group, so group 0 hands its surplus to chains 2 and 3
# and group 1 takes up group 2's shortfall through chains 4 and 5
lassign $counts n0 n1 n2
set total [expr {$n0 + $n1 + $n2}]
set handed0 [expr {max(0, int(round($n0 - $total / 3.0)))}]
set handed1 [expr {max(0, int(round($total / 3.0 - $n2)))}]
if {$handed1 > $n1 - 2} {
  error "scan: group 1 ($n1 registers) cannot make up group 2's shortfall of $handed1"
}
proc halves {count} {
  return [list [expr {($count + 1) / 2}] [expr {$count / 2}]]
}
lassign [halves [expr {$n0 - $handed0}]] length0 length1
lassign [halves [expr {$n1 - $handed1 + $handed0}]] length2 length3
lassign [halves [expr {$n2 + $handed1}]] length4 length5
lassign [halves $handed0] tail2 tail3
lassign [halves $handed1] tail4 tail5
set plan [list \
  [list 0 $length0 0] [list 0 $length1 0] \
  [list 1 [expr {$length2 - $tail2}] $tail2] [list 1 [expr {$length3 - $tail3}] $tail3] \
  [list 2 [expr {$length4 - $tail4}] $tail4] [list 2 [expr {$length5 - $tail5}] $tail5]]
set planned [list $length0 $length1 $length2 $length3 $length4 $length5]
set longest [tcl::mathfunc::max {*}$planned]
set shortest [tcl::mathfunc::min {*}$planned]
if {$longest - $shortest > 0.05 * $longest} {
  error "scan: groups of $n0, $n1 and $n2 registers give chains of $shortest to $longest cells, more than 5% apart"
}

if {[llength $falling(2)] || ([llength $falling(1)] && !$handed1) || ([llength $falling(0)] && !$handed0)} {
  error "scan: falling-edge flops ([llength $falling(0)], [llength $falling(1)], [llength $falling(2)] by group) need a chain tail into their group"
}

# cut the hilbert orders into heads and tails
proc take {group count} {
  global orders
  set units [lindex $orders $group]
  set cells {}
  while {[llength $cells] < $count && [llength $units]} {
    set units [lassign $units unit]
    lappend cells {*}$unit
  }
  lset orders $group $units
  return $cells
}
set heads {}
set tails {{} {} {} {} {} {}}
foreach chain {0 1 2 3 4 5} {
  lassign [lindex $plan $chain] group head_length
  if {$chain == 5} {
    set head_length $total
  }
  lappend heads [take $group $head_length]
}
foreach chain {2 3 4 5} {
  set tail_length [lindex $plan $chain 2]
  set into [expr {[lindex $plan $chain 0] - 1}]
  if {$chain % 2 == 1} {
    set tail_length $total
  }
  if {$chain % 2 == 0} {
    set tail_length [expr {$tail_length - [llength $falling($into)]}]
    lset tails $chain [concat $falling($into) [take $into $tail_length]]
  } else {
    lset tails $chain [take $into $tail_length]
  }
}
foreach group {0 1 2} {
  if {[llength [lindex $orders $group]]} {
    error "scan: [llength [lindex $orders $group]] registers of group $group are left over"
  }
}

# scan outputs follow the chain ends in test mode
set test_mode [$block findInst u_core.u_control_registers.u_test_mode_reg]
if {$test_mode eq "NULL"} {
  error "scan: test-mode register not found"
}

# stitch
set report {}
set handoff {}
lappend report [format "%-8s %10s" group registers]
foreach group {0 1 2} {
  lappend report [format "%-8d %10d" $group [lindex $counts $group]]
}
lappend report ""
lappend report [format "%-6s %7s %6s %6s %6s %6s  %s" chain cells head tail start end crossing]
set lengths {}
set wire 0
foreach chain {0 1 2 3 4 5} {
  set head [lindex $heads $chain]
  set tail [lindex $tails $chain]
  set start_group [lindex $plan $chain 0]
  set end_group [expr {[llength $tail] ? $start_group - 1 : $start_group}]
  set cells [concat $head $tail]
  if {[string match $first_stage_pattern [[lindex $cells end] getName]]} {
    error "scan: chain $chain ends on synchronizer stage [[lindex $cells end] getName]"
  }
  set previous [[[$block findInst u_pad_scan_in_$chain] findITerm p2c] getNet]
  set crossing none
  set listed {}
  foreach inst $cells {
    if {[llength $tail] && $inst eq [lindex $tail 0]} {
      # lockup latch, transparent while the launching group's clock is low
      set from [lindex $head end]
      lassign [center $from] x0 y0
      lassign [center $inst] x1 y1
      set point [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      set latch [new_inst $lockup_master u_scan_lockup_$chain $point]
      set tie [new_inst $tie_master u_scan_lockup_${chain}_tie $point]
      [$tie findITerm L_HI] connect [new_net scan_lockup_${chain}_reset_n]
      [$latch findITerm RESET_B] connect [[$tie findITerm L_HI] getNet]
      [$latch findITerm GATE_N] connect [lindex $group_clock $start_group]
      [$latch findITerm D] connect $previous
      set previous [new_net scan_lockup_${chain}_q]
      [$latch findITerm Q] connect $previous
      set crossing "$start_group to $end_group through u_scan_lockup_$chain"
      lappend listed [list u_scan_lockup_$chain shift_clk$start_group lockup]
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm Q] getNet]
    set item [list [$inst getName] shift_clk[dict get $group_of [$inst getName]]]
    if {[dict get $falling_edge [$inst getName]]} {
      lappend item falling
    }
    lappend listed $item
    lassign [center $inst] x y
    if {[info exists last_x]} {
      set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    }
    lassign [list $x $y] last_x last_y
  }
  unset last_x

  # gated scan output, replacing the tie that held the pad low
  set pad [[$block findInst u_pad_scan_out_$chain] findITerm c2p]
  set held [$pad getNet]
  set pad_point [center [$pad getInst]]
  set inside [expr {10 * [$block getDbUnitsPerMicron]}]
  set point [list \
    [expr {min(max([lindex $pad_point 0], [$core_box xMin]), [$core_box xMax] - $inside)}] \
    [expr {min(max([lindex $pad_point 1], [$core_box yMin]), [$core_box yMax] - $inside)}]]
  set gate [new_inst $and_master u_scan_out_gate_$chain $point]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$test_mode findITerm Q] getNet]
  $pad disconnect
  [$gate findITerm X] connect [new_net scan_out_gate_$chain]
  $pad connect [[$gate findITerm X] getNet]
  if {$held ne "NULL" && [llength [$held getITerms]] == 1} {
    set tie [[lindex [$held getITerms] 0] getInst]
    if {[[$tie getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $held
    }
  }

  set length [llength $cells]
  lappend lengths $length
  lappend report [format "%-6d %7d %6d %6d %6d %6d  %s" $chain $length [llength $head] [llength $tail] \
    $start_group $end_group $crossing]
  set clocks shift_clk$start_group
  if {$end_group != $start_group} {
    lappend clocks shift_clk$end_group
  }
  lappend handoff "chain $chain scan_in\[$chain\] scan_out\[$chain\] $length $clocks"
  foreach item $listed {
    lappend handoff "  [join $item { }]"
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
lappend report ""
lappend report [format "chains %d to %d cells, %.2f%% apart" $shortest $longest $spread]
lappend report [format "scan wiring between cells %.1f mm (manhattan, cell centres)" [expr {$wire / 1000.0 / [$block getDbUnitsPerMicron]}]]
if {$spread > 5.0} {
  error "scan: chains are [format %.2f $spread]% apart"
}

set text [join $report \n]
puts $text
set out [open $::env(STAGE_DIR)/scan_chains.rpt w]
puts $out $text
close $out
set out [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $out [join $handoff \n]
close $out
