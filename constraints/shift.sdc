set constraints [file dirname [info script]]
set group_gate {u_core.u_clock_control.g_group[%d].u_group_gate.u_cell/GCLK}

# core clock
create_clock -name core_clk -period 7.2727 [get_ports core_clk]

# shift clocks
# each group gate passes one core pulse in three, group 0 first, so the shift clocks are defined on the gate outputs one core period apart
create_generated_clock -name shift_clk0 -source [get_ports core_clk] -master_clock core_clk -edges {1 2 7} [get_pins [format $group_gate 0]]
create_generated_clock -name shift_clk1 -source [get_ports core_clk] -master_clock core_clk -edges {3 4 9} [get_pins [format $group_gate 1]]
create_generated_clock -name shift_clk2 -source [get_ports core_clk] -master_clock core_clk -edges {5 6 11} [get_pins [format $group_gate 2]]

# shift mode
# the test-mode register holds 1 and the tester keeps rst_n high while shifting, and scan_en stays free so that the shift paths are timed
set_case_analysis 1 [get_pins u_core.u_control_registers.u_test_mode_reg/Q]
set_case_analysis 1 [get_ports rst_n]

source $constraints/common.tcl

# scan enable
set_input_delay -clock core_clk -max 9.0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0.0 [get_ports scan_en]

# the tester holds core_clk low for two core periods on each side of a scan_en change (bench run test=scan), and scan_en moves up to 9 ns after an edge, so its paths get three core periods from the launching edge
set_multicycle_path -setup -start 3 -from [get_ports scan_en]
set_multicycle_path -hold -start 2 -from [get_ports scan_en]

# scan chains
# chain i starts in group i/2, and a chain that balance makes cross groups ends one group lower, past its lockup latch
# u_scan_lockup_<i> (flow/scan_chains.tcl), so scan_in is timed against the shift clock of the chain's first group and
# scan_out against that of its last group, which the latch shows. Which chains cross follows the groups' register
# counts, so the latches are looked up rather than listed.
set lockups {}
foreach latch [get_cells -quiet {u_scan_lockup_*}] {
  lappend lockups [get_full_name $latch]
}
foreach chain {0 1 2 3 4 5} {
  set first_group [expr {$chain / 2}]
  set first shift_clk$first_group
  set last shift_clk[expr {"u_scan_lockup_$chain" in $lockups ? $first_group - 1 : $first_group}]
  set_input_delay -clock $first -max 9.0 [get_ports scan_in[$chain]]
  set_input_delay -clock $first -min 0.0 [get_ports scan_in[$chain]]
  set_output_delay -clock $last -max 9.0 [get_ports scan_out[$chain]]
  set_output_delay -clock $last -min 0.0 [get_ports scan_out[$chain]]
}

# functional inputs
set functional_inputs [get_ports {link_valid link_start link_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 9.0 $functional_inputs
set_input_delay -clock core_clk -min 0.0 $functional_inputs

# The tester holds the functional inputs steady through a shift step, so their paths into the group registers have two
# core periods. While shifting they reach only D pins that scan_en deselects, so a change at a shift pulse is never
# taken and their hold check moves to the edge before the launching one.
set_multicycle_path -setup -start 2 -from $functional_inputs
set_multicycle_path -hold -start 2 -from $functional_inputs

# functional outputs
set functional_outputs [get_ports {out_clk out_start out_data[*] spi_miso}]
set_output_delay -clock core_clk -max 9.0 $functional_outputs
set_output_delay -clock core_clk -min 0.0 $functional_outputs

# the tester strobes only scan_out while shifting
set_false_path -to $functional_outputs
