Run 007: clock tree
===================

Run 007 adds the clock tree stage (``make cts``) to the placed database of 93af791, whose placement
repeats run 006 exactly (+0.008 ns, 40,493 cells). The stage builds the trees, hangs the SRAM clock
pins on them, balances the three group trees, reads the constraints again with propagated clocks, and
repairs setup and then hold with the slow and fast views loaded together. Each corner is then timed
in a session of its own with placement parasitics.

Tree roots
----------

The tree builder started from the clock ports, whose nets on the board side of the pads are
dont_touch, and stopped there::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 1 sinks.
   [ERROR ODB-0372] Attempt to disconnect iterm u_bond_core_clk/pad of dont_touch net core_clk

With dont_touch cleared on those nets, it put buffers between bond pads and I/O pads and then crashed
in ``LatencyBalancer::run``. The stage therefore lists the nets on the core side as ``-clk_nets``: the
core clock pad's output, the three group gate outputs and the three test clock mux outputs. The list
is passed as one string, since a Tcl list of escaped names fails with ``CTS-0056``. With both corners
loaded, dummy loads stop the builder (``CTS-0118 No phyiscal master cell found for dummy cell
sg13g2_inv_4``), so the stage runs with ``-dont_use_dummy_load``. The builder also moved each listed
net's driver to the middle of its sinks: the group gates went up to 900 um from their enables, which
broke the slew limit on gate 2's enable (2.87 ns against 2.51 ns). The drivers are now held FIRM
during the tree.

Leaves have 8 sinks at most (``CTS_CLUSTER_SIZE``), for the fanout limit of 8, with buffers every
100 um. The tree has 1,682 buffers (all ``sg13g2_buf_16``)::

   [INFO CTS-0098] Clock net "u_core.g_lane\[0\].u_centroid_lane.clk"
   [INFO CTS-0099]  Sinks 3963
   [INFO CTS-0100]  Leaf buffers 537
   [INFO CTS-0102]  Path depth 12 - 13

SRAM clock pins
---------------

On their own, the SRAM clock pins got a shallow macro tree that clocked them 0.9 to 1.1 ns ahead of
the registers of their group (bank ``A_CLK`` at 1.78 to 1.82 ns, group 2 registers at 2.88 ns mean).
The stage now takes the nine SRAMs' clock pins off their nets before the tree, and afterwards connects
each to the nearest net that feeds leaf buffers of its own tree::

   sram clock u_core.u_bank_crossbar.g_bank\[0\].u_bank_ram.u_macro/A_CLK on clknet_6_16_0_u_core.group_clk\[2\]_regs, 29 um from its driver
   sram clock u_core.u_cluster_fifo.u_fifo_ram.u_macro/A_CLK on clknet_3_7_1_u_core.link_clock, 275 um from its driver

Each SRAM is then clocked about one leaf buffer ahead of the mean of its group (0.11 to 0.20 ns at
the slow corner, 0.05 to 0.12 ns at the fast one). The read path, which binds, gains that much, and the
address and write data paths, which have about 5 ns to spare, lose it.

Group balance
-------------

Each listed net gets a tree of its own, and the builder does not balance them against each other.
Group 1 (3,963 registers) came out 0.38 ns ahead of group 2 at the slow corner. The stage inserts
``sg13g2_buf_4`` at the root of the earliest group until every group's mean latency lies within
0.1 ns of the latest. The first buffer at a root makes its group earlier, since it takes the long
wire off the gate. Balancing took 14 buffers::

   group mean latency: 0 3.397176081868129 1 3.2622501874842382 2 3.643805277711564
   ...
   group mean latency: 0 3.5986332120879125 1 3.5584275377239485 2 3.643805277711564

Hold repair
-----------

With two corners in one session, the forwarded out_clk takes latency from both, and the output ports
showed -6.04 ns of hold that neither corner has alone. ``repair_timing -hold`` spent its moves on them
and left the core to half_clk crossing unrepaired. The stage now sets ``set_false_path -hold`` on the
output ports in its own session only, and output hold is judged in the one-corner sessions. The
setup repair used a margin of 0.1 ns and the hold repair one of 0.03 ns, with scan_en free::

   [INFO RSZ-0046] Found 555 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 890 hold buffers.
   hold buffers 890, 14533 um2, 1.66% of the cell area 876622 um2

Results
-------

Latency is the arrival of the clock edge at each sink, from the clock port, in the func mode.
"gated" counts every register and SRAM below the three group gates.

==================  ======  ================  ================
set                 sinks   spread, slow      spread, fast
==================  ======  ================  ================
core_clk, gated     7,461   0.433 ns          0.325 ns
group 0             1,820   0.231 ns          0.152 ns
group 1             3,963   0.188 ns          0.101 ns
group 2             1,678   0.433 ns          0.325 ns
half_clk            22      0.199 ns          0.182 ns
link_clk            236     0.419 ns          0.293 ns
spi_clk             50      0.083 ns          0.051 ns
==================  ======  ================  ================

=========================  ==================  ============================
figure                     run 006 (place)     run 007 (cts)
=========================  ==================  ============================
WNS setup, func, slow      +0.008 ns (ideal)   +0.038 ns
TNS setup, func, slow      0 ns                0 ns
WNS hold, func, slow       \-                  +0.030 ns
WNS hold, func, fast       \-                  -0.237 ns
TNS hold, func, fast       \-                  -1.874 ns
WNS setup, func, fast      \-                  +3.317 ns
clock buffers              0                   1,682 (tree), 14 (balance)
hold buffers               0                   890 (1.66% of area)
cell area                  785,102 um2         876,622 um2
=========================  ==================  ============================

The stage took 2 min 35 s on 8 threads, with both corner reports.

Open
----

- The shift-phase counter (2 registers) is clocked before the gates, at 0.58 ns against 3.62 ns mean
  for the gated registers, so the core_clk domain spreads 3.30 ns when it is counted. It drives only
  the gate enables, whose check is at the gates' clock pins.
- half_clk arrives 2.3 ns after the gated core_clk registers (5.92 ns against 3.62 ns at the slow
  corner). The divider is itself a group 2 register, and its output, the test mux and the unbuffered
  wire from the mux to the root of the output registers' tree take 1.68 ns. Before the drivers were
  held, the mux sat 1,100 um from the divider, and the gap was 3 ns. The core to half_clk crossing
  (crossing_reader into output_serializer) still misses hold at the fast corner by up to 0.18 ns.
- Output hold against out_clk misses by up to 0.24 ns at the fast corner (out_data). The forwarded
  clock is not yet balanced against the output registers.
- The port constraints still count from the ideal clock, so the link inputs are held to their
  1.0 ns minimum against a tree of 1.8 ns, and 12 of the link input pads now drive hold buffers.
- Capture and shift modes were not timed, and hold buffers were counted in the func mode only.
- ``report_clock_skew`` gives 0.79 ns for core_clk and 0.71 ns for link_clk at the slow corner, with
  0.22 ns of uncertainty and the ports' own paths in it. The table above is from the sinks' arrivals.
