source $::env(FLOW_DIR)/common.tcl
load_stage
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5

# nets left over an antenna ratio by the diode rounds
# The IHP rules give no diode relief on the cumulative area ratio of Metal2, so a long Metal2 run stays in
# violation whatever diodes it gets. Such a net is cut by a buffer halfway between its driver and the pin that
# fails, and both halves are routed again.
proc failing_pins {report} {
  set pins {}
  set net ""
  set pin ""
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match "*VIOLATED*" $line] && $pin ne ""} {
      dict set pins $pin $net
    }
  }
  close $file
  return $pins
}

proc place_fill {} {
  filler_placement -prefix FILLER_ $::env(FILL_CELLS)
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

set violations [check_antennas -report_file $::env(STAGE_DIR)/antenna_before.rpt]
puts "antenna violations after the routed repair: $violations"
if {$violations > 0} {
  set pins [failing_pins $::env(STAGE_DIR)/antenna_before.rpt]
  if {[dict size $pins] == 0} {
    error "antenna report names no failing pin"
  }
  remove_fillers
  global_route -start_incremental -allow_congestion
  set master [[ord::get_db] findMaster $::env(ANTENNA_BUFFER)]
  set cut 0
  dict for {pin_name net_name} $pins {
    set net [$block findNet $net_name]
    set slash [string last / $pin_name]
    set sink [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm \
      [string range $pin_name [expr {$slash + 1}] end]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "no driver on $net_name"
    }
    lassign [$driver getAvgXY] found x0 y0
    lassign [$sink getAvgXY] found x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set buffer [odb::dbInst_create $block $master antenna_cut_$cut]
    set half [odb::dbNet_create $block antenna_cut_${cut}_net]
    $sink disconnect
    $sink connect $half
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $half
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "cut $net_name at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) for $pin_name"
    incr cut
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  place_fill
  detailed_route -verbose 1 -output_drc $::env(STAGE_DIR)/antenna_drc.rpt
  set markers 0
  if {[file exists $::env(STAGE_DIR)/antenna_drc.rpt]} {
    set drc [open $::env(STAGE_DIR)/antenna_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
  }
  puts "router DRC markers after the cuts: $markers"
}
set violations [check_antennas -report_file $::env(STAGE_DIR)/antenna_after.rpt]
puts "antenna violations: $violations"
write_db $::env(OUTPUT_DB)
