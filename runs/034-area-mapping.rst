Run 034: area mapping outside the commit logic, straps carried to the rings
===========================================================================

Run 033 left two items of release 1.4 open: the die, 1945 x 2520 um, was 0.6% over the die area goal
frozen with the RTL, and the own current-density check failed on a Metal1 piece above bank 7. Run 034
is ``make gds THREADS=8`` in a clean clone of d65215f from an empty build folder, then
``make signoff`` (the sign-off with ``--record``, then ``make final-checks``) at c154b7e, which adds
documents and the pending list only.

Change
------

Synthesis maps the logic ahead of fragment_commit's registers with the delay script as before and the
rest with ABC's area mapper. The die needs the standard cells at or below 632,565 um2, since at 53%
the core's height then stays at 1784.16 um and the die at 2505 um. Trials on release 1.4's RTL,
standard-cell area from Yosys and worst setup endpoint in an unplaced timing run of the func
constraints (ideal resets, no wires):

==================================================  =============  =============================
mapping                                             area (um2)     worst endpoint (ns)
==================================================  =============  =============================
delay script everywhere (run 033)                   649,916        +0.98, closed_count
``&nf`` after ``&syn2``                             633,145        +0.31, closed_count
area mapper (``amap``) everywhere                   625,194        -0.96, closed_count
area mapper, commit register cones on delay script  631,339        +1.06, read_value
==================================================  =============  =============================

pdngen ended several TopMetal2 straps at the last TopMetal1 strap short of the east or west ring, so
the rails beside the north-east keep-out carried the current between the strap ends and the ring.
pdn.tcl carries such a strap on to its ring with a TopVia2 array where no other TopMetal2 shape is
near. On run 033's final database 24 straps were carried and the shift workload's ratio at the
hotspot fell from 0.780 to 0.518.

Layout
------

===========================  =================================================================
stage                        reading
===========================  =================================================================
synthesis                    33,808 logic cells, 631,339 um2 (36,161 and 649,916 in run 033)
floorplan                    core 1188.96 x 1784.16 um, die 1945 x 2505 um
pdn                          21 straps carried to the rings
placement                    61.4%, worst setup +0.040 ns
clock tree                   1,651 clock buffers, 852 hold buffers (1.54%)
global route                 overflow 0, 128 antenna violations left to the router
detailed route               0 DRC markers, 25,449 decap cells
routed repair, two rounds    setup +0.015 ns (every mode, slow), hold +0.040 ns (fast)
===========================  =================================================================

Sign-off
--------

::

   SIGNOFF FAIL rockjumper (not signed off): 26 passed; failed: electrical, constrained, faults; open: routing; not applicable: frozen, rebuilt, levels, record

The goals passed, the die area at 4.8722e6 um2. Bench, coverage, mutants, gate-level runs, DRC, LVS,
drop and timing passed. The failures:

* electrical: ``g_bank[4].u_bank_ram.u_macro/A_DOUT[24] 66.85 fF (at most 64)`` in every mode at the
  slow corner. The pin drove a buffer 155 um away, routed around its bank. The flow's own report
  listed it too; repair_design leaves nets that an SRAM drives, and the routed repair's slew step
  skipped them.
* constrained: ``core_clk to link_clk: no bound on the paths to
  u_core.u_link_receiver.low_word[15]$_DFFE_PN0P_/SCD``. Chain 0 began at the link receiver this time,
  and the false path from the scan inputs overrode the crossing's max delay.
* faults: the clean run of the ``cell_in_keepout`` fault failed on
  ``FAIL no strap or signal wire crosses the keep-out (VDD)``. Five carried straps crossed the
  north-east keep-out, whose obstruction the strap step did not look at.

Own checks
----------

Skew, hold share and the four-state check passed. The floorplan check failed as above. The chain flush
failed in every chain at both input delays::

   FAIL chain 0 flush: shifted-out bits differ from a 1336-cell chain; best fit 1399 cells with 677 of 1394 bits wrong

A trace of the flush showed the test-mode register set by the SPI write and cleared in the same
instant, so every scan output stayed low. Synthesis had mapped the test-mode bypass of control_rst_n,
``test_mode ? rst_n : control_sync_n``, to ``o21ai(test_mode | reset, nand(test_mode, rst_n))``. When
test_mode rises with both resets released, the first input can see it before the nand's output falls,
and control_rst_n pulses low. The test-mode register is reset by control_rst_n itself. The same
structure was in run 033's netlist, where the buffering happened to order the events the other way.
The shift drop and current-density checks then had no shift activity to read. The functional
workload's current density passed, worst ratio 0.942 on VDD Metal1 at (1545.7, 1891.9) um and 0.610
on VSS.

Fixes
-----

* 57a2dc9: the routed repair lists SRAM outputs over 57.6 fF (the pins' 64 fF less the repair's 10%)
  and puts a buffer just outside the bank beside each. Run on run 034's routed database, it buffered
  A_DOUT[24] at (1397.1, 1266.6) um.
* 57a2dc9: in func mode the false path from the scan inputs ends at core_clk and half_clk, and the scan
  inputs are bounded to link_clk and spi_clk registers by the shift period, 21.8 ns. On run 034's
  netlist the path reads 15.78 ns, nine hold delay cells of the shift mode included.
* 2f65be0: no strap is carried across an obstruction; on run 033's database 19 straps are carried.
* d06e671 and 4191f33: each test-mode reset bypass is a sg13g2_mux2_2, like the clock muxes, whose
  output holds while the select changes with both inputs high. The reset-crossing check reads the
  bypass as the ternary it stands for; it passes on the new RTL and still fails on release 1.3's with
  the same three paths.

Run 035 took the first three fixes on run 034's stages up to the grid and was stopped during
placement once the hazard was found.

Before and after
----------------

=========================================  ==========  ==========
figure                                     run 033     run 034
=========================================  ==========  ==========
standard cells after synthesis (um2)       649,978     631,558
core (um)                                  1199.0 x    1189.0 x
                                           1799.3      1784.2
die area (mm2)                             4.901       4.872
setup, func, slow (ns)                     +0.123      +0.015
hold, worst mode and corner (ns)           +0.038      +0.040
cell area, sign-off (um2)                  941,075     928,720
power, func workload (mW)                  126.5       126.45
=========================================  ==========  ==========
