Run 015: detailed route, GDS and the first full sign-off run
============================================================

Run 015 continues runs 013 and 014 (commit ce1cf3d, RTL of ab2045c) with ``make gds THREADS=8``:
filler cells, detailed routing on Metal2 to Metal5 with three rounds of antenna repair, the final
views and the GDS with the kit's seal ring and the project's fill. The router ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   antenna round 1: 22 nets
   antenna round 2: 2 nets
   antenna round 3: 1 nets
   router DRC markers 0
   antenna violations 0
   filler cells 58383
   Total wire length = 2803715 um.

Detailed routing took 23 minutes on 8 threads, the fill 6 minutes. The first sign-off attempt stopped
in rtl, structure, crossings and equiv, because the clock tree's group_balance buffers had one name
for their instance and their net, which Yosys refuses in the final netlist. The final stage now
renames such nets (66 of them), and ``signoff run signoff/rockjumper.toml --record`` then ran whole
in 30 minutes::

   SIGNOFF FAIL rockjumper (not signed off): 20 passed; failed: gatesim, crossings, grid, routing, ir,
   drc, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=43160 die_area_um2=4.8722e+06 core_area_um2=2.1108e+06
   cell_area_um2=8.9041e+05 wire_length_um=2.8037e+06 power_mw=121.34 period_ns=7.2727
   setup_slack_ns=-0.39574 hold_slack_ns=-0.059536

Passed: lock, design, size, placement, structure, antenna, equiv, parasitics, corners, macros,
constrained, sdc, exceptions, bench, coverage, rtl, power, mutants, lvs and goals.

==================  ===============================================================================
check               what failed
==================  ===============================================================================
slack               func and capture setup -0.396 ns at the slow corner, 10 endpoints from
                    charge_splitter ``t5_valley`` into the lanes' ``t6_charge_high``, behind buf_1
                    drivers with 1.0 to 1.8 ns slews. Hold -0.043 to -0.060 ns at the SRAM data
                    inputs of bank 0 (2 to 9 endpoints a mode and corner).
electrical          29 slew violations at the slow corner (worst 3.18 ns against 2.51 at a bank port
                    register), one buffer at 320 fF against 300, and spi_miso's pad at 10.25 pF
                    against its 10 pF table, which the board's 10 pF and the bond pad's own
                    capacitance exceed together.
clocks              one clock-pin slew of 210 ps at the typical corner (150 ps allowed); port skew in
                    the shift mode from the half_clk divider (hung early on its gate's root) and the
                    falling-edge spi_miso register.
crossings           the test-mode reset entry matched nothing, since rst_n is held high in those modes.
grid                68 supply pins of the output delay cells on no net (marked dont_touch, so
                    global_connect left them out), and no block pin or source on any supply net.
ir                  could not count those cells' current.
gatesim             test=scan on the final netlist: the scan flops' SCE pins hung on the scan_en pad,
                    so scan_en toggled in the func mode shifted the chains and out_clk lost its period.
routing             ``top_layer``: 56 port nets reach TopMetal2, at their bond pads.
drc                 616 TV2.b and 1 TM1.b in the pad straps of the north and south rings, and eight
                    800 um windows of the core under 25% on Metal2 (5) and Metal3 (3).
==================  ===============================================================================

The func workload draws 121.3 mW (78.9 internal, 42.5 switching, 47.7 of it in the clock network,
27.6 in the pads). ``make ir-shift`` measured the shift workload at 35.9 mW on the placed database
of run 012, so the func workload is the higher one, and the sign-off's power and drop run on it.

Commit fdb6936 holds the fixes: the scan enables through an AND with the test-mode register, the
pad straps' vias and the four unjoined supply pads, the supply ports and the dont_touch cells'
supplies in the final stage, a routed repair stage (``make eco``), and denser small fill.
