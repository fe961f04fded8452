Run 027: channel rails joined to the grid, clean clone of 969dd10
=================================================================

Run 027 is ``make signoff THREADS=8`` in a clean clone of 969dd10 with the locked limits beside it and
an empty build folder, started at 05:31 UTC. The flow reached the GDS at 08:25, and the same
script then ran the sign-off, ``make final-checks``, ``make views``, ``make picture`` and ``make
timing-kit-liberty`` on that build without a break.

Rails without via stacks
------------------------

Runs 025 and 026 failed the current-density check on the VDD followpin rail at y = 900.9 um, which
crosses the bank column from x = 1040.8 to 1591.2 um with no via to the grid. A probe of the power grid
stage's database (the rails of Metal1 and their Metal1 to TopMetal1 stacks) found 13 such rails, each
with more than 100 um between two stacks:

==========================================  ==============================================
rails (y of the rail's lower edge, um)      place
==========================================  ==============================================
VDD 530.24, 537.80; VSS 534.02              channel of banks 0 and 1
VDD 900.68; VSS 896.90, 904.46              channel of banks 2 and 3
VDD 1271.12; VSS 1267.34                    channel of banks 4 and 5
VDD 1634.00, 1641.56; VSS 1637.78           channel of banks 6 and 7
VDD 1860.80                                 first row above bank 7
VDD 1996.88 (no stack from x = 353 to 1116)  last row under the FIFO
==========================================  ==============================================

The grid generator places no stack inside a macro's halo. The floorplan script set each macro's
instance halo to the placement margins, 10 um on the pin edge and 20 um on the others. OpenDB keeps an
instance halo as one box with sorted corners, so an MX bank, whose pin edge faces north, held 10 um
below and 20 um above like an R0 bank, and the grid generator applies the box without mirroring.
The rows from 10 to 20 um above each MX bank, which the rows and the placement blockages leave open for
cells, therefore lost their stacks across the column. The rails above bank 7 and under the FIFO reach
0.1 um into a halo and lost theirs too.

969dd10 leaves the instance halo out. The rows and the placement blockages still keep the margins.
On the dev build's scan stage, the grid generator then adds 81 stacks (Via1 to TopVia1) and removes no
shape, and no rail has more than 100 um between stacks. Run 027's power grid stage reads the same.

Sign-off
--------

The sign-off's last line::

   SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt,
   levels, record

The open item is again the pending row of ``top_layer`` ('tool:', runs/021-top-layer.rst). Lock passed
and the faults group passed 4 of 4 in 205 s. DRC (with density, 3,572 s into the run), LVS, antenna,
grid, power (124.33 mW) and drop passed. The sign-off's drop fell from 1.176% (14.1 mV) in run 026
to 0.48% on VDD (5.79 mV) and 0.44% on VSS (5.31 mV), since the cells of the channel rows now reach
the grid at every strap. Its figures are in signoff.csv. The decap cells are 20,527 sg13g2_decap_8
and 4,969 sg13g2_decap_4 (25,496 cells, 296,772 um2, 900 pF), the spare groups 40 with 600 cells
(8,637 um2), as in run 026.

Timing
------

Worst slack by mode and corner (ns), sign-off with extracted parasitics and 5% OCV, against run 026:

=======  ==============  ==============  ==============  ==============  ==============  ==============
mode     setup slow      hold slow       setup typ.      hold typ.       setup fast      hold fast
=======  ==============  ==============  ==============  ==============  ==============  ==============
func     +0.086 (0.101)  +0.060 (0.064)  +1.615 (1.746)  +0.048 (0.063)  +2.161 (2.246)  +0.038 (0.043)
capture  +0.086 (0.101)  +0.060 (0.064)  +1.615 (1.746)  +0.048 (0.063)  +2.161 (2.246)  +0.027 (0.022)
shift    +0.546 (0.127)  +0.060 (0.064)  +2.367 (2.353)  +0.048 (0.063)  +2.843 (2.837)  +0.027 (0.022)
=======  ==============  ==============  ==============  ==============  ==============  ==============

The figures are the least slack of each check in the sign-off's own timing tables, with run 026's in
parentheses. The worst setup path is again an SRAM read (bank 2, A_DOUT[12] to its read register), the
worst hold a reset synchronizer's output into a scan input in the test modes. Recovery +1.139 ns
(slow), removal +0.261 ns (fast). Port skew at the slow corner: capture core_clk 0.210 ns (0.5
allowed), shift_clk2 0.384 ns (0.655 allowed, the half_clk divider). The routed repair's first
session read::

   ungated registers 0.240 ns after the gated mean, 0.620 ns a delay cell, 0 of 5 taken out

With the kit's standard-cell Liberty of revision 0.1.4 (``make timing-kit-liberty``, a what-if on the
same database and extraction) setup holds in every mode at the slow corner (+0.061 ns func and
capture, +0.399 ns shift), and hold misses by 2 ps at the fast corner in capture and shift (one
endpoint), where revision 0.1.3 reads +0.027 ns.

Current density
---------------

``make check-em`` on the final database, at 1.25 times each workload's power, passed. The worst ratio of
current to limit on each layer, over both rails, against run 026:

================  ===========================  ==========================
layer             functional (96.7 mW, core)   shift (64.9 mW, core)
================  ===========================  ==========================
Metal1            0.952 (2.071)                0.626 (0.759)
Via1 to Via4      0.032 (0.067)                0.019 (0.026)
Metal2            0.073 (0.077)                0.045 (0.045)
Metal3 to Metal5  0.085 (0.085)                0.057 (0.057)
TopVia1           0.046 (0.046)                0.031 (0.031)
TopMetal1         0.057 (0.057)                0.038 (0.037)
TopVia2           0.035 (0.035)                0.023 (0.023)
TopMetal2         0.079 (0.079)                0.052 (0.052)
================  ===========================  ==========================

The worst Metal1 segment is now a cell's 0.26 um supply pin on the VDD rail of the first row above
bank 7, east of the bank column::

   signoff VDD Metal1: 0.2476 mA on 0.26 um, limit 0.26 mA, ratio 0.952 from (1531.87, 1860.35) to
   (1532.01, 1861.02) um: pass

It passes with 5% to spare. The rails of the 90 um strip east of the banks reach the grid at the
core ring and at the last VDD strap over the banks (x = 1494.4 um), 97 um apart, since the next VDD
strap would overlap the VSS ring. On VSS the worst Metal1 ratio is 0.544. The VDD pads carry 4.0 to
25.3 mA (100.7 mA in all) and the VSS pads 5.3 to 21.7 mA at 1.25 times the functional power, and
67.6 mA in all at the shift workload; the kit states no rating for them.

Own checks and views
--------------------

``make final-checks`` on the final database: the hold share passed at 2.11% (1,167 delay cells,
19,057 of 902,254 um2, decap, filler and spare cells left out), the floorplan and scan targets with 0
failed, the chain flush at 0 and 9 ns, the shift workload (64.87 mW on the core grid, 103.04 mW in
all, 50.4% toggling; drop 0.307% VDD, 0.274% VSS), the current-density check and the four-state check.
The skew check failed in one place, the falling edge of core_clk in the capture mode at the slow
corner::

   core_clk fall      5     3.583     4.005     4.227     0.643  fail
         3.583 u_core.u_spi_slave.spi_miso$_DFF_NN0_/CLK
         4.227 u_scan_lockup_3/GATE_N

In the func mode the SPI output register is on spi_clk, and the four lockup latches alone spread
0.237 ns. In the capture mode spi_clk's test clock mux puts the register on core_clk as well, and its
falling edge, 0.64 ns ahead of the group 1 latches', joins them. How the clock tree stage places the
register's edge against the latches has not yet been examined. Run 026 read 0.503 ns on the same five sinks (register 3.600 ns, latches up to
4.103 ns). Every other domain, shift group, mode and corner passed (func core_clk 0.382 ns, capture
0.468 ns, shift groups 0.220, 0.102 and 0.277 ns at the slow corner, 0.291 ns for core_clk at the
fast corner), so ``make signoff`` exited with an error from ``final-checks``. The miss stands in
signoff/pending as ``check-skew``. A fix in the clock tree stage rebuilds every stage from the clock trees on,
which did not fit in this run.

``make picture`` and ``make timing-kit-liberty`` finished on the final database. ``make views`` was
started at 09:18, beside the last 20 minutes of the sign-off and the own checks, once the sign-off's
drop solve had written its currents. At 10:35 it was still compiling the gate-level simulation of the
functional workload for its own drop run, and this record was written before it finished, so release
1.1 still has no complete set of views.

CI (``make -j3 ci``) passed from a clean clone of 969dd10 in about 16 minutes, beside run 027's
synthesis, placement and clock tree stages.
