set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

# with no corner defined the views are read as the only corner
proc read_corner {corner {defined 0}} {
  global kit corner_views
  lassign [dict get $corner_views $corner] stdcell io macro_suffix
  set option [expr {$defined ? [list -corner $corner] : {}}]
  read_liberty {*}$option $kit/sg13g2_stdcell/lib/$stdcell.lib
  read_liberty {*}$option $kit/sg13g2_io/lib/$io.lib
  foreach macro $::env(MACROS) {
    read_liberty {*}$option $kit/sg13g2_sram/lib/${macro}_$macro_suffix.lib
  }
}

proc group_net {group} {
  set gate [get_pins u_core.u_clock_control.g_group\[$group\].u_group_gate.u_cell/GCLK]
  return [[sta::sta_to_db_pin $gate] getNet]
}

# clock sinks below a net, by their database names
# the walk passes buffers, inverters and delay cells only, so the test clock muxes end it
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_below [$output getNet]]
        }
      }
    } elseif {[regexp {^([AB]_)?CLK$} [[$iterm getMTerm] getName]]} {
      lappend sinks [$iterm getName]
    }
  }
  return $sinks
}

# the earlier edge at a sink is the one that the source's rising edge gives, also behind an inverter
proc latency {pin {side max}} {
  set rise [get_property $pin arrival_${side}_rise]
  set fall [get_property $pin arrival_${side}_fall]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  return [expr {min($rise, $fall)}]
}

proc mean_latency {names {side max}} {
  set values {}
  foreach name $names {
    set value [latency [get_pins $name] $side]
    if {$value ne ""} {
      lappend values $value
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# nets of a clock tree from its root, through buffers, inverters and delay cells
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}
