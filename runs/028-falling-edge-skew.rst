Run 028: spi_miso's falling edge brought to the lockup latches
==============================================================

Run 028 builds 3cce200 in a clean clone with the locked limits beside it and an empty build folder.
The clone was made at dec26bc and ``make place THREADS=8`` ran first (14:16 to 14:22 UTC). The clone
was then moved to 3cce200, which changes only flow/cts_test_modes.tcl, and ``make signoff THREADS=8``
started at 14:53. The synthesis to placement stages were not redone, since their inputs' content was
the same. That session ended in the routed repair's second round (17:15), after round 1 had been
written to the stage's database but before the stage finished. In the next session the clone was
moved to baa5ac5, which changes no stage's key (the stage keys were recomputed and none changed), the
stage's partial database was removed so that make could not take it for a finished stage, and ``make
signoff THREADS=8`` ran again from 17:48 to 20:51 UTC: the whole routed repair again (its first round
repeated the earlier session's figures to the printed digit), the final and GDS stages, the sign-off
and ``make final-checks``.

The sign-off failed on one item, the shift-mode port skew of shift_clk0, which the buffers of this
run caused; f396a7b uses fewer of them (below, and run 029). Every own check of ``make final-checks``
passed, the capture-mode falling-edge skew included (0.260 ns).

Falling-edge skew in capture
----------------------------

Run 027's own skew check failed in one reading, the falling-edge sinks of core_clk in the capture
mode at the slow corner::

   core_clk fall      5     3.583     4.005     4.227     0.643  fail
         3.583 u_core.u_spi_slave.spi_miso$_DFF_NN0_/CLK
         4.227 u_scan_lockup_3/GATE_N

In capture the SPI registers take core_clk through their test clock mux, whose test input is hung on
a group tree where the 49 registers behind the mux meet the gated registers' mean latency. That tap
is matched for the rising source edge. spi_miso's register is clocked on the falling edge through an
inverter on the mux output, so its active edge passes the tree below the inverter as a rising edge,
while the lockup latches of groups 1 and 2 see the pad's slower falling edge through the gates and
buffers of their trees. The register therefore opened 0.4 to 0.6 ns ahead of the latches. The same
gap was in run 027's clock tree stage (0.521 ns with placement parasitics), so it is no effect of
routing.

3cce200 adds a step to the capture session of the clock tree stage, after the test clock taps. It
takes the mean falling-edge arrival of the lockup latches' GATE_N pins and inserts sg13g2_buf_4 ahead
of each inverter on a test clock mux output until the registers behind it come within 0.06 ns of that
mean. A delay cell, tried first on run 027's clock tree database, moved the register by 0.70 ns and
overshot by 0.24 ns. In run 028 the step printed::

   _65424__13815: 4 buffers, falling edge at 7.925 ns, lockup latches at 7.919 ns

The buffers also delay spi_miso's register in the func mode, where it is alone in its set, by 0.50 ns
at the slow corner (1.479 ns in run 027 and 1.975 ns in run 028 at global route). Run 027's views give
spi_miso 3.20 ns of setup margin at the slow corner, so about 2.7 ns are expected to remain.

Readings
--------

``make check-skew`` on the clock tree and global route databases (slow corner; placement or
global-route parasitics as named), the falling-edge set of core_clk in capture:

============================================  ============  =========  ======  ======
database                                      SPI register  latches    spread  result
============================================  ============  =========  ======  ======
run 027 clock tree, placement                 3.823         4.24-4.34  0.521   pass
run 027 clock tree with the step, placement   4.323         4.24-4.34  0.105   pass
run 027 global route                          3.744         4.68-4.78  1.036   fail
run 028 global route                          4.240         4.68-4.78  0.540   pass
run 027 final, extracted                      3.583         3.99-4.23  0.643   fail
run 028 detailed route, extracted             4.075         3.99-4.24  0.254   pass
============================================  ============  =========  ======  ======

Run 028's detailed route database was extracted in a copy with the routed repair's own extraction
step (flow/eco.tcl, ECO_STEP=extract) and checked before the repair rounds, which do not change the
clock trees apart from the delay ahead of the shift-phase counter. There the falling-edge set reads
0.254 ns at the slow corner and 0.236 ns at the fast corner, and the rising-edge set of core_clk
0.453 ns and 0.295 ns (run 027 final: 0.468 ns and 0.291 ns). The final database's reading, which
``make final-checks`` makes, is still to come.

The global-route estimate overstates the long clock wires, which the router takes to Metal4 and
Metal5, so every spread there is wider than on the routed database (the rising-edge set of core_clk
reads 0.99 ns at global route in both runs and 0.468 ns routed in run 027). The fast corner read 0.486
ns at global route in run 028. Global route otherwise repeats run 027: setup +0.052 ns and hold
+0.016 ns at the slow corner, setup +2.080 ns and hold +0.006 ns at the fast corner (placement
parasitics of the routed guides, one corner a session), with 46,361 cells against 46,358.

The routed repair's first round read, in its own sessions (slow corner unless named, run 027 in
parentheses)::

   ungated registers 0.234 ns after the gated mean, 0.619 ns a delay cell, 0 of 5 taken out
   func before: setup WNS 0.058 ns (0.063), hold WNS 0.041 ns (0.037)
   capture before: setup WNS 0.063 ns (0.085), hold WNS 0.029 ns (0.030)
   shift after: setup WNS -0.264 ns (-0.299), hold WNS 0.003 ns (0.030)
   crossings fast after: hold WNS 0.038 ns (0.034)

These are the repair sessions' own figures with the round's extraction; run 027's shift setup read
-0.299 ns there and +0.546 ns in the sign-off.

Views on run 027's build
------------------------

``make views`` had not finished on run 027's build in its session, because the functional workload's
RTL bench was still being compiled at -O1 after 80 minutes. Verilator emits the bench's test sequence
as one coroutine of about 530,000 lines in one file. d4fcc84 compiles that bench at -O0, which takes
2 min 20 s, and the workload run then takes 6 s and prints BENCH PASS. With that change ``make views``
ran on run 027's final database in one session from 15:11 to 16:31 UTC (cores 8 to 14, beside run 028)
and ended with ``VIEWS DONE: 61 files in build/flow/views``. Its own drop runs read 124.99 mW and
0.486% VDD for the func workload and 103.04 mW and 0.307% VDD for shift. These views are run 027's;
release 1.1's views come from run 028's build.

Sign-off
--------

The last line of ``signoff run signoff/rockjumper.toml --record``::

   SIGNOFF FAIL rockjumper (not signed off): 28 passed; failed: clocks; open: routing; not applicable: frozen, rebuilt, levels, record

and the failed item of the clocks group::

   fail port_skew/shift/slow_1p08V_125C/shift_clk0: 0.74694 ns (at most 0.65454),
        u_core.u_spi_slave.spi_miso$_DFF_NN0_/CLK at 3.879, mean 3.132; 1 of 2827 port registers over

The same item read 0.554 ns at the typical and 0.404 ns at the fast corner. In the shift mode spi_miso's
register is one of the 2,827 port registers of shift_clk0, and the sign-off sets its clock arrival
beside theirs. The four buffers ahead of its inverter delay it in every mode, by about 0.49 ns on the
final database (the capture-mode falling-edge arrival went from 3.583 ns in run 027 to 4.075 ns), so
the register that run 027 had about 0.25 ns from the mean came 0.747 ns from it. The own skew check
reads that register in a set of its own (the falling-edge sinks of shift_clk0) and does not see this;
only the sign-off's port skew compares it with the rising-edge registers of its clock.

The two bounds leave a window for the delay ahead of the inverter: at least 0.06 ns, so that the
capture-mode falling-edge set (latches 3.985 to 4.246 ns here) stays under 0.6 ns, and at most about
0.41 ns, so that shift_clk0's port skew stays under 0.655 ns. f396a7b stops the step at the fewest
buffers that bring the register within 0.3 ns, half the skew limit, of the latches' mean; in run 029's
clock tree stage that is two buffers::

   _65424__13815: 0 buffers, falling edge at 7.459 ns
   _65424__13815: 1 buffers, falling edge at 7.608 ns
   _65424__13815: 2 buffers, falling edge at 7.715 ns, lockup latches at 7.919 ns

With two buffers about 0.25 ns of run 028's delay goes, which should leave the capture-mode falling
set near 0.41 ns and shift_clk0's port skew near 0.50 ns at the slow corner; run 029 is to show it.

Every other item passed. Slow-corner setup: func and capture +0.062 ns (a bank 2 SRAM output into
its read register), shift +0.574 ns; spi_miso's output +2.685 ns (run 027 views: 3.20 ns, so the
buffers cost it 0.5 ns as expected). Fast-corner hold: func +0.035 ns, capture and shift +0.026 ns.
Power 124.3 mW on the workload; static drop 0.482% VDD (5.79 mV), 0.443% VSS; DRC, LVS, antenna, the
faults group (4 of 4) and the other 29 clock items passed. The top_layer item is open for the reason in
signoff/pending, as in every run since 021. runs/signoff.csv was not taken from this run, since it
is not a release.

Own checks on the final database
--------------------------------

``make final-checks``, run by ``make signoff`` after the sign-off, passed every check:

- ``check-skew``, each mode at the slow and fast corners; capture-mode falling edge of core_clk
  0.260 ns slow (SPI register 4.075 ns, latches 3.985 to 4.246 ns) and 0.238 ns fast; rising edge
  0.454 ns slow and 0.297 ns fast; shift groups 0.111, 0.288 and 0.201 ns slow;
- ``check-hold-share``: 1,166 delay cells, 19,040 of 902,377 um2, 2.11%;
- floorplan and scan targets, 0 failed; the scan flush of every chain; ``make ir-shift``: 0.307% VDD,
  0.274% VSS, with 50.4% of the chain flops toggling per pulse;
- ``check-em``: Metal1 ratio 0.952 on VDD for the func workload, every other layer and cut 0.085 or
  less; 0.626 at most for the shift workload; the supply pads' currents printed and not judged, as
  the kit states no rating;
- the four-state check of the controls after reset.

The reading of the capture-mode falling edge was first made by hand in a scratch folder with the
same command and the final database's SPEF files (0.260 ns slow, 0.238 ns fast), and ``make
final-checks`` repeated it.

``make views`` ran on this build on cores 8 to 14 from 19:57 to 21:22 UTC, beside the sign-off and
``make final-checks``, and ended with ``VIEWS DONE: 61 files in build/flow/views``. Its own drop runs
read 125.00 mW and 0.486% VDD (5.83 mV) for the func workload and 103.04 mW and 0.307% VDD for shift.
The views' port margins over the three corners: link inputs setup 3.92 ns, hold 0.12 ns; outputs
3.94 / 0.20 ns; SPI inputs 9.34 / 0.09 ns; spi_miso 2.69 / 0.87 ns; scan_in 8.33 / 0.48 ns; scan_out
2.76 / 2.82 ns; scan_en 3.09 / 1.05 ns. doc/integration.rst takes its figures from these views.

Not done
--------

The run is no release. Its check-skew reading passes, but the sign-off failed, and the release build
is run 029 (f396a7b, two buffers).
