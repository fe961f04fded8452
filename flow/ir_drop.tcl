set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(IR_DIR)
set supply_volts 1.2
set limit_pct $::env(IR_LIMIT_PCT)
set scale $::env(IR_CURRENT_SCALE)

foreach input [list $::env(IR_DB) $out/instances.tsv] {
  if {![file readable $input]} {
    puts "IR FAIL: cannot read $input"
    exit 1
  }
}
read_db $::env(IR_DB)
set block [ord::get_db_block]

# instance currents
# No Liberty is read here, so the solver takes exactly the power of the table and none of its own.
set table [open $out/instances.tsv]
gets $table
set grid_watts 0.0
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  set inst [$block findInst [lindex $fields 0]]
  if {$inst eq "NULL"} {
    puts "IR FAIL: instance [lindex $fields 0] of the power table is not in the database"
    exit 1
  }
  set watts [expr {[lindex $fields 6] * $scale}]
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set grid_watts [expr {$grid_watts + $watts}]
}
close $table
puts [format "grid: %.2f mW drawn by the core's cells and memories%s" [expr {$grid_watts * 1e3}] \
  [expr {$scale != 1.0 ? ", currents scaled by $scale" : ""}]]

# kit resistances
# The flow's set_layer_rc writes the estimation values into the layers (Via1 at 2 ohm a cut against the kit's 20),
# so each layer takes the first RESISTANCE that the technology LEF states for it.
set lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
set layer ""
while {[gets $lef line] >= 0} {
  regsub {#.*} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    set layer ""
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  }
}
close $lef
puts "resistances: [lmap name {Metal1 Via1 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  format %s=%g $name [[[ord::get_db_tech] findLayer $name] getResistance]
}]"

# feed points
# Each net is fed at its supply ports, which the final stage puts on the bond pads of the net's supply pads, where
# the board and the sign-off feed it. The solver then carries the current through the pad cells' pin shapes to the
# pad straps.
set dbu [$block getDbUnitsPerMicron]
proc feed_pads {net} {
  set pads {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set pad ""
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set bbox [$inst getBBox]
          if {[regexp {^(PAD|COVER)} [[$inst getMaster] getType]] && [$bbox xMin] <= [$box xMin] &&
              [$bbox yMin] <= [$box yMin] && [$bbox xMax] >= [$box xMax] && [$bbox yMax] >= [$box yMax]} {
            set pad [$inst getName]
          }
        }
        lappend pads [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $pad]
      }
    }
  }
  return $pads
}

foreach net_name {VDD VSS} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_volts : 0.0}]
}

# drop per rail
set failed 0
set report [open $::env(IR_REPORT) a]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set feeds [feed_pads $net]
  set loose [lsearch -all -inline -index 5 -exact $feeds ""]
  if {[llength $feeds] == 0 || [llength $loose] > 0} {
    puts "IR FAIL: $net_name has [llength $feeds] supply port shapes, [llength $loose] of them on no pad"
    exit 1
  }
  puts "$net_name fed at [llength $feeds] ports on [join [lsort -unique [lmap feed $feeds {lindex $feed 5}]] {, }]"

  # centres of the feed shapes in um, in the form of sign-off's power.sources
  set table [open $out/[string tolower $net_name].feeds.tsv w]
  foreach feed $feeds {
    lassign $feed layer x0 y0 x1 y1 pad
    puts $table [format "%s\t%.3f\t%.3f\t%s" $layer [expr {($x0 + $x1) / 2.0 / $dbu}] \
      [expr {($y0 + $y1) / 2.0 / $dbu}] $pad]
  }
  close $table

  set voltages $out/[string tolower $net_name].voltage.csv
  file delete $voltages
  analyze_power_grid -net $net_name -voltage_file $voltages -enable_em -em_outfile $out/[string tolower $net_name].current.csv

  # worst instance pin
  set worst -1.0
  set worst_at ""
  set stream [open $voltages]
  gets $stream header
  set columns [split [string map {" " ""} $header] ,]
  set column_inst [lsearch $columns Instance]
  set column_x [lsearch $columns Xlocation]
  set column_y [lsearch $columns Ylocation]
  set column_volts [lsearch $columns Voltage]
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set name [lindex $fields $column_inst]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match {CORE*} [[$inst getMaster] getType]] && ![[$inst getMaster] isBlock]} {
      continue
    }
    set drop [expr {abs([lindex $fields $column_volts] - ($net_name eq "VDD" ? $supply_volts : 0.0))}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at [format "%s (%.2f, %.2f um)" [string map {\\ {}} $name] [lindex $fields $column_x] \
        [lindex $fields $column_y]]
    }
  }
  close $stream
  if {$worst < 0} {
    puts "IR FAIL: analyze_power_grid gave no instance voltages for $net_name"
    exit 1
  }
  set drop_pct [expr {100.0 * $worst / $supply_volts}]
  set verdict [expr {$drop_pct <= $limit_pct ? "pass" : "fail"}]
  set line [format "drop %s: %.2f mV, %.3f%% of %.2f V, limit %.2f%%, worst at %s: %s" \
    $net_name [expr {$worst * 1e3}] $drop_pct $supply_volts $limit_pct $worst_at $verdict]
  puts $line
  puts $report $line
  if {$verdict eq "fail"} {
    set failed 1
  }
}

set verdict [expr {$failed ? "IR FAIL" : "IR PASS"}]
puts $report $verdict
close $report
puts $verdict
exit $failed
