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

# pad straps
# pdngen joins the east and west pads to the ring, but not the VDD of sg13g2_IOPadVdd, whose bus lies under a
# TopMetal2 plate of the pad's own, nor some pads beside the ring's corners. Those straps are added here. On the
# north and south sides pdngen's straps would run up TopMetal2 through the outer ring, so all pads there are joined
# here. Both supplies leave the pad's TopMetal1 buses on TopMetal2, and the inner one drops to TopMetal1 between the
# pad and the outer ring to pass under it. A strap over a plate gets no via on the bus, since the pad's own cuts lie
# there and a second array breaks the TopVia2 rules.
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

# top metal shapes of a supply, kept up to date as straps are added
proc shapes {name layer} {
  global block shape_cache
  if {![info exists shape_cache($name,[$layer getName])]} {
    set found {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer} {
          lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]]
        }
      }
    }
    set shape_cache($name,[$layer getName]) $found
  }
  return $shape_cache($name,[$layer getName])
}

proc add_shape {net layer x0 y0 x1 y1} {
  global shape_cache
  set box [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  odb::dbSBox_create [lindex [$net getSWires] 0] $layer {*}$box STRIPE
  shapes [$net getName] $layer
  lappend shape_cache([$net getName],[$layer getName]) [list {*}$box STRIPE]
}

proc add_via {net x0 y0 x1 y1} {
  set swire [lindex [$net getSWires] 0]
  set via [pad_via [expr {abs($x1 - $x0)}] [expr {abs($y1 - $y0)}]]
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
}

# spacing that two boxes on a layer must keep
# The flow's technology LEF gives TopMetal2 one spacing, 2 um. The kit's rule TM2.bR (SG13G2 layout rules, 5.25
# TopMetal2) asks 5 um beside a line wider than 5 um where the two run side by side for more than 50 um, as the
# pad straps and the core ring do.
set wide_width [expr {round(5.0 * $dbu)}]
set wide_space [expr {round(5.0 * $dbu)}]
set wide_run [expr {round(50.0 * $dbu)}]
proc spacing_between {layer a b} {
  global metal_high wide_width wide_space wide_run
  set spacing [$layer getSpacing]
  if {$layer ne $metal_high} {
    return $spacing
  }
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  set run [expr {max(min($a_right, $b_right) - max($a_left, $b_left), min($a_top, $b_top) - max($a_bottom, $b_bottom))}]
  set widest [expr {max(min($a_right - $a_left, $a_top - $a_bottom), min($b_right - $b_left, $b_top - $b_bottom))}]
  if {$widest > $wide_width && $run > $wide_run} {
    return [expr {max($spacing, $wide_space)}]
  }
  return $spacing
}

# shapes of the given supplies on a layer that come within the spacing of a box that the two must keep
proc blocked {names layer x0 y0 x1 y1} {
  set new [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  foreach name $names {
    foreach box [shapes $name $layer] {
      lassign $box left bottom right top
      set spacing [spacing_between $layer $box $new]
      if {$right + $spacing > min($x0, $x1) && $left - $spacing < max($x0, $x1)
          && $top + $spacing > min($y0, $y1) && $bottom - $spacing < max($y0, $y1)} {
        return 1
      }
    }
  }
  return 0
}

proc other {name} {
  return [expr {$name eq "VDD" ? "VSS" : "VDD"}]
}

# each supply's TopMetal1 bus across the pad, and whether the pad's own TopMetal2 covers it
proc supply_buses {inst} {
  global metal_low metal_high
  set pad [$inst getBBox]
  set upright [expr {[$pad getDX] < [$pad getDY]}]
  set length [expr {min([$pad getDX], [$pad getDY])}]
  set buses {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    set bus {}
    set plates {}
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      set along [expr {$upright ? [$rect dx] : [$rect dy]}]
      if {$layer eq $metal_low && $along >= 0.9 * $length} {
        set bus [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      } elseif {$layer eq $metal_high} {
        lappend plates [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    if {$bus eq ""} {
      continue
    }
    lassign $bus x0 y0 x1 y1
    set plate 0
    foreach rect $plates {
      lassign $rect left bottom right top
      if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
        set plate 1
      }
    }
    dict set buses [$net getName] [list {*}$bus $plate]
  }
  return $buses
}

# a TopMetal2 strap of the supply starts on the bus
proc strapped {name bus} {
  global metal_high
  lassign $bus x0 y0 x1 y1
  foreach box [shapes $name $metal_high] {
    lassign $box left bottom right top type
    if {$type eq "STRIPE" && $left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
      return 1
    }
  }
  return 0
}

set joined 0
set skipped {}

# east and west pads without a strap of a supply
# Beside the ring's corners a pad may have room only for a narrower strap.
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [$inst getOrient] ni {R90 R270}} {
    continue
  }
  set pad [$inst getBBox]
  set toward [expr {[$inst getOrient] eq "R270" ? 1 : -1}]
  set edge [expr {$toward > 0 ? [$pad xMax] : [$pad xMin]}]
  dict for {name bus} [supply_buses $inst] {
    lassign $bus bus_left bus_bottom bus_right bus_top plate
    if {[strapped $name $bus]} {
      continue
    }
    set ring {}
    foreach box [shapes $name $metal_low] {
      lassign $box left bottom right top type
      set distance [expr {$toward > 0 ? $left - $edge : $edge - $right}]
      if {$type eq "RING" && $bottom < [$pad yMax] && $top > [$pad yMin] && $distance > 0 && $distance < $ring_reach
          && ($ring eq "" || $distance < [lindex $ring 0])} {
        set ring [list $distance $left $bottom $right $top]
      }
    }
    if {$ring eq ""} {
      lappend skipped "[$inst getName]/$name"
      continue
    }

    # straight along TopMetal2 over the other supply's bus and ring
    lassign $ring - ring_left ring_bottom ring_right ring_top
    set net [$block findNet $name]
    set start [expr {$toward > 0 ? $bus_left : $bus_right}]
    set far [expr {$toward > 0 ? $ring_right : $ring_left}]
    set placed 0
    foreach width [list $strap_width [expr {$strap_width / 2}]] {
      for {set y [expr {max([$pad yMin] + 2 * $gap, $ring_bottom)}]} \
          {$y <= min([$pad yMax] - 2 * $gap, $ring_top) - $width && !$placed} {incr y $dbu} {
        if {[blocked {VDD VSS} $metal_high $start $y $far [expr {$y + $width}]]} {
          continue
        }
        add_shape $net $metal_high $start $y $far [expr {$y + $width}]
        if {!$plate} {
          add_via $net $bus_left $y $bus_right [expr {$y + $width}]
        }
        add_via $net $ring_left $y $ring_right [expr {$y + $width}]
        set placed 1
        incr joined
      }
    }
    if {!$placed} {
      lappend skipped "[$inst getName]/$name"
    }
  }
}

# north and south pads
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]] || [$inst getOrient] ni {R0 R180}} {
    continue
  }
  set pad [$inst getBBox]

  # core-side edge, direction towards the core, and each supply's bus and ring segment
  set up [expr {[$inst getOrient] eq "R0" ? 1 : -1}]
  set edge [expr {$up > 0 ? [$pad yMax] : [$pad yMin]}]
  set buses [supply_buses $inst]
  set rings {}
  foreach name [dict keys $buses] {
    foreach box [shapes $name $metal_high] {
      lassign $box left bottom right top type
      if {$type ne "RING" || $right <= [$pad xMin] || $left >= [$pad xMax]} {
        continue
      }
      set distance [expr {$up > 0 ? $bottom - $edge : $edge - $top}]
      # only the ring segment in front of the pad
      if {$distance > 0 && $distance < $ring_reach
          && (![dict exists $rings $name] || $distance < [lindex [dict get $rings $name] 0])} {
        dict set rings $name [list $distance $bottom $top $left $right]
      }
    }
  }
  if {[dict size $rings] == 0} {
    lappend skipped "[$inst getName]/ring"
    continue
  }
  lassign [lsort -integer -index {1 0} -stride 2 $rings] outer outer_ring inner inner_ring
  set outer_near [expr {$up > 0 ? [lindex $outer_ring 1] : [lindex $outer_ring 2]}]
  set channel_start [expr {$edge + $up * $gap}]
  set channel_end [expr {$outer_near - $up * $gap}]
  set low [expr {[$pad xMin] + 2 * $gap}]
  set high [expr {[$pad xMax] - 2 * $gap - $strap_width}]

  # the inner supply drops to TopMetal1 in the channel between the pad and the outer ring
  # Its TopMetal1 leg keeps its spacing from the core straps of both supplies, since two TopVia2 arrays that
  # overlap on the ring break the cut spacing. It is placed first because it has fewer free places.
  if {$inner eq ""} {
    lappend skipped "[$inst getName]/ring"
  } else {
    set net [$block findNet $inner]
    lassign [dict get $buses $inner] - bus_bottom - bus_top plate
    set start [expr {$up > 0 ? $bus_bottom : $bus_top}]
    set far [expr {$up > 0 ? [lindex $inner_ring 2] : [lindex $inner_ring 1]}]
    set placed 0
    for {set x [expr {min($high, [lindex $inner_ring 4] - $strap_width)}]} {$x >= max($low, [lindex $inner_ring 3])} \
        {incr x -$dbu} {
      if {[blocked {VDD VSS} $metal_low $x $channel_start [expr {$x + $strap_width}] $far]} {
        continue
      }
      if {[blocked [other $inner] $metal_high $x $start [expr {$x + $strap_width}] $channel_end]} {
        continue
      }
      add_shape $net $metal_high $x $start [expr {$x + $strap_width}] $channel_end
      if {!$plate} {
        add_via $net $x $bus_bottom [expr {$x + $strap_width}] $bus_top
      }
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

  # the outer supply runs straight up TopMetal2 into its ring
  set net [$block findNet $outer]
  lassign [dict get $buses $outer] - bus_bottom - bus_top plate
  set start [expr {$up > 0 ? $bus_bottom : $bus_top}]
  set far [expr {$up > 0 ? [lindex $outer_ring 2] : [lindex $outer_ring 1]}]
  set placed 0
  for {set x [expr {max($low, [lindex $outer_ring 3])}]} {$x <= min($high, [lindex $outer_ring 4] - $strap_width)} \
      {incr x $dbu} {
    if {[blocked [other $outer] $metal_high $x $start [expr {$x + $strap_width}] $far]} {
      continue
    }
    add_shape $net $metal_high $x $start [expr {$x + $strap_width}] $far
    if {!$plate} {
      add_via $net $x $bus_bottom [expr {$x + $strap_width}] $bus_top
    }
    set placed 1
    incr joined
    break
  }
  if {!$placed} {
    lappend skipped "[$inst getName]/$outer"
  }
}
puts "pad straps added: $joined"
if {[llength $skipped] > 0} {
  puts "pads without a strap: [llength $skipped] $skipped"
}

# core straps carried on to the east and west rings
# pdngen ends some TopMetal2 straps at the last TopMetal1 strap short of the ring. The Metal1 rails beside
# them then carry the current between the strap ends and the ring, beyond their density limit above the
# north-east keep-out, so each such strap is carried on to its ring where no other shape or keep-out is in
# the way.
set core_box [$block getCoreArea]
set carried 0
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set rings {}
  foreach box [shapes $name $metal_low] {
    lassign $box left bottom right top type
    if {$type eq "RING" && $top - $bottom > $right - $left} {
      lappend rings [list $left $bottom $right $top]
    }
  }
  foreach strap [shapes $name $metal_high] {
    lassign $strap left bottom right top type
    if {$type ne "STRIPE" || $right - $left < $top - $bottom || $right < [$core_box xMin] || $left > [$core_box xMax]} {
      continue
    }
    foreach ring $rings {
      lassign $ring ring_left ring_bottom ring_right ring_top
      if {$bottom < $ring_bottom || $top > $ring_top} {
        continue
      }
      if {$ring_left >= [$core_box xMax] && $right < $ring_left} {
        set x0 $right
        set x1 $ring_right
      } elseif {$ring_right <= [$core_box xMin] && $left > $ring_right} {
        set x0 $ring_left
        set x1 $left
      } else {
        continue
      }
      set clear 1
      foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $bottom && [$box yMin] < $top} {
          set clear 0
        }
      }
      foreach other_name {VDD VSS} {
        foreach box [shapes $other_name $metal_high] {
          lassign $box b_left b_bottom b_right b_top
          if {$box eq $strap} {
            continue
          }
          set spacing [spacing_between $metal_high $box [list $x0 $bottom $x1 $top]]
          if {$b_right + $spacing > $x0 && $b_left - $spacing < $x1 && $b_top + $spacing > $bottom
              && $b_bottom - $spacing < $top} {
            set clear 0
          }
        }
      }
      if {!$clear} {
        continue
      }
      add_shape $net $metal_high $x0 $bottom $x1 $top
      add_via $net $ring_left $bottom $ring_right $top
      incr carried
    }
  }
}
puts "core straps carried to the ring: $carried"

# every core supply pad strapped on its own supply
set own_supply {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS}
set unjoined {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $own_supply $master]} {
    continue
  }
  set name [dict get $own_supply $master]
  set buses [supply_buses $inst]
  if {![dict exists $buses $name] || ![strapped $name [dict get $buses $name]]} {
    lappend unjoined [$inst getName]
  }
}
if {[llength $unjoined] > 0} {
  error "supply pads without a strap of their own supply: $unjoined"
}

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
