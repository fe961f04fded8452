Run 039: release 1.6, TopMetal2 wide-line spacing
=================================================

Run 039 lays out release 1.5's RTL and constraints with the power grid of e8bc7f4. The core ring's two
TopMetal2 sides were 4 um apart over 1,220 um on the north and south, and four pad straps beside the
ring's corners sat 2.0 to 2.34 um from a neighbour over about 62 um, against the 5 um that the kit's
rule TM2.bR (SG13G2 layout rules, 5.25 TopMetal2) asks beside a line wider than 5 um over a run of
more than 50 um. The flow's technology LEF gives TopMetal2 one spacing of 2 um, and the kit's KLayout
deck, which runs the rule among its recommended rules, reported none of the six: its two-layer
separation check shields each pair. In e8bc7f4 the ring's spacing is 5 um, and the pad straps and the
carried core straps keep 5 um on TopMetal2 wherever the rule applies. ``make check-wide-spacing``
(flow/check_wide_spacing.py) runs the kit's derivation without shielding.

The run was built by ``make gds THREADS=8`` in the working checkout from an empty build folder, at the
content of e8bc7f4, and signed off by ``make signoff THREADS=8`` at 59e526a, which changes only the
plan.

Wide-line spacing
-----------------

=========================================  =============================  ==========================
layout                                     findings                       where
=========================================  =============================  ==========================
pdn stage before e8bc7f4 (ring 4 um)       6: 4.00 um over 1,220.48 um    ring, (972.48, 342.36) and
                                           (2), 2.00 to 2.34 um over      (972.48, 2162.52); straps
                                           61.7 to 62.9 um (4)            at (329.66, 359.36),
                                                                          (1615.86, 359.36),
                                                                          (1615.32, 1863.00),
                                                                          (329.12, 2132.83)
pdn stage of e8bc7f4                       0                              \-
final GDS of run 039                       0 (273 merged polygons)        \-
=========================================  =============================  ==========================

The pdn stage joins the same straps as before: 68 pad straps and 18 core straps carried to the ring.
The kit's deck with its recommended rules (tables topmetal2, topvia2, topmetal1, topvia1 and pad) gave
the same 933 markers on the pdn stage's layout before and after the change, all of the pad exit-length
rules Pad.fR_M2 to Pad.fR_TM2 at the bond pads (523 on Metal2, 106 on TopMetal2, 76 on each of
Metal3, Metal4, Metal5 and TopMetal1), and none of TM2.bR.

Layout
------

Synthesis and placement read as in run 038 (the floorplan's core is unchanged, and the ring lies
outside it); the routed stages differ:

===========================  =================================================================
stage                        reading
===========================  =================================================================
synthesis                    33,666 logic cells, 630,515 um2
floorplan                    core 1188.48 x 1784.16 um, die 1945 x 2505 um
placement                    61.3%, worst setup +0.028 ns
clock tree                   690 hold buffers; slow setup +0.149 ns, hold +0.043 ns
global route                 slow setup -0.431 ns (a recovery path from the core reset
                             synchronizer), hold +0.034 ns
detailed route               0 DRC markers, 25,517 decap cells
routed repair                setup +0.241 ns (func, capture), +0.307 ns (shift), slow;
                             hold +0.010 ns (capture, shift), fast; 2 SRAM outputs buffered
===========================  =================================================================

The routed repair's two-corner shift session read shift setup -0.526 ns, which a session of the
slow corner alone on the same database read as +0.311 ns; eco.tcl judges shift setup one corner
at a time for this reason.

Sign-off
--------

::

   PASS  drc          3 of 3 items passed, 4245 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       4 of 4 items passed, 225 s
   SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The routing group is open only on top_layer, the 'tool:' row of signoff/pending. Setup is +0.241 ns
(func and capture) and +0.307 ns (shift) at the slow corner; hold is +0.010 ns at the fast corner
(capture and shift). The functional workload draws 128.5 mW, with a drop of 0.468% on VDD and 0.455%
on VSS. The mutant draw left seven survivors, 0, 7, 20, 91, 96, 100 and 109 (16 of 20 control
caught, mutant 90 set aside); mutant 91, '~empty' stuck at 1 in fragment_commit's emptying logic,
was not among run 038's survivors and has not been examined. The sign-off ran beside CI's run from
a clean clone of 59e526a, which passed in 1,556 s.

Own checks
----------

``make final-checks`` passed every check on the same database: skew in every mode and corner
(core_clk 0.506 ns at the slow corner in func, 0.567 ns in capture), hold share 2.29% (1,286 delay
cells), the floorplan and scan targets (0 failed), the chain flush on the routed netlist, the shift
workload's drop, current density (worst ratio 0.913 on VDD Metal1 at (1565.7, 1899.6) um, functional
workload), the TopMetal2 wide-line spacing (0 findings) and the four-state check.
