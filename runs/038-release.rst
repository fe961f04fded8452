Run 038: release 1.5
====================

Run 038 lays out run 037's RTL with the constraints that its sign-off in parts called for: scan_out
timed against the group in which its chain ends (09ff4de) and every scan input path bounded by the
shift period in the func mode (0170fe0). It was built in a clean clone from an empty build folder.
The first build, at 09ff4de, was stopped during detailed routing when run 037's exceptions check
failed; the stages from global placement on were built again at 0170fe0 on the same stages up to the
grid. The GDS stage was stopped during fill and built again by ``make signoff THREADS=8`` at 302b5c7,
with the Metal4 gap fill of 159d57d.

Layout
------

Synthesis, placement and routing read exactly as in run 037, since the constraints that changed
time only the scan ports:

===========================  =================================================================
stage                        reading
===========================  =================================================================
synthesis                    33,666 logic cells, 630,515 um2
floorplan                    core 1188.48 x 1784.16 um, die 1945 x 2505 um
placement                    61.3%, worst setup +0.028 ns
clock tree                   1,666 clock buffers, 726 hold buffers (1.31%)
global route                 overflow 0, slow setup -0.065 ns, hold +0.034 ns
detailed route               0 DRC markers, 25,515 decap cells
routed repair                setup +0.026 ns (func, capture), +0.314 ns (shift), slow;
                             hold +0.008 ns (capture, shift), fast; 5 SRAM outputs buffered
===========================  =================================================================

Sign-off
--------

::

   PASS  drc          3 of 3 items passed, 1847 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 80 s
   SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The routing group is open only on top_layer, the 'tool:' row of signoff/pending. The worst setup
path at the slow corner runs in fragment_commit, from ahead[2] to head_fill[0] (+0.026 ns). Hold is
tightest at the fast corner in the capture and shift modes, from the output serializer to a bank
port register's scan input (+0.008 ns). The functional workload draws 128.5 mW, with a drop of
0.468% on VDD and 0.454% on VSS. The die, 4.872 mm2, meets the 4.873 mm2 goal.

Own checks
----------

``make final-checks`` passed every check:

=========================================  ===============================================
check                                      reading
=========================================  ===============================================
skew (slow)                                core_clk 0.584 ns in func and capture, group
                                           trees 0.178 to 0.418 ns
hold share                                 2.19% (1,224 delay cells)
floorplan and scan targets                 0 failed; chain 5 within group 2
chain flush, routed netlist                every chain at scan input delay 0 and 9 ns
shift workload drop                        105.6 mW, VDD 0.300%, VSS 0.277%
current density, 1.25 times the power      VDD Metal1 0.924 (functional), 0.594 (shift)
four-state check                           pass
=========================================  ===============================================

The worst current-density reading lies on a Metal1 rail at (1565.7, 1899.6) um, in the rows between
the keep-out and the top bank, as in run 034 (0.942).

Before and after
----------------

=========================================  ==========  ==========
figure                                     run 033     run 038
=========================================  ==========  ==========
standard cells after synthesis (um2)       649,916     630,515
die (um)                                   1945x2520   1945x2505
setup, slow, func (ns)                     +0.123      +0.026
hold, fast (ns)                            +0.038      +0.008
current density, functional workload       1.184       0.924
sign-off                                   OPEN, 2     OPEN, 1
=========================================  ==========  ==========

The sign-off's mutant draw follows the RTL. Six mutants survive, as in run 033, with the numbers
0, 7, 20, 96, 100 and 109. CI passed from a clean clone of 302b5c7 in 503 s.
