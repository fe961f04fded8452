Run 003: timing-driven global placement
=======================================

The placement of run 002 put the 64 fill counters, the read pointer and the reader's sequence far
enough apart that repair could not close the read pointer loop. Global placement was switched to
timing-driven (``GPL_TIMING_DRIVEN = 1``), on the same RTL as run 002. The placer runs the resizer
twice during placement and weights the critical nets.

The first attempt stopped in global placement::

   [CRITICAL RSZ-2008] buffering pin max_cap1976/X: wire step options empty

The placer's own ``repair_design`` tried to buffer the board side of the output pads, which the place
stage marks ``dont_touch`` only later. The ``dont_touch`` on every pad's board net was moved into the
global placement stage, where it is kept in the database for the stages after it. The run then
completed::

   [INFO GPL-0106] Timing-driven: worst slack 4.701862e-10
   [INFO GPL-0106] Timing-driven: worst slack 2.9256375e-10
   worst slack max -1.89

Repair started at -1.90 ns instead of -13.5 ns and reached -0.25 ns. Legalisation then cost 0.09 ns.
Every failing endpoint is in ``fragment_commit`` and starts at ``base[0]``. The worst one runs through
fourteen ``rebuffer`` cells (``sg13g2_buf_1``) in series, all within 20 um of each other, which
``repair_timing`` had left on the path to ``last[5]``::

   0.14    5.47 v rebuffer14415/X (sg13g2_buf_1)
   0.11    5.57 v rebuffer14414/X (sg13g2_buf_1)
   ...
   0.10    6.86 v rebuffer14401/X (sg13g2_buf_1)
   7.03   data arrival time
  -0.34   slack (VIOLATED)

The database held five such strings of four or more cells (15, 6, 5, 4 and 4), 89 ``rebuffer``
cells in all.

=======================  ==================  ===================
figure                   run 001             run 003
=======================  ==================  ===================
WNS, func, slow          -2.32 ns            -0.335 ns
TNS                      -1,129 ns           -34.7 ns
failing endpoints        649                 283
cells (buffers)          39,987 (4,904)      40,843 (5,708)
cell area                780,172 um2         792,345 um2
utilization of the core  60.6%               61.1%
global placement         0.0995 overflow     0.0993 overflow
=======================  ==================  ===================

On this database the capture mode failed by -2.94 ns, on the ``rst_n`` recovery paths through the
reset bypass, whose gates (``sg13g2_nand2_1`` with a 3.19 ns slew, above the 2.51 ns limit of the
Liberty) are constant in the func mode and so were never repaired. The shift mode passed (worst
+0.60 ns, shift_clk2).
