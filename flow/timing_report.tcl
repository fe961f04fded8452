source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/clocks.tcl
read_db $::env(INPUT_DB)
read_corner $::env(CORNER)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(STAGE_DIR)/timing_$::env(CORNER).rpt w]
puts $report "corner $::env(CORNER)"
puts $report [format "setup WNS %.3f ns, TNS %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $report [format "hold WNS %.3f ns, TNS %.3f ns" \
  [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]

# output port against the forwarded clock, which only a session with one corner times right
foreach side {max min} {
  set worst ""
  foreach port [get_ports {out_start out_data[*]}] {
    set path [lindex [find_timing_paths -path_delay $side -to $port] 0]
    if {$path ne "" && ($worst eq "" || [get_property $path slack] < $worst)} {
      set worst [get_property $path slack]
    }
  }
  if {$worst eq ""} {
    set worst "none"
  } else {
    set worst [format "%.3f ns" $worst]
  }
  puts $report "output port [expr {$side eq "max" ? "setup" : "hold"}] slack $worst"
}

# sinks are keyed by their database names, which escape the brackets that the timer's names leave bare
# the half_clk divider is clocked early on purpose and belongs to the half_clk tree, so it is no sink here
set divider_output [[sta::sta_to_db_pin [get_pins u_core.u_clock_control.u_half_clk_mux.u_cell/A0]] getNet]
set divider [[$divider_output getFirstOutput] getInst]
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getInst] ne $divider} {
    dict set clock_pins [$iterm getName] $pin
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        dict set clock_pins [$iterm getName] [get_pins [$iterm getName]]
      }
    }
  }
}

set sets [dict create]
set latencies [dict create]
dict for {name pin} $clock_pins {
  set value [latency $pin]
  if {$value eq ""} {
    continue
  }
  dict set latencies $name $value
  foreach clock [get_property $pin clocks] {
    dict lappend sets [get_name $clock] $name
  }
}
foreach group {0 1 2} {
  foreach name [sinks_below [group_net $group]] {
    if {[dict exists $latencies $name]} {
      dict lappend sets "group $group" $name
      dict lappend sets "gated" $name
    }
  }
}

puts $report "\nclock latency at the sinks (ns)"
puts $report [format "%-10s %6s %8s %8s %8s %8s" set sinks earliest mean latest spread]
foreach name [dict keys $sets] {
  set arrivals [lmap pin [dict get $sets $name] {dict get $latencies $pin}]
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $name $mean
  puts $report [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f" $name [llength $arrivals] \
    [lindex $arrivals 0] $mean [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

puts $report "\nsram clock pins against the mean of their set (ns)"
foreach name [dict keys $sets] {
  foreach pin [dict get $sets $name] {
    if {[string match *u_macro/?_CLK $pin]} {
      set value [dict get $latencies $pin]
      puts $report [format "%-10s %-64s %8.3f %+8.3f" $name $pin $value [expr {$value - [dict get $means $name]}]]
    }
  }
}
close $report
puts [exec cat $::env(STAGE_DIR)/timing_$::env(CORNER).rpt]

report_clock_skew > $::env(STAGE_DIR)/skew_$::env(CORNER).rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/hold_$::env(CORNER).rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::env(STAGE_DIR)/setup_$::env(CORNER).rpt
