# uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.22 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# board
set_load 10 [all_outputs]

# a short trace to one controller input, since the tri-state pad's tables end at 10 pF with its bond pad
set_load 8 [get_ports spi_miso]
set_input_transition 0.5 [all_inputs]
