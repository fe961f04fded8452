Run 036: reset bypasses as library muxes, with run 034's fixes
==============================================================

Run 036 lays out the fixes of run 034's sign-off and chain flush in one run: a buffer beside each SRAM
output over 57.6 fF in the routed repair, the scan inputs bounded by the shift period into link_clk
and spi_clk registers, no strap carried across a keep-out (57a2dc9, 2f65be0), and every test-mode
reset bypass a sg13g2_mux2_2 (d06e671). It is ``make gds THREADS=8`` in a clean clone of 4191f33 from
an empty build folder.

Layout
------

===========================  =================================================================
stage                        reading
===========================  =================================================================
synthesis                    33,739 logic cells, 631,423 um2
floorplan                    core 1188.96 x 1784.16 um, die 1945 x 2505 um
pdn                          18 straps carried to the rings
placement                    61.4%, worst setup +0.014 ns
clock tree                   1,658 clock buffers, 680 hold buffers (1.23%)
global route                 overflow 0, 125 antenna violations left to the router,
                             slow setup -0.825 ns, hold +0.093 ns
detailed route               0 DRC markers, 25,516 decap cells
===========================  =================================================================

The routed repair's second round crashed in its func session::

   0*  ...  -0.443  ...  u_core.u_fragment_commit.closed_count\[5\]$_DFF_PN0_/D
   Signal 11 received
   11# rsz::Resizer::stitchTrees(...)
   12# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
   14# rsz::UnbufferMove::doMove(sta::Path const*, float)

ef2de1d leaves buffer removal out of the routed repair's setup repair, and the eco stage was run again
on the same detailed route. Its first round buffered two SRAM outputs (the FIFO's B_DOUT[31] and bank
4's A_DOUT[21]); after both rounds it read::

   func slow: setup WNS -0.795 ns, TNS -3.775 ns, hold WNS 0.090 ns, TNS 0.000 ns
   capture slow: setup WNS -0.795 ns, TNS -3.775 ns, hold WNS 0.090 ns, TNS 0.000 ns
   shift slow: setup WNS 0.710 ns, TNS 0.000 ns, hold WNS 0.090 ns, TNS 0.000 ns

The run was stopped there, ahead of the final stage, and not signed off.

Diagnosis
---------

Every failing endpoint is a bit of closed_count, from bit 0 of IDLE_LIMIT's register::

   idle_limit[0]/Q -> nor2, four rebuffers, xor2 ... sixteen-bit compare of the idle count (3.60 to 6.62 ns)
   _33944_ nand3_1 driving the closing logic's fan-out      1.16 ns
   place and rebuffer buffers, o21ai, nor3, xor2 -> closed_count[3]/D    arrival 10.35 ns

The idle compare is in the delay-mapped cone of fragment_commit's registers, but a nand3_1 drives the
closing fan-out for 1.16 ns and neither the global-route repair nor the routed repair sized it. In the
unplaced timing of the trials the worst endpoint had +1.06 ns, so the wires and the placement of the
control registers far from fragment_commit took 1.9 ns. Run 034, with the same mapping, closed at
+0.015 ns after the routed repair with -0.508 ns at global route. The idle compare can be taken a
cycle ahead from the idle count's next value, or its result registered with the close a cycle later,
which the documents' closing rule would have to state.

Before and after
----------------

=========================================  ==========  ==========
figure                                     run 034     run 036
=========================================  ==========  ==========
standard cells after synthesis (um2)       631,339     631,423
setup at placement (ns)                    +0.040      +0.014
setup at global route, slow (ns)           -0.508      -0.825
setup after the routed repair, slow (ns)   +0.015      -0.795
hold after the routed repair (ns)          +0.040      +0.031
=========================================  ==========  ==========
