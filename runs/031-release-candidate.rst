Run 031: the repaired design, release candidate
===============================================

Run 031 is ``make signoff THREADS=8`` in a clean clone of a3da0e9 with the locked limits beside it and
an empty build folder, started at 12:07 UTC on cores 7 to 14 beside run 030. a3da0e9 adds to run 030's
RTL the restart reach of L - 1 and the wait while the buffer restarts. The clone was later brought
forward, without changing the keys of the stages that had been built, to take the final stage's
antenna step (6d46168) and the routed repair's changes below.

Placement to detailed route
---------------------------

Placement read +0.105 ns. The global route had no overflow, with setup -0.001 ns and hold +0.021 ns
at the slow corner and hold -0.030 ns at the fast corner, which the routed repair takes up. The
detailed route ended with 0 DRC markers and 0 antenna violations, 25,487 decap cells (296,756 um2)
and 3,054,024 um of wire.

Routed repair
-------------

The routed repair stopped three times before it ran through:

* 13:19, first round, capture mode: the one hold buffer that the round inserted, at the D input of a
  link-side synchronizer beside the FIFO (u_core.u_cluster_fifo.g_write_sync[5]), found no site::

     [INFO DPL-0034] Detailed placement failed on the following 1 instances:
     [INFO DPL-0035]  hold15358
     [ERROR DPL-0036] Detailed placement failed.

  The stage locks every cell that the round leaves alone, and decap cells fill most free sites. A
  first answer removed the two decap cells nearest to each new cell (907171a, 341997f) and failed the
  same way. On a copy of the round's database the legalizer placed a test cell at the same spot with a
  reach of 3000 sites and 600 rows, 250 um away in the same row. 1d7e652 retries with that reach.
* 14:40, second round, func mode: the electrical repair stopped on a net whose global route reached 5
  of its 7 loads::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place12247/X' and net
     'net12246' at grid (1242000, 579600): found route to 5 pins, expected 7

  The first round had met every mode, and the func mode read setup +0.117 ns and hold +0.030 ns
  after the first route. caf367f skips a repair that stops this way with a message and goes on with
  the round.
* The third start (14:46, caf367f) ran through. The second round's electrical repair was skipped in
  the func and capture modes with the message above, and the round's other repairs and its route
  ran. The stage ended with 0 router DRC markers and 0 antenna violations in both rounds::

     func slow: setup WNS 0.117 ns, TNS 0.000 ns, hold WNS 0.092 ns, TNS 0.000 ns
     func fast: setup WNS 1.907 ns, TNS 0.000 ns, hold WNS 0.030 ns, TNS 0.000 ns
     capture slow: setup WNS 0.117 ns, TNS 0.000 ns, hold WNS 0.129 ns, TNS 0.000 ns
     capture fast: setup WNS 1.907 ns, TNS 0.000 ns, hold WNS 0.007 ns, TNS 0.000 ns
     shift slow: setup WNS 0.549 ns, TNS 0.000 ns, hold WNS 0.129 ns, TNS 0.000 ns
     shift fast: setup WNS 2.974 ns, TNS 0.000 ns, hold WNS 0.007 ns, TNS 0.000 ns

The final stage's antenna step found no violation and only wrote the database. The GDS was written at
15:23 UTC. The sign-off and the own checks then ran side by side, the current-density check after the
sign-off, since it reads the sign-off's currents.

Own checks
----------

The skew check failed: core_clk spreads 0.745 ns in the func and capture modes at the slow corner
(0.6 ns allowed). The three group trees, balanced within 0.12 ns at the clock tree stage with
placement parasitics (means 3.842, 3.722 and 3.807 ns), read 3.604, 3.160 and 3.703 ns on the
extracted final database. Groups 0 and 2 have a balance buffer after their gate and group 1 has
none, and the routed repair matches only the ungated registers to the gated mean (0.551 ns late,
one of six delay cells taken out). Shift and the fast corner pass. The hold share is 2.37% (1,323
delay cells, 21,604 of 910,725 um2). The floorplan and scan targets, the chain flush at 0 and 9 ns,
the shift workload (50.4% of chain flops per pulse, drop 0.319% VDD and 0.279% VSS) and the
four-state check passed.

The current-density check, run after the sign-off, passed with a worst ratio of 0.650 (Metal1 on VDD,
functional workload) and 0.404 (shift). Run 030 had read 1.310 in the row above bank 7.

Sign-off
--------

The sign-off ran from 15:23 to 16:02 UTC and ended::

   SIGNOFF FAIL rockjumper (not signed off): 28 passed; failed: faults; open: routing; not applicable: frozen, rebuilt, levels, record

The open item is ``top_layer`` ('tool:', 021-top-layer.rst). The failed item is one of the four
planted faults::

   error early_register: the command fails without the fault: make[1]: *** [mk/checks.mk:15: check-skew] Error 1

Its check is ``make check-skew``, which fails on the design itself (above), so the fault cannot be told
apart. Both stand in signoff/pending. The bench (12 runs, directed's first record at 448 core cycles
included), gate-level runs (24 of 24), coverage (lines 100%, branches 99.7%), mutants (28 of 30, 18 of
20 control), equivalence, crossings, DRC, LVS, antenna, grid, drop and every timing and clock item
passed. Figures, against run 029 (release 1.1) and run 030:

=========================================  ==========  ==========  ==========
figure                                     run 029     run 030     run 031
=========================================  ==========  ==========  ==========
setup, func and capture, slow (ns)         +0.064      +0.175      +0.117
setup, shift, slow (ns)                    +0.294      +0.671      +0.549
hold, worst mode and corner (ns)           +0.033      +0.038      +0.007
power, func workload (mW)                  124.3       124.8       125.2
static drop, worst rail                    0.483%      0.646%      0.488%
cell area (um2)                            910,887     911,944     919,362
port skew, shift_clk0 (ns, 0.655 allowed)  0.556       \-          0.533
own skew check, core_clk, slow (ns)        0.457       0.613       0.745
=========================================  ==========  ==========  ==========

The skew miss is the next work: the shift groups' trees need matching on the routed database, as the
routed repair already matches the ungated registers. ``make views`` was not run on this build.
