set constraints [file dirname [info script]]

# core clock
create_clock -name core_clk -period 7.2727 [get_ports core_clk]

# capture mode
# the test-mode register holds 1 and scan_en is low, so every group gate is open and the link, spi and output registers run on group clocks through the test muxes
set_case_analysis 1 [get_pins u_core.u_control_registers.u_test_mode_reg/Q]
set_case_analysis 0 [get_ports scan_en]

# the tester holds rst_n high through the launch and capture pulses as it does while shifting, so no
# capture pattern resets a register and the reset tree is timed in the func mode only
set_case_analysis 1 [get_ports rst_n]

source $constraints/common.tcl

# functional inputs
set functional_inputs [get_ports {link_valid link_start link_data[*] spi_cs_n spi_mosi}]
set_input_delay -clock core_clk -max 9.0 $functional_inputs
set_input_delay -clock core_clk -min 0.0 $functional_inputs

# The tester applies the functional inputs before the launch pulse and holds them through the capture pulse, so their
# paths have two core periods. It changes them only while shifting, where scan_en deselects every D pin, and the launch
# pulse comes two core periods after scan_en falls, so no pulse that takes functional data sees them change and their
# hold check moves to the edge before the launch edge.
set_multicycle_path -setup 2 -from $functional_inputs
set_multicycle_path -hold 2 -from $functional_inputs

# functional outputs
set functional_outputs [get_ports {out_clk out_start out_data[*] spi_miso}]
set_output_delay -clock core_clk -max 9.0 $functional_outputs
set_output_delay -clock core_clk -min 0.0 $functional_outputs

# the tester does not strobe the functional outputs between the launch and capture pulses, and the captured state leaves through scan_out
set_false_path -to $functional_outputs

# scan inputs
# they reach only the scan inputs of the scan flops, which scan_en deselects in this mode, and are timed as in the test modes
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -max 9.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs

# Every scan input ends on a scan flop's SCD pin, which its SCE pin (scan_en, held at 0 above) deselects,
# so the setup check from scan_in is false in this mode. The hold check stays.
set_false_path -setup -from $scan_inputs

# scan outputs
# they follow the chain ends in test mode, and the tester strobes them only after the capture pulses,
# in the shift mode's timing, so only their hold check stays here
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -max 9.0 $scan_outputs
set_output_delay -clock core_clk -min 0.0 $scan_outputs
set_false_path -setup -to $scan_outputs
