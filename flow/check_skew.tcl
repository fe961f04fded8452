source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl

set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 0.6}]
set corner $::env(CORNER)
set mode $::env(MODE)
set label "skew $mode $corner"

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

if {![file exists $::env(CHECK_DB)]} {
  fail "no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
read_corner $corner
set ::clock_tree_built 1
set ::env(SDC) constraints/$mode.sdc
if {[catch read_constraints message]} {
  fail $message
}
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "no parasitics $::env(SPEF)"
  }
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTING)] && $::env(GLOBAL_ROUTING) ne ""} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

# a built tree
# Before the tree every group net drives thousands of clock pins, and the fanout limit of 8 holds on clock nets too.
# Antenna diodes, which global routing adds beside the SRAM pins, do not count.
set block [ord::get_db_block]
set clock_nets [dict create]
foreach pin [all_registers -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} {
    dict set clock_nets [$net getName] $net
  }
}
if {![dict size $clock_nets]} {
  fail "no register clock pins"
}
set overloaded 0
dict for {name net} $clock_nets {
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      incr diodes
    }
  }
  set sinks [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1 - $diodes}]
  if {$sinks > 8} {
    puts [format "clock net %s drives %d pins" $name $sinks]
    incr overloaded
  }
}
if {$overloaded} {
  fail "$overloaded clock nets drive more than 8 pins, so the tree is not built"
}

# sinks and their active edge
# clock gates and a register that generates a clock are part of the tree, not sinks
set sinks {}
foreach pin [all_registers -clock_pins] {
  set inst [$pin instance]
  if {[regexp {gcp} [get_name [$inst cell]]]} {
    continue
  }
  lappend sinks $pin
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        lappend sinks [get_pins [$iterm getName]]
      }
    }
  }
}

proc active_edge {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set found ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set found [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $found
}

# a register whose output is the clock input of a cell that passes a clock, such as the half_clk divider ahead
# of its mux; selects and gate enables do not count
proc drives_clock {pin} {
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      if {[get_property $load lib_pin_name] in {S GATE SCE}} {
        continue
      }
      foreach next [get_pins -of_objects [$load instance] -filter "direction == output"] {
        if {[llength [get_property $next clocks]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# late arrival of the active edge, less the time of the source edge that causes it, for each clock at the pin
# sinks that the falling source edge clocks form a set of their own, since the input pads fall up to 0.8 ns slower
# than they rise and that offset is no skew of the tree
proc arrivals {pin edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} {
      continue
    }
    set source [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
    if {$mark eq "v"} {
      append clock " fall"
    }
    dict set found $clock [expr {([$path arrival] - $source) * 1e9}]
  }
  $paths finish
  return $found
}

set sets [dict create]
set trees [dict create]
set unclocked 0
foreach pin $sinks {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    continue
  }
  if {[drives_clock $pin]} {
    continue
  }
  set found [arrivals $pin $edge]
  if {![dict size $found]} {
    incr unclocked
  }
  set tree [tree_root [sta::sta_to_db_pin $pin]]
  dict for {clock value} $found {
    dict lappend sets $clock [list $value [get_full_name $pin]]
    dict lappend trees [list $clock $tree] $value
  }
}
if {![dict size $sets]} {
  fail "no clock reaches a register"
}

puts "$label, limit $limit ns, $unclocked registers without a clock in this mode"
puts [format "%-12s %6s %9s %9s %9s %9s  %s" clock sinks earliest mean latest spread result]
set failed 0
dict for {clock entries} $sets {
  set entries [lsort -real -index 0 $entries]
  set values [lmap entry $entries {lindex $entry 0}]
  set spread [expr {[lindex $values end] - [lindex $values 0]}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set result [expr {$spread <= $limit ? "pass" : "fail"}]
  if {$result eq "fail"} {
    incr failed
  }
  puts [format "%-12s %6d %9.3f %9.3f %9.3f %9.3f  %s" $clock [llength $values] [lindex $values 0] $mean \
    [lindex $values end] $spread $result]
  if {$result eq "fail"} {
    foreach entry [list [lindex $entries 0] [lindex $entries end]] {
      puts [format "  %9.3f %s" {*}$entry]
    }
  }
}

# insertion delay of each tree, named by the first cell above its sinks that is no buffer, inverter or delay cell
puts [format "\n%-16s %-52s %6s %9s %9s %9s %9s" clock tree sinks earliest mean latest spread]
foreach key [lsort [dict keys $trees]] {
  set values [lsort -real [dict get $trees $key]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-16s %-52s %6d %9.3f %9.3f %9.3f %9.3f" {*}$key [llength $values] [lindex $values 0] $mean \
    [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# clock pin slew, for comparison with the limit at the typical corner
set worst_slew 0.0
foreach pin $sinks {
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "\nworst clock pin slew %.0f ps at %s" [expr {$worst_slew * 1e3}] $worst_pin]

if {$failed} {
  fail "$failed clocks spread more than $limit ns"
}
puts "PASS $label"
