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
