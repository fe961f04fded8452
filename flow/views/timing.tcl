source $::env(FLOW_DIR)/views/corner.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set spef $::env(VIEWS_DIR)/spef/rockjumper_$corner.spef
set out $::env(VIEWS_DIR)/timing/$mode/$corner
file mkdir $out

suppress_message STA 1212
read_view_corner $corner
read_db $::env(FINAL_DIR)/rockjumper.odb
read_mode $mode
read_spef $spef

# worst, total and count of misses by kind of check, each endpoint once
set worst [dict create]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set key [list [$end check_role] [get_full_name [$end pin]]]
    set slack [$end slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
}
set summary [dict create]
foreach role {setup hold recovery removal} {
  dict set summary $role {0 0 0.0 -}
}
dict for {key slack} $worst {
  set role [lindex $key 0]
  if {![dict exists $summary $role]} {
    dict set summary $role {0 0 0.0 -}
  }
  lassign [dict get $summary $role] count misses total least
  incr count
  if {$slack < 0} {
    incr misses
    set total [expr {$total + $slack}]
  }
  if {$least eq "-" || $slack < $least} {
    set least $slack
  }
  dict set summary $role [list $count $misses $total $least]
}

set report [open $out/summary.rpt w]
puts $report "mode $mode, corner $corner, parasitics [file tail $spef]"
puts $report ""
puts $report [format "%-22s %10s %10s %10s %10s" check endpoints failing "WNS (ns)" "TNS (ns)"]
dict for {role figures} $summary {
  lassign $figures count misses total least
  if {$least ne "-"} {
    set least [format %.3f [expr {$least * 1e9}]]
  }
  puts $report [format "%-22s %10d %10d %10s %10.3f" $role $count $misses $least [expr {$total * 1e9}]]
}

# worst slack at each interface's pins
puts $report ""
puts $report [format "%-22s %10s %10s" pins "setup (ns)" "hold (ns)"]
foreach {label pattern} {
  "link inputs" {link_valid link_start link_data[*]}
  "output port" {out_start out_data[*]}
  "spi inputs" {spi_cs_n spi_mosi}
  spi_miso spi_miso
  rst_n rst_n
  scan_en scan_en
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
} {
  set worst_setup INF
  set worst_hold INF
  foreach port [get_ports $pattern] {
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
      continue
    }
    foreach side {setup hold} property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {$slack ne "INF" && ([set worst_$side] eq "INF" || $slack < [set worst_$side])} {
        set worst_$side $slack
      }
    }
  }
  set figures {}
  foreach value [list $worst_setup $worst_hold] {
    if {$value ne "INF"} {
      set value [format %.3f $value]
    }
    lappend figures $value
  }
  puts $report [format "%-22s %10s %10s" $label {*}$figures]
}
close $report
puts [exec cat $out/summary.rpt]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $out/max_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $out/min_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators -no_line_splits \
  > $out/electrical.rpt
puts "TIMING DONE $mode $corner"
