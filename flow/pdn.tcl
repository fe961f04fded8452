source $::env(FLOW_DIR)/common.tcl
load_stage

# supplies of cells and srams
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}

# supplies of the pad ring
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -inst_pattern {u_bond_vdd_.*} -pin_pattern {^pad$}
add_global_connection -net VSS -inst_pattern {u_bond_vss_.*} -pin_pattern {^pad$}
add_global_connection -net IOVDD -inst_pattern {u_bond_iovdd_.*} -pin_pattern {^pad$}
add_global_connection -net IOVSS -inst_pattern {u_bond_iovss_.*} -pin_pattern {^pad$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring and mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $::env(PDN_RING_WIDTH) \
  -spacings $::env(PDN_RING_SPACING) -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_STRAP_WIDTH) -pitch $::env(PDN_STRAP_PITCH) \
  -offset $::env(PDN_STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram supply pins run upright on Metal4
define_pdn_grid -name sram -macro -cells $::env(MACROS) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_SRAM_STRAP_WIDTH) -pitch $::env(PDN_SRAM_STRAP_PITCH) \
  -offset [expr {$::env(PDN_SRAM_STRAP_PITCH) / 2.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
set block [ord::get_db_block]

# north and south pads
# pdngen joins only the east and west pads to the ring: on the north and south sides its straps would run up
# TopMetal2 through the outer ring. Both supplies leave the pad's TopMetal1 buses on TopMetal2 here, and the
# inner one drops to TopMetal1 between the pad and the outer ring to pass under it.
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set metal_low [$tech findLayer TopMetal1]
set metal_high [$tech findLayer TopMetal2]
set strap_width [expr {round($::env(PDN_PAD_STRAP_WIDTH) * $dbu)}]
set gap [expr {round(2.0 * $dbu)}]
set ring_reach [expr {round(100.0 * $dbu)}]

foreach via [$block getVias] {
  if {[$via hasParams] && [[[$via getViaParams] getCutLayer] getName] eq "TopVia2"} {
    set via_template $via
    break
  }
}

proc pad_via {width height} {
  global block via_template dbu
  set name "pad_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [$via_template getViaParams]
  set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set enclosure [expr {round(0.75 * $dbu)}]
  $params setNumCutCols [expr {($width - 2 * $enclosure + [$params getXCutSpacing]) / $pitch}]
  $params setNumCutRows [expr {($height - 2 * $enclosure + [$params getYCutSpacing]) / $pitch}]
  foreach setter {setXBottomEnclosure setYBottomEnclosure setXTopEnclosure setYTopEnclosure} {
    $params $setter $enclosure
  }
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  return $via
}

proc add_shape {net layer x0 y0 x1 y1} {
  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] \
    [expr {max($y0, $y1)}] STRIPE
}

proc add_via {net x0 y0 x1 y1} {
  set swire [lindex [$net getSWires] 0]
  set via [pad_via [expr {abs($x1 - $x0)}] [expr {abs($y1 - $y0)}]]
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# shapes of other nets on a layer that come within the layer's spacing of a box
proc blocked {net layer x0 y0 x1 y1} {
  global block
  set spacing [$layer getSpacing]
  foreach other {VDD VSS} {
    set other_net [$block findNet $other]
    if {$other_net eq $net} {
      continue
    }
    foreach swire [$other_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {[$box xMax] + $spacing > min($x0, $x1) && [$box xMin] - $spacing < max($x0, $x1)
            && [$box yMax] + $spacing > min($y0, $y1) && [$box yMin] - $spacing < max($y0, $y1)} {
          return 1
        }
      }
    }
  }
  return 0
}

set joined 0
set skipped {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 R180}} {
    continue
  }
  set pad [$inst getBBox]

  # core-side edge, direction towards the core, and each supply's bus and ring segment
  set up [expr {$orient eq "R0" ? 1 : -1}]
  set edge [expr {$up > 0 ? [$pad yMax] : [$pad yMin]}]
  set buses {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {$layer eq $metal_low && [$rect dx] >= 0.9 * [$pad getDX]} {
        dict set buses [$net getName] [list [$rect yMin] [$rect yMax]]
      }
    }
  }
  set rings {}
  foreach name [dict keys $buses] {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box getTechLayer] ne $metal_high} {
          continue
        }
        if {[$box xMax] > [$pad xMin] && [$box xMin] < [$pad xMax]} {
          set distance [expr {$up > 0 ? [$box yMin] - $edge : $edge - [$box yMax]}]
          # only the ring in front of the pad: where the keep-out cuts it, the far side of the core lies behind
          if {$distance > 0 && $distance < $ring_reach
              && (![dict exists $rings $name] || $distance < [lindex [dict get $rings $name] 0])} {
            dict set rings $name [list $distance [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
          }
        }
      }
    }
  }
  if {[dict size $rings] == 0} {
    lappend skipped [$inst getName]
    continue
  }
  set order [lsort -integer -index {1 0} -stride 2 $rings]
  set outer [lindex $order 0]
  set outer_ring [lindex $order 1]
  set outer_near [expr {$up > 0 ? [lindex $outer_ring 1] : [lindex $outer_ring 2]}]

  # the outer supply runs straight up TopMetal2 into its ring
  set bus [dict get $buses $outer]
  set far [expr {$up > 0 ? [lindex $outer_ring 2] : [lindex $outer_ring 1]}]
  set net [$block findNet $outer]
  set start [expr {$up > 0 ? [lindex $bus 0] : [lindex $bus 1]}]
  set outer_x ""
  set left [expr {max([$pad xMin] + $gap * 2, [lindex $outer_ring 3])}]
  set right [expr {min([$pad xMax] - $gap * 2, [lindex $outer_ring 4]) - $strap_width}]
  for {set x $left} {$x <= $right} {incr x $dbu} {
    if {![blocked $net $metal_high $x $start [expr {$x + $strap_width}] $far]} {
      add_shape $net $metal_high $x $start [expr {$x + $strap_width}] $far
      add_via $net $x [lindex $bus 0] [expr {$x + $strap_width}] [lindex $bus 1]
      set outer_x $x
      incr joined
      break
    }
  }
  if {$outer_x eq ""} {
    lappend skipped "[$inst getName]/$outer"
  }

  # the inner supply drops to TopMetal1 in the channel between the pad and the outer ring
  if {[llength $order] < 4} {
    lappend skipped "[$inst getName]/inner"
    continue
  }
  set inner [lindex $order 2]
  set inner_ring [lindex $order 3]
  set net [$block findNet $inner]
  set bus [dict get $buses $inner]
  set start [expr {$up > 0 ? [lindex $bus 0] : [lindex $bus 1]}]
  set channel_start [expr {$edge + $up * $gap}]
  set channel_end [expr {$outer_near - $up * $gap}]
  set far [expr {$up > 0 ? [lindex $inner_ring 2] : [lindex $inner_ring 1]}]
  set placed 0
  set left [expr {max([$pad xMin] + $gap * 2, [lindex $inner_ring 3])}]
  if {$outer_x ne ""} {
    set left [expr {max($left, $outer_x + $strap_width + $gap)}]
  }
  set right [expr {min([$pad xMax] - $gap * 2, [lindex $inner_ring 4]) - $strap_width}]
  for {set x $right} {$x >= $left} {incr x -$dbu} {
    if {[blocked $net $metal_low $x $channel_start [expr {$x + $strap_width}] $far]} {
      continue
    }
    if {[blocked $net $metal_high $x $start [expr {$x + $strap_width}] $channel_end]} {
      continue
    }
    add_shape $net $metal_high $x $start [expr {$x + $strap_width}] $channel_end
    add_via $net $x [lindex $bus 0] [expr {$x + $strap_width}] [lindex $bus 1]
    add_via $net $x $channel_start [expr {$x + $strap_width}] $channel_end
    add_shape $net $metal_low $x $channel_start [expr {$x + $strap_width}] $far
    add_via $net $x [lindex $inner_ring 1] [expr {$x + $strap_width}] [lindex $inner_ring 2]
    set placed 1
    incr joined
    break
  }
  if {!$placed} {
    lappend skipped "[$inst getName]/$inner"
  }
}
puts "north and south pad straps: $joined, not joined: [llength $skipped] $skipped"

# every supply pin on its net
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    set supply [expr {$type eq "POWER" || $type eq "GROUND"}]
    set bond [string match u_bond_* [$inst getName]]
    if {($supply || $bond) && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  error "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}

write_stage
