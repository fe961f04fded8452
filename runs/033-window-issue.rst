Run 033: the window verdict at the issue, release 1.4
=====================================================

Run 033 lays out the repair of four faults of release 1.3: a cluster ahead of the window dropped
while the reader sends a crossing (above L = 32), crossings that follow each other closely held one
by one at large L, a run of stale clusters taken at one cluster per pass through the pipeline, and a
reset bit that could step a kept link counter when link_clk starts just before the reset acts. It is
``make gds THREADS=8`` in a clean clone, from an empty build folder, then ``signoff run --record``
and ``make final-checks``.

Change
------

fragment_commit now judges every cluster against the window in the cycle in which it leaves the
assembler, from distances taken a cycle ahead, and an in-order queue of 16 entries carries the
verdict to the commit. Closing follows N in the cycle of its raise. The reader waits at a crossing
into which an accepted cluster is still to be stored, so closing can follow the rules at once
without losing a late cluster on its way. A cluster ahead of the window waits whatever the state of
R and raises N at once, and goes on to be dropped only while the FIFO holds 232 or more entries.
link_receiver takes its repair and drop events through two kept link_clk stages ahead of the reset
mask (e8aff16).

The first placement (259c382) read -0.207 ns on window_wait and issue_offset::

   pending_head[0] -> entry mux -> reader_blocked -> head_valid -> advance (1.36 ns on its fan-out)
   -> next_distance -> window_wait/D     slack -0.21 (VIOLATED)

The run was stopped. 175a963 keeps the oldest entry's lowest crossing in a register of its own and
forms both distances before the advance selects one. The run started again at 22:13 UTC with
175a963 and the link receiver of e8aff16 with the comment that 5dcec80 commits; the GDS was written
at 23:30.

Layout
------

===========================  =================================================================
stage                        reading
===========================  =================================================================
synthesis                    45,564 cells (43,882 in run 032), 648,070 um2 of logic (632,104)
placement                    core 1199.0 x 1799.3 um, 61.2%, worst setup +0.061 ns
clock tree                   1,660 clock buffers, 742 hold buffers (1.31%)
global route                 overflow 0, 136 antenna violations left to the router,
                             slow setup -0.103 ns, hold +0.078 ns
detailed route               0 DRC markers, 25,462 decap cells
routed repair, two rounds    group means 3.048, 3.115, 3.106 ns, no balance buffer taken out;
                             setup +0.123 ns (func, capture), +0.599 ns (shift), hold +0.038 ns
final                        0 antenna violations
===========================  =================================================================

The queue of 16 entries and its lowest-crossing fields add 16.7k um2 to fragment_commit (77.5k to
94.2k um2 in a synthesis of the module alone). At 53% the core grows from 1189.4 x 1784.2 um to
1199.0 x 1799.3 um, and its height now sets the die at 1945 x 2520 um.

Sign-off
--------

The first sign-off, at d2d6a93, ended::

   SIGNOFF FAIL rockjumper (not signed off): 26 passed; failed: design, coverage, goals; open: routing; not applicable: frozen, rebuilt, levels, record

* design: 17 bench runs, where the sign-off takes at most 12. a04d749 lets the five new window runs
  follow a related run, with the same checks.
* coverage: the coverage build of the bench failed in the assembler (a symbol of a timing lambda in
  ``eval_initial`` defined twice in one generated file). The bench, gate-level and mutation builds
  of the same bench compiled.
* goals: die_area_um2 4.9014e6 against 4.873e6, the outline frozen with the RTL. It stands in
  signoff/pending with its cause.

Every timing, electrical, power, drop, DRC, LVS, crossing, clock, antenna, gate-level and fault item
passed. Mutants 27 of 30 (17 of 20 control).

Three more sign-offs of the same database followed. At 1558293, with the 12 runs and the pending row,
the routing check's detailed-route step was killed by the kernel for memory (openroad exited with
-9) while ``make views`` ran beside it, and the run was stopped. At aeaa43a, alone on the machine,
the bench, coverage, mutation, gate-level and activity builds were killed for memory::

   Out of memory: Killed process 26481 (cc1plus) ... anon-rss:16883008kB
   SIGNOFF FAIL rockjumper (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; open: routing; not applicable: frozen, rebuilt, levels, record

The bench's main initial block had become one coroutine of 243 MB of C++, since Verilator copies a
task's code into every call and the new phases called their phase tasks 17 times (54 MB in release
1.3). e3a0902 calls each phase task once, from a loop, and the block is 106 MB. The sign-off at
e3a0902, from 02:11 to 02:50 UTC with nothing else on the machine, ended::

   SIGNOFF OPEN rockjumper (not signed off): 28 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, record

Bench 17 of 17 items, coverage 100% of lines and branches, mutants 27 of 30 (17 of 20 control) with
the survivors 0, 7, 19, 96, 99 and 108, gate-level 24 of 24. The open items are ``top_layer`` and the
die area goal, both in signoff/pending.

``make final-checks`` passed skew (core_clk 0.514 ns func slow), hold share (2.05%), the floorplan
and scan targets, the chain flush (1,335 to 1,336 cells), the shift workload (104.7 mW, drop 0.298%
VDD, 0.296% VSS) and failed two checks:

* xcheck: its bench named the removed register ``follow``. 1755934 names the new
  window registers, and ``make xcheck`` passes on the RTL;
* current density: 0.3315 mA on a 0.28 um piece of Metal1 on VSS at (1571.6, 1910.2) um, the edge of
  a decap cell in the row above bank 7, east of the bank column, ratio 1.184 (functional workload,
  1.25 times its power). The whole current of the via stack at (1583.0, 1910.2) um passes that piece.
  Run 030 failed on the same kind of piece 34 um lower; runs 031 and 032 passed with 0.650. The grid
  there needs another via stack or strap, which this run does not have.

Before and after
----------------

=========================================  ==========  ==========
figure                                     run 032     run 033
=========================================  ==========  ==========
setup, func and capture, slow (ns)         +0.098      +0.123
setup, shift, slow (ns)                    +0.098      +0.599
hold, worst mode and corner (ns)           +0.034      +0.038
core_clk spread, func slow (ns)            0.351       0.514
power, func workload (mW)                  125.1       126.5
static drop, worst rail                    0.488%      0.468%
cell area (um2)                            919,037     941,075
die area (mm2)                             4.872       4.901
=========================================  ==========  ==========

``make views`` was first stopped in its IR step to give the sign-off the machine's memory. Run again
after the sign-off, it wrote every view and stopped on the current-density check's failure, so its
manifest was not written (functional workload 127.2 mW, 99.6 mW in the core, drop 0.471% VDD and
0.454% VSS). The current-density reading was not repaired.
