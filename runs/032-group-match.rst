Run 032: group trees matched after routing
==========================================

Run 031 failed its own skew check. core_clk spread 0.745 ns in the func and capture modes at the
slow corner (0.6 ns allowed), and with it the planted skew fault of the sign-off, whose check is that
skew check. Run 032 repeats run 031's routed repair, final stage and sign-off with the group trees
matched on the routed extraction.

Cause
-----

The clock tree stage balances the three group trees by buffers between each gate and its tree's
root, with placement parasitics. In run 031 it put eight balance buffers (sg13g2_buf_4) behind the
gates of groups 0 and 2 and none behind group 1. Group 1's gate (sg13g2_slgcp_1) therefore drives the
wire to its tree's root itself. On run 031's databases, one register of each group, slow corner:

.. list-table::
   :header-rows: 1

   * - group 1 stage
     - clock tree stage (placement estimate)
     - final database (extracted)
   * - gate output, load
     - 0.236 pF, slew 1.479 ns
     - 0.162 pF, slew 1.027 ns
   * - gate delay
     - 1.099 ns
     - 0.822 ns
   * - tree root buffer delay
     - 0.699 ns
     - 0.458 ns

The weak gate's long wire came out 0.52 ns faster than estimated, against 0.15 ns (group 0) and
0.10 ns (group 2) for the wires behind their last balance buffer. The group means moved from 3.842,
3.722 and 3.807 ns at the clock tree stage to 3.604, 3.160 and 3.703 ns on the final database, and
nothing after the tree stage matched them again.

Change
------

db2863f starts each round of the routed repair from the routed extraction. The later groups give up
balance buffers next to their gate, from the gate down, while a group still leads the earliest by
half a buffer's delay or more. The last buffer of a chain, which drives the long wire, stays, so the
delay of the buffers taken out is known from the extraction before the change. The test taps hang
below them and move with their group. The delay cells ahead of the shift-phase counter are then
matched to the new gated mean as before. Run on run 031's final database and extraction, the step
took 3 and 4 buffers out and predicted all three groups at 3.16 ns.

Run 032 is ``make gds`` and the sign-off in a clean clone of db2863f whose build folder holds run
031's stages up to detailed routing, whose keys db2863f leaves unchanged. From ``eco/eco.rpt``::

   round 1 group 0: mean latency 3.551 ns, 0.432 ns after the earliest, 3 of 8 balance buffers taken out (0.435 ns)
   round 1 group 1: mean latency 3.119 ns, 0.000 ns after the earliest, 0 of 0 balance buffers taken out (0.000 ns)
   round 1 group 2: mean latency 3.656 ns, 0.536 ns after the earliest, 4 of 8 balance buffers taken out (0.568 ns)
   round 1 ungated registers 0.883 ns after the gated mean, 0.631 ns a delay cell, 1 of 6 taken out
   round 2 group 0: mean latency 3.227 ns, 0.077 ns after the earliest, 0 of 5 balance buffers taken out (0.000 ns)
   round 2 group 1: mean latency 3.150 ns, 0.000 ns after the earliest, 0 of 0 balance buffers taken out (0.000 ns)
   round 2 group 2: mean latency 3.171 ns, 0.022 ns after the earliest, 0 of 4 balance buffers taken out (0.000 ns)
   round 2 ungated registers 0.252 ns after the gated mean, 0.646 ns a delay cell, 0 of 5 taken out

The func round 1 repair took setup from -0.134 ns to +0.037 ns with 13 cells. The second round's
electrical repair was skipped in every mode on net12246 (RSZ-0074), as in run 031. Both routes ended
with 0 DRC markers and 0 antenna violations, and the final stage's antenna step found none. The
repair ran from 16:39 to 17:09 UTC and the GDS was written at 17:16.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 031
     - run 032
   * - core_clk spread, func and capture, slow (own check)
     - 0.745 ns, fail
     - 0.351 ns, pass
   * - group means on the final database, slow
     - 3.604, 3.160, 3.703 ns
     - 3.226, 3.129, 3.170 ns
   * - setup, func and capture, slow (sign-off)
     - +0.117 ns
     - +0.098 ns
   * - setup, shift, slow (sign-off)
     - +0.549 ns
     - +0.098 ns
   * - hold, worst mode and corner (sign-off)
     - +0.007 ns
     - +0.034 ns (func, fast)
   * - shift_clk0 port skew, slow (sign-off, 0.655 ns allowed)
     - 0.533 ns
     - 0.570 ns
   * - hold share (own check)
     - 2.37%
     - 2.35%
   * - power, func workload
     - 125.2 mW
     - 125.1 mW
   * - cell area
     - 919,362 um2
     - 919,037 um2

The sign-off (17:26 to 17:53 UTC) ended::

   SIGNOFF FAIL rockjumper (not signed off): 28 passed; failed: faults; open: routing; not applicable: frozen, rebuilt, levels, record

The failed item was the pending row of the planted skew fault::

   fail pending/early_register: nothing fails under the pending row rockjumper:faults:early_register: remove the row

so the fault is now told apart. Every other group but routing (top_layer, 'tool:') passed, mutants
28 of 30 (18 of 20 control). ``make final-checks`` then passed every check: skew in every mode and
corner, hold share, floorplan and scan targets, the chain flush at 0 and 9 ns, the shift workload
(104.3 mW, drop 0.319% VDD and 0.279% VSS), current density (worst ratio 0.650, Metal1 on VDD,
functional workload) and the four-state check. 23bba80 removes the skew row and the fault's row from
signoff/pending, and the sign-off was run again on the same build (18:32 to 19:05 UTC)::

   SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

with figures equal to the first run's. ``make final-checks`` passed again at d5b7b3d (19:16 to 19:29
UTC). The open item is top_layer, on the 56 bond-pad pins, as in
every release; run 032 is release 1.3.

Views
-----

``make views`` stopped at the func workload's replay on the routed netlist in Icarus::

   replay ended at 115349.5 ns: 0 records from the netlist, 2080 in the bench run
   REPLAY FAIL

out_start stayed unknown for the whole replay. The half_clk reset synchronizer never cleared: the cell
models clear on an edge of the reset pin, the replay set rst_n low at time 0, where the edge can reach
a model before it waits for it, and half_clk does not run while rst_n is low, so no clock edge cleared
it either. The clocked synchronizers of the other domains were cleared by their first clock edge in
reset. 23bba80 lets rst_n fall 1 ps after the start. On the same stimulus and netlist the replay then
read 2080 records from the netlist, as many as the bench run. ``make views``, run again at 23bba80
from 18:45 to 19:14 UTC, ended with ``VIEWS DONE: 61 files in build/flow/views``. Its functional
replay drew 98.2 mW from the core grid with a worst VDD drop of 0.491%, and its port margins in the
func mode over the three corners are, setup and hold: link inputs 3.79 and 0.35 ns, output port 4.15
and 0.24 ns, SPI inputs 4.12 and 0.05 ns (now against the 90 ns input delay), spi_miso 3.07 and
0.88 ns.
