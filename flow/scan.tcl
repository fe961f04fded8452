source $::env(FLOW_DIR)/common.tcl
load_stage

# test-mode register and phase counter stay off the chains
set excluded {}
foreach inst [all_registers -cells] {
  foreach pattern $::env(SCAN_EXCLUDE) {
    if {[string match $pattern [get_full_name $inst]]} {
      lappend excluded $inst
      break
    }
  }
}
if {[llength $excluded] == 0} {
  error "no register matches SCAN_EXCLUDE"
}
foreach inst $excluded {
  puts "unscanned [get_full_name $inst]"
  set_dont_touch $inst
}

# scan_replace fails on ihp once the grid exists, so it runs here
set_dft_config -clock_mixing no_mix
scan_replace

foreach inst $excluded {
  unset_dont_touch $inst
}

# scan enable of the cells
# scan_en acts only in test mode, so the cells' scan enables take it through an AND with the test-mode register
set block [ord::get_db_block]
set test_mode [$block findInst u_core.u_control_registers.u_test_mode_reg]
if {$test_mode eq "NULL"} {
  error "test-mode register not found"
}
set enable_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] u_core.u_clock_control.u_scan_enable_gate]
[$enable_gate findITerm A] connect [[$test_mode findITerm Q] getNet]
[$enable_gate findITerm B] connect [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set enable [odb::dbNet_create $block u_core.scan_enable_cells]
[$enable_gate findITerm X] connect $enable

# until the chains are stitched each scan flop recirculates its own Q in shift
set scanned 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scanned
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    [$inst findITerm SCD] connect [$q getNet]
    [$inst findITerm SCE] connect $enable
  } elseif {[string match sg13g2_df* $master]} {
    incr plain
  }
}
puts "scan flops $scanned, unscanned flops $plain"
if {$plain != [llength $excluded]} {
  error "[expr {$plain - [llength $excluded]}] flops were not replaced"
}

write_stage
