Run 029: two buffers ahead of spi_miso's clock inverter
=======================================================

Run 029 builds f396a7b in a clean clone with the locked limits beside it. Its synthesis to placement
stages are run 028's, copied from run 028's build folder, since f396a7b changes only
flow/cts_test_modes.tcl and their keys are unchanged (make confirmed it: only the clock tree stage's
inputs changed). ``make signoff THREADS=8`` started at 20:24 UTC on cores 0 to 7. The session
ended at 22:28 UTC during the routed repair's first round, which had not yet written the stage
database. The clone was brought to b258886, which adds records, documents and the routed repair's
new recipe (8686151), and ``make`` confirmed that no stage key had changed. ``make signoff THREADS=8``
ran again from the routed repair at 22:46 UTC and ended at 02:02 UTC with ``make final-checks``.
Run 029 is release 1.1.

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
in run 029 against 0.655 ns.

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

The routed repair, run whole after the restart, ended with 0 router DRC markers, 0 antenna
violations and 33,609 filler cells, and the final stage read the same timing::

   func slow: setup WNS 0.064 ns, TNS 0.000 ns, hold WNS 0.034 ns, TNS 0.000 ns
   capture slow: setup WNS 0.064 ns, TNS 0.000 ns, hold WNS 0.034 ns, TNS 0.000 ns
   shift slow: setup WNS 0.294 ns, TNS 0.000 ns, hold WNS 0.034 ns, TNS 0.000 ns
   shift fast: setup WNS 2.933 ns, TNS 0.000 ns, hold WNS 0.033 ns, TNS 0.000 ns

Sign-off
--------

The sign-off ended::

   SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

The open item is ``top_layer``, the 'tool:' row of the pending list (021-top-layer.rst). The clocks
group passed 30 of 30. Its shift-mode port skews at the slow corner::

   port_skew/shift/slow_1p08V_125C/shift_clk0 | 0.55585 ns (at most 0.65454), u_core.u_spi_slave.spi_miso$_DFF_NN0_/CLK at 3.671, mean 3.115
   port_skew/shift/slow_1p08V_125C/shift_clk2 | 0.38442 ns (at most 0.65454), u_core.u_clock_control.half_divider$_DFF_PN0_/CLK at 2.802, mean 3.187
   port_skew/shift/slow_1p08V_125C/shift_clk1 | 0.068874 ns (at most 0.65454), u_core.u_charge_splitter.t2_start[6]$_DFF_PN0_/CLK at 3.434, mean 3.365

``make final-checks`` passed every check. The skew check on the final database, slow corner unless
named:

==========================================  ========  ========  =================
set                                         run 028   run 029   limit
==========================================  ========  ========  =================
capture, core_clk falling edge              0.260     0.386     0.6
capture, core_clk falling edge, fast        0.238     0.298     0.6
capture, core_clk rising edge               \-        0.457     0.6
func, core_clk                              \-        0.394     0.6
shift, shift_clk0                           \-        0.190     0.6
shift, shift_clk1                           \-        0.109     0.6
shift, shift_clk2                           \-        0.277     0.6
sign-off port skew, shift_clk0              0.747     0.556     0.655
==========================================  ========  ========  =================

The SPI output register's falling edge arrives at 3.857 ns in the capture mode, against the lockup
latches' 3.980 to 4.242 ns. Hold cells take 2.11% of the standard cell area (1,166 delay cells). The
chain flush passes at 0 and 9 ns scan input delay on the routed netlist. The shift workload toggles
50.4% of the chain flops per pulse and draws 103.0 mW, with a drop of 0.307% on VDD and 0.273% on VSS.
The current-density check's worst ratio is 0.952 (Metal1, functional workload) and 0.626 (shift). The
floorplan targets, the crossings check and the four-state check pass.

Run 028 against run 029:

=========================================  ==========  ==========
figure                                     run 028     run 029
=========================================  ==========  ==========
sign-off result                            FAIL        OPEN
setup, func and capture, slow (ns)         +0.062      +0.064
setup, shift, slow (ns)                    +0.574      +0.294
hold, worst mode and corner (ns)           +0.026      +0.033
power, functional workload (mW)            124.3       124.3
drop, VDD                                  0.482%      0.483%
drop, VSS                                  0.443%      0.442%
cell area (um2)                            911,014     910,887
=========================================  ==========  ==========

The shift setup margin falls by 0.28 ns on the same worst path, delay_crossing[1] to fill_now[4], as
the one-corner session on the first repair round had shown. The cause was not analysed, since the
margin is met.

Views and what-if
-----------------

``make views`` ran on run 029's build from 00:12 to 01:37 UTC on cores 8 to 14, beside the sign-off,
and ended with ``VIEWS DONE: 61 files``. ``make picture`` made runs/layout.png from the final database.
``make timing-kit-liberty`` timed the final database with the kit's standard-cell Liberty (revision
0.1.4) in place of the platform's (revision 0.1.3)::

   kit func slow: setup WNS 0.039 ns, TNS 0.000 ns, hold WNS 0.009 ns, TNS 0.000 ns
   kit func fast: setup WNS 2.098 ns, TNS 0.000 ns, hold WNS 0.016 ns, TNS 0.000 ns
   kit capture fast: setup WNS 2.098 ns, TNS 0.000 ns, hold WNS 0.010 ns, TNS 0.000 ns
   kit shift slow: setup WNS 0.147 ns, TNS 0.000 ns, hold WNS 0.009 ns, TNS 0.000 ns
   kit shift fast: setup WNS 2.898 ns, TNS 0.000 ns, hold WNS 0.010 ns, TNS 0.000 ns

With the newer revision every mode meets setup and hold at both corners, by 9 ps of hold at the
least. Run 027 missed test-mode hold there by 2 ps.

Not done
--------

The ``top_layer`` item stays open as a fault of the item. Dynamic drop and signal-net
electromigration are not analysed.
