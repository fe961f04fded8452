# rockjumper chip, flat, with its pad ring
kind = "block"
kit = "ihp-sg13g2"

# about 31,000 cells planned; a ceiling of twice that, since synthesis settings alone move the count by half
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# 2% of the supply on each rail at 1.25 times the workload's power; static drop scales with current, so 1.6% at its own power
[limits]
ir_drop_pct = 1.6

# signals on Metal1 to Metal5, power up to TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# the chip is filled
[decks]
density = true

# shift clocks: core clock through the group gates, one pulse in three
[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2"]
modes = ["shift"]
period_ns = 21.8182

# output clock, core clock divided by 2, inside and at its pin
[[timing.clock]]
name = ["half_clk", "out_clk"]
modes = ["func", "capture"]
period_ns = 14.5455

[[timing.clock]]
name = ["link_clk"]
modes = ["func", "capture"]
period_ns = 10.0

[[timing.clock]]
name = ["spi_clk"]
modes = ["func", "capture"]
period_ns = 100.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "capture", "shift"]
period_ns = 7.2727

[[timing.clock]]
name = ["*"]
modes = ["func", "capture", "shift"]
uncertainty_ns = [0.05, 0.22]

# link input against the forwarded link clock at its pin
[[timing.port]]
name = ["link_valid", "link_start", "link_data*"]
modes = ["func"]
input_ns = [1.0, 4.5]

# output port against the forwarded output clock at its pin; receiver hold taken as zero
[[timing.port]]
name = ["out_start", "out_data*"]
modes = ["func"]
output_ns = [0.0, 6.5]

# spi mode 0: the master changes spi_cs_n and spi_mosi at most 40 ns after a falling edge of spi_clk, which is
# 90 ns after the rising edge at the 100 ns period; spi_miso is held to 40 ns before the rising edge
[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [0.0, 90.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 40.0]

# scan pads, and any other port timed in a test mode: tester timing against the clock pin
[[timing.port]]
name = ["*"]
modes = ["capture", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "pin"

# board load: 8 pF on spi_miso, whose tri-state pad is characterized to 10 pF including its bond pad,
# and 10 pF on the output port and the scan outputs; inputs are given a transition, not a driving cell
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "shift"]
load_ff = 8000

[[timing.port]]
name = ["out_*", "scan_out*"]
modes = ["func", "capture", "shift"]
load_ff = 10000

# sustained link-rate run of wide three-fragment clusters: link words of fully output clusters per link cycle
[[goal]]
figure = "bench_link_rate_pct"
min = 99.0

# outline at RTL freeze: core 1185.6 x 1780.4 um at 53% utilization, die 1945 x 2505 um with the pad ring
[[goal]]
figure = "die_area_um2"
max = 4.873e6
