source $::env(FLOW_DIR)/common.tcl
load_stage
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "no global route in $::env(INPUT_DB)"
}

# filler cells
filler_placement -prefix FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# detailed route
set_routing_layers -signal Metal2-Metal5
set options [list -verbose 1 -output_drc $::env(STAGE_DIR)/drc.rpt -output_maze $::env(STAGE_DIR)/maze.log]
detailed_route {*}$options -drc_report_iter_step 10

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
  filler_placement -prefix FILLER_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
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
set report [open $::env(STAGE_DIR)/detail_route.rpt w]
puts $report "router DRC markers $markers"
puts $report "antenna violations $antennas"
puts $report "filler cells $fillers"
close $report
puts [exec cat $::env(STAGE_DIR)/detail_route.rpt]

write_stage
