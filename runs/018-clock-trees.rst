Run 018: clock trees for skew in every mode
===========================================

The trees of this run were built and timed with the platform's layer RC, before the fit of run 017;
run 019 repeats them with the fitted values.

Run 018 rebuilds the clock trees (``make cts THREADS=8`` on three cores) on run 016's placement and
takes them through global route (``make global_route THREADS=8``). The stages from synthesis to
placement are run 016's, copied with their keys. Their key had moved with the 8 pF load on spi_miso
(ffd4257), which does not change the placement, so they were held with ``make -o``. The tree stage
ran four times while the changes below were made, and global route ran on the last two trees. The
figures are those of the fourth tree (8421d6c). The skew script (``make check-skew``) ran on the
tree stage's database in all three modes at both corners, and on the global-route database with its
routes (``GLOBAL_ROUTING=1``, new). The sign-off was not run.

Run 016 missed the project's skew target and four sign-off items that the trees cause::

   skew capture slow, limit 0.6 ns, 0 registers without a clock in this mode
   core_clk       7871     3.650     3.976     4.252     0.602  fail
         3.650 u_core.u_link_receiver.word[11]$_DFF_PN0_/CLK
         4.252 u_core.u_fragment_commit.fill[56]$_DFFE_PN0P_/CLK
   port_skew/shift/slow_1p08V_125C/shift_clk2: 2.3515 ns (at most 0.65454),
      u_core.u_clock_control.half_divider$_DFF_PN0_/CLK at 1.161, mean 3.512
   slew/func/typ_1p20V_25C: 242.78 ps (at most 150),
      u_core.u_bank_crossbar.g_bank[1].u_bank_ram.read_data[11]$_DFF_PN0_/CLK
   hold/capture/slow_1p08V_125C: -0.096639 ns (at least 0),
      u_core.u_link_receiver.link_repairs_gray[12]$_DFF_PN0_/Q to
      u_core.u_control_registers.g_counter_sync[12].u_repairs_sync.capture_stage$_DFF_PN0_/D
   hold/func/fast_1p32V_m40C: -0.020358 ns (at least 0),
      u_core.u_bank_crossbar.g_bank[0].port_data[7]$_DFF_PN0_/Q to ...g_bank[0].u_bank_ram.u_macro/A_DIN[7]

The 0.799 ns spread of group 0 in run 013's record (the FIFO's A_CLK early, the SPI registers late)
was still in run 016's ``cts/checks`` folder, but those logs predate run 016's tree, which spreads
0.602 ns in the capture mode and 0.518 ns in group 0 in the shift mode.

Diagnosis
---------

Skew. The tree builder leaves 40 registers on nets that also feed clock buffers, up to 560 um from
their driver (``word[11]``, the link tree's earliest register, is one), and puts some leaf buffers up
to 670 um from their parent, 0.3 ns after the rest of their tree (``fill[56]``, the FIFO's read
synchronizers). The SRAM clock pins were hung one level above the leaves, up to 0.24 ns ahead of
their group. The test inputs of the link, SPI and half_clk muxes were aimed through the functional
input's arc, in steps of a 0.5 ns delay cell, and the link input hung on a balance buffer beside the
gates with one buffer driving 1,400 um to its mux. In the test modes the link registers came 0.21 ns
before group 0 with placement parasitics and 0.42 ns before it with run 016's routed extraction. The
estimate overstates long clock wires. In run 016's routed SPEF, clock nets of 100 to 300 um have
2.46 ohm/um, as estimated (2.49), but nets over 600 um only 0.99 ohm/um, since the router takes them
up to Metal4 and Metal5.

Latency floor. ``CTS_GATED_LATENCY`` held every gated register at 3.95 ns or later at the slow
corner, with 8 to 11 balance buffers on each gate. Clocked from the root of the group 2 tree beside
the gates, the divider still gave half_clk 4.07 ns, 600 um away in the east strip, and in an earlier
tree the link registers behind their test mux reached 4.06 ns, so the floor lifted the gated
registers to those sets. It no longer serves. The divider now sits among its registers and is held
by the port skew limit (below), which no floor changes, and the link test input reaches the groups
from the gate's output. Group 2's own tree, which spans the bank column and the east strip from the
gates at the south, comes 0.7 ns after groups 0 and 1 and sets the level. The floor is removed, and
the mean latency of the gated registers falls from 3.98 to 3.35 ns at the slow corner.

Port skew. The divider is a scan register of group 2, so in the shift mode the sign-off holds it to
3% of the shift period (0.65 ns) from that group's port registers, all of which take scan_en. In the
func mode it must lead half_clk's registers by its clock-to-output, the mux and the half_clk tree,
which took 2.4 ns beside the gates. Once moved, its output still drove the next scan register 1,000
um away, which cost 1 ns of clock-to-output.

Clock pin slew. Bank 1's ``read_data[11]`` is one of the 40 registers on branch nets, 560 um from a
buffer at the bank column that also drove two SRAM clock pins (278 ps at the slow corner with
placement parasitics).

Test-mode hold. In the capture and shift modes the link clock is group 0's clock through the link
mux. From ``link_repairs_gray[12]`` (link test tree, 3.09 ns at the sign-off's slow corner) to its
synchronizer (group 0's own tree, 3.85 ns) the data is a clock-to-output alone, so the 0.42 ns by
which the link registers came early was the cause, and the tree is the fix. At the fast corner the
link registers still come 0.09 ns before group 0 at global route, where no test-mode repair runs.
In the third tree of this run, repaired to 0.03 ns as before, the counters' synchronizers then read
-0.02 ns there, and that remainder is left to the repair.

Func hold at bank 0's data inputs (-0.020 ns, fast). The SRAM's A_CLK came 0.14 ns (derated) after
its port register on a neighbouring leaf, and the repair had left the path at its 0.03 ns margin
with placement parasitics. It is a repair margin matter. The SRAM clock now hangs at its group's
mean, still 0.08 ns (derated) after that register at the fast corner, and the path reads +0.34 ns
after the tree and +0.28 ns at global route at the fast corner, since the test-mode repair of the
capture mode lengthened it.

Fix
---

* The divider, its feedback inverter, the half_clk mux and the half_clk reset synchronizer move to
  the middle of the half_clk registers (``flow/cts.tcl``), and the divider's scan path leaves through
  a buffer. Its clock pin hangs on the group 2 tree, leading the gated mean by the 1.36 ns to its
  registers but by no more than ``CTS_DIVIDER_LEAD`` (0.45 ns), so half_clk comes 1.0 ns after
  core_clk at the slow corner. The half_clk crossings are repaired at both corners
  (``flow/cts_crossings.tcl``), and the latency floor is removed.
* Registers on branch nets get a leaf buffer of the tree's own type beside them. SRAM clock pins,
  and leaves whose registers miss their tree's mean by more than ``CTS_LEAF_TOLERANCE`` (0.15 ns, 15
  leaves), are hung where they reach the mean (``hang`` in ``flow/clocks.tcl``).
* The test clock inputs are hung in a capture-mode session at the slow corner
  (``flow/cts_test_modes.tcl``), where their registers are timed through the mux, against the gated
  mean with all inputs off. A tap wire longer than 100 um gets a buffer every ``CTS_TAP_SPAN`` (300
  um), and a tap is made up with delay cells and then buffers. The taps skip the gates' own outputs.
* Test-mode hold is repaired to ``TEST_HOLD_SLACK_MARGIN`` (0.1 ns) instead of 0.03 ns.
* Inserted buffers give their nets names of their own (``group_balance_net``, ``output_delay_net``
  and so on), so the final stage finds no net to rename.
* ``make check-skew`` prints each tree's insertion delay and spread and the worst clock pin slew,
  counts no antenna diode towards a clock net's fanout, and takes a global-route database.

Results
-------

Skew (spread of the clock pin arrivals, ns) from ``make check-skew``, per clock, that is per domain
in the func mode, for the whole core in the capture mode and per group in the shift mode:

======================  ===========  ===========  =============  =============
mode, corner            016, tree    018, tree    016, g. route  018, g. route
======================  ===========  ===========  =============  =============
func slow, core_clk     0.510        0.250        \-             0.287
func slow, link_clk     0.408        0.208        \-             0.162
func fast, core_clk     0.485        0.268        \-             0.225
capture slow            0.602        0.294        0.573          0.366
capture fast            0.485        0.392        \-             0.299
shift slow, group 0     0.518        0.211        0.514          0.193
shift slow, group 1     0.211        0.096        0.221          0.116
shift slow, group 2     0.510        0.230        0.555          0.277
shift fast, group 0     0.285        0.346        \-             0.266
shift fast, group 2     0.401        0.229        \-             0.211
worst clock pin slew,   278 ps       139 ps       370 ps         167 ps
slow corner
======================  ===========  ===========  =============  =============

Insertion delay, mean and spread (ns) of each tree after the tree stage, placement parasitics. The
capture and shift modes give the same figures for each tree. The mux trees carry link_clk, spi_clk
and half_clk in the func mode and their group's clock in the test modes.

=====================  ==============  ==============  ==============  ==============
tree                   slow, func      slow, test      fast, func      fast, test
=====================  ==============  ==============  ==============  ==============
group 0                3.359 / 0.166   3.359 / 0.166   1.620 / 0.152   1.620 / 0.152
group 1                3.372 / 0.096   3.372 / 0.096   1.635 / 0.097   1.635 / 0.097
group 2                3.410 / 0.230   3.410 / 0.230   1.637 / 0.213   1.637 / 0.213
link mux               1.830 / 0.208   3.331 / 0.208   0.885 / 0.162   1.587 / 0.162
spi mux                0.815 / 0.017   3.322 / 0.017   0.359 / 0.019   1.407 / 0.019
half_clk mux           4.368 / 0.007   3.414 / 0.007   1.989 / 0.005   1.563 / 0.005
phase counter          3.509           3.509           1.521           1.521
=====================  ==============  ==============  ==============  ==============

In run 016 the same trees stood at 4.071 / 0.259, 3.920 / 0.211 and 3.952 / 0.510 (groups), 1.846 /
0.408 and 3.857 (link), 0.801 and 3.803 (spi), 3.644 / 0.082 and 3.960 (half_clk) and 3.982 (phase
counter) at the slow corner.

Stage figures, each corner in a session of its own, and the divider's lead on group 2's mean in the
shift mode (the sign-off's port skew, at most 0.65 ns):

=============================  ===================  ===================
figure                         run 016              run 018
=============================  ===================  ===================
tree: setup, hold slow         +0.228, +0.030 ns    +0.231, +0.029 ns
tree: setup, hold fast         +2.014, -0.041 ns    +2.067, +0.022 ns
tree: output port hold fast    +0.277 ns            +0.075 ns
hold cells, both modes         1.59%                2.39%
global route: setup, hold      +0.060, +0.057 ns    -0.086, +0.053 ns
slow
global route: setup, hold      +2.232, +0.030 ns    +2.287, +0.036 ns
fast
test modes, global route:      \-                   +0.05, +0.00 ns
hold slow, fast
divider lead, slow             2.35 ns (sign-off)   0.46 ns (tree),
                                                    0.47 ns (global route)
=============================  ===================  ===================

Global route reads -0.086 ns at the slow corner on one endpoint (``t5_width[2]`` into lane 1's
``t6_charge_high[6]``, weak drivers as in run 015), which its repair never reached. With both
corners in one session the forwarded out_clk mixes the corners' latencies, and with the divider now
clocked later, the output port's setup read -0.55 ns in that session (+4.40 ns at the slow corner
alone). The repair stopped on it::

   final |       0 |      28 |       13 |      0 |     0 |    +0.0% |   -0.551 |  ... | out_data[3]
   [WARNING RSZ-0062] Unable to repair all setup violations.

A copy of ``flow/global_route.tcl`` in the build folder, with the output port's setup paths set
false before that repair, as its hold paths already are, gave +0.072 ns setup and +0.053 ns hold at
the slow corner and +2.291 and +0.036 ns at the fast corner on the same tree.

Not checked
-----------

The sign-off, detailed routing and the routed repair were not run, so the sign-off's port skew,
clock pin slew at the typical corner and hold figures are not measured. The skew and lead figures
above rest on placement and global-route parasitics. Half_clk now comes 1.0 ns after core_clk at the
slow corner, and its crossings and the output port were checked at the tree stage and at global
route only. The test-mode hold at global route has no margin left at the fast corner (+0.00 ns in
the shift mode), and global route repairs the func mode alone. The spi test clock is made up with
three delay cells and comes 0.2 ns early at the fast corner. The skew script was seen to fail on run
016's tree (capture, slow corner, 0.602 ns).
