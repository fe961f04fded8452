Run 029: two buffers ahead of spi_miso's clock inverter
=======================================================

Run 029 builds f396a7b in a clean clone with the locked limits beside it. Its synthesis to placement
stages are run 028's, copied from run 028's build folder, since f396a7b changes only
flow/cts_test_modes.tcl and their keys are unchanged (make confirmed it: only the clock tree stage's
inputs changed). ``make signoff THREADS=8`` started at 20:24 UTC on cores 0 to 7. The record was
written while the run was in the routed repair stage.

Why
---

Run 028's four buffers ahead of the inverter of spi_miso's register passed the capture-mode
falling-edge skew (0.260 ns) but took the sign-off's shift-mode port skew of shift_clk0 to 0.747 ns
against 0.655 ns (028-falling-edge-skew.rst). f396a7b stops the clock tree step at the fewest buffers
that bring the register within 0.3 ns, half the skew limit, of the lockup latches' mean falling-edge
arrival.

Readings
--------

Clock tree stage, capture session (placement parasitics)::

   _65424__13815: 0 buffers, falling edge at 7.459 ns
   _65424__13815: 1 buffers, falling edge at 7.608 ns
   _65424__13815: 2 buffers, falling edge at 7.715 ns, lockup latches at 7.919 ns

The stage's own timing: setup +0.428 ns and hold +0.036 ns at the slow corner. Global route: overflow
0; setup +0.053 ns, hold +0.016 ns slow, setup +2.080 ns, hold +0.006 ns fast (placement parasitics of
the routed guides, one corner a session), as in run 028. Detailed route: 0 DRC markers, 0 antenna
violations after its rounds, 25,496 decap cells (296,772 um2), 2,873,392 um of wire.

``make check-skew`` on a copy of the detailed route database, extracted with the routed repair's own
extraction step (flow/eco.tcl, ECO_STEP=extract) before the repair rounds, slow corner unless named:

==========================================  ========  ========  =================
set                                         run 028   run 029   limit
==========================================  ========  ========  =================
capture, core_clk falling edge              0.254     0.381     0.6
capture, core_clk falling edge, fast        0.236     0.297     0.6
capture, core_clk rising edge               0.453     0.461     0.6
shift, shift_clk0 (rising edge)             \-        0.190     0.6
SPI register's falling-edge arrival (ns)    4.075     3.861
==========================================  ========  ========  =================

The register's clock arrives 0.214 ns earlier than in run 028, on the same trees otherwise. The
sign-off read the register 0.747 ns from shift_clk0's mean in run 028, so about 0.53 ns is expected
in run 029 against 0.655 ns; the sign-off's figure is to come.

The routed repair's first round read (slow corner, run 028 in parentheses)::

   ungated registers 0.249 ns after the gated mean, 0.619 ns a delay cell, 0 of 5 taken out
   func after: setup WNS 0.059 ns (0.058), hold WNS 0.035 ns (0.041)
   capture after: setup WNS 0.064 ns (0.063), hold WNS 0.032 ns (0.029)
   shift after: setup WNS -0.540 ns (-0.264), hold WNS 0.032 ns (0.003)

The repair session's shift setup is read with both corners loaded, where a generated shift clock
takes the slow corner's latency to its gate at the fast corner too (flow/eco.tcl), so the stage judges
shift setup one corner at a time after the route. A session of the slow corner alone on a copy of
the round's database and extraction, taken after the shift repair (flow/corner_report.tcl), read
shift setup +0.299 ns and hold +0.032 ns. Its worst path is the one the sign-off of run 028 named,
u_core.u_charge_splitter.delay_crossing[1] to u_core.u_fragment_commit.fill_now[4], with 0.27 ns
less slack than there (+0.574 ns); no path through spi_miso's register is among its five worst.

Not done
--------

The routed repair, final and GDS stages, the sign-off, ``make final-checks`` and ``make views`` were
not finished when this record was written. Run 029's routed repair runs under the recipe of f396a7b,
which writes the stage's database after the first round; if the run is cut off in that stage, its
database must be removed before make is run again (8686151 changes the recipe so that the database
appears only at the end).
