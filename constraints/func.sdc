set constraints [file dirname [info script]]
set half_clk_mux u_core.u_clock_control.u_half_clk_mux.u_cell

# core clock
create_clock -name core_clk -period 7.2727 [get_ports core_clk]

# half_clk is defined on the test mux behind the divider register, because a clock on the register's own output stops the tree builder
create_generated_clock -name half_clk -source [get_ports core_clk] -master_clock core_clk -divide_by 2 [get_pins $half_clk_mux/X]
create_generated_clock -name out_clk -source [get_pins $half_clk_mux/X] -master_clock half_clk -divide_by 1 [get_ports out_clk]

# asynchronous clocks
create_clock -name link_clk -period 10.0 [get_ports link_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_clk]

# functional mode
# the test-mode register holds 0 and scan_en is low, so the clock muxes pass link_clk, spi_clk and the divider, and every group gate is open
set_case_analysis 0 [get_pins u_core.u_control_registers.u_test_mode_reg/Q]
set_case_analysis 0 [get_ports scan_en]

# The mux arcs carry no select condition, so without these lines check_timing reads 286 register clock pins
# with both link_clk or spi_clk and the group clock. The test inputs are cut.
set_disable_timing -from A1 -to X [get_cells u_core.u_clock_control.u_link_clk_mux.u_cell]
set_disable_timing -from A1 -to X [get_cells u_core.u_clock_control.u_spi_clk_mux.u_cell]

source $constraints/common.tcl

# link input
set link_inputs [get_ports {link_valid link_start link_data[*]}]
set_input_delay -clock link_clk -max 4.5 $link_inputs
set_input_delay -clock link_clk -min 1.0 $link_inputs

# output port
set output_port [get_ports {out_start out_data[*]}]
set_output_delay -clock out_clk -max 6.5 $output_port
set_output_delay -clock out_clk -min 0.0 $output_port

# spi
# the master changes spi_cs_n and spi_mosi up to 40 ns after a falling edge of spi_clk, which is 90 ns after the rising edge
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_clk -max 90.0 $spi_inputs
set_input_delay -clock spi_clk -min 0.0 $spi_inputs
set_output_delay -clock spi_clk -max 40.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# spi_cs_n falls at least half a period before the first rising edge of a frame, and spi_miso must be valid 40 ns
# before that edge, so the enable path has 10 ns. The bound counts from the 90 ns input delay to the edge after next,
# less the 40 ns output delay: 90 + 10 + 40 = 140 ns.
set_max_delay 140.0 -from [get_ports spi_cs_n] -to [get_ports spi_miso]

# By the same rule the first falling edge of spi_clk in a frame comes a whole period after spi_cs_n falls, so the
# release of the frame reset is checked at the spi_miso register's falling edge one period later.
set_multicycle_path -setup 2 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_clk]
set_multicycle_path -hold 1 -from [get_ports spi_cs_n] -fall_to [get_clocks spi_clk]

# reset
# rst_n is asynchronous to every clock and released through a synchronizer in each domain, so its paths are bounded but have no hold check
set_max_delay 7.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# link and core crossings
# the fifo pointers and link counters cross in gray code through two-flop synchronizers, so only their skew is bounded, to less than a core period
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]

# spi and core crossings
# requests cross as toggles through synchronizers while address and data stay held until the next frame, and the read value is held from the turnaround byte until it is shifted out
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]

# scan inputs
# they reach only the scan inputs of the scan flops, which scan_en deselects in this mode, and are timed as in the test modes
set scan_inputs [get_ports {scan_in[*]}]
set_input_delay -clock core_clk -max 9.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs

# Every scan input ends on a scan flop's SCD pin, which its SCE pin (scan_en, held at 0 above) deselects, so no
# scan input path is used in this mode. The path is used in the shift mode and carries that mode's hold delay cells,
# so its setup is bounded by the shift period of three core cycles, whichever clock ends it here: a chain may begin
# at a register that this mode clocks by link_clk or spi_clk. The hold check stays.
set_max_delay 21.8 -ignore_clock_latency -from $scan_inputs
