Run 037: the idle comparison registered
========================================

Run 037 lays out the registered idle comparison (05a14d0, e161c16): fragment_commit forms
idle_count >= IDLE_LIMIT - 1 a cycle ahead from the count's next value and registers it, and
control_registers stores IDLE_LIMIT from the write strobe, a cycle ahead of its other registers, so
that a write still acts in the same cycle. It is ``make gds THREADS=8`` in a clean clone of e161c16
from an empty build folder. The sign-off's lock, design, bench, coverage and mutants groups passed on
e161c16 before the layout; with the first commit alone, test=directed saw the close by an IDLE_LIMIT
write two core cycles late (450 against 448), which e161c16 mends.

Layout
------

===========================  =================================================================
stage                        reading
===========================  =================================================================
synthesis                    33,666 logic cells, 630,515 um2
floorplan                    core 1188.48 x 1784.16 um, die 1945 x 2505 um
pdn                          18 straps carried to the rings
placement                    61.3%, worst setup +0.028 ns
clock tree                   1,666 clock buffers, 726 hold buffers (1.31%)
global route                 overflow 0, slow setup -0.065 ns, hold +0.034 ns
detailed route               0 DRC markers, 25,515 decap cells
routed repair                func and capture slow setup +0.026 ns, fast hold +0.008 ns;
                             shift slow setup -3.529 ns
===========================  =================================================================

The idle-close path of run 036 is gone: the worst func endpoints at placement are closed_count's
bits from high_offset through the latency boundary (+0.03 ns), and the global route read -0.065 ns
against -0.825 ns in run 036.

Shift setup
-----------

The routed repair read shift setup -3.529 ns at the slow corner on one endpoint::

   u_core.u_crossing_reader.sending (shift_clk2) -> u_scan_out_gate_5 -> scan_out[5]
   timed against shift_clk1, output delay 9.0 ns                     slack -3.53 ns

The groups held 2831, 2513 and 2671 registers (run 036: 2832, 2513 and 2670), so the chain script
handed group 2 one register of group 1, in chain 4, and chain 5 ended in group 2 without a lockup
latch. shift.sdc listed chain 5 as ending in group 1. 09ff4de takes each chain's last group from its
lockup latch; read with it, the same database has shift setup +0.314 ns (slow), and fdea130 brings
flow/check_targets.py to the same rule. The routed repair never saw the path as repairable, since
the output delay, not the wire, made it.

Checks on the final database
----------------------------

With the committed constraints of 09ff4de and 0170fe0 the sign-off was run in parts on run 037's
final database, to find what the next run needed:

- slack, electrical, constrained, sdc, clocks and faults passed. The exceptions check failed: the
  set_max_delay that bounded the scan inputs into link_clk and spi_clk registers (57a2dc9) matched no
  path, since no chain of run 037 begins at the link receiver or the SPI logic. 0170fe0 bounds every
  scan input path by the shift period instead; slack, constrained, sdc and exceptions then passed.
- size, structure, antenna, equiv, crossings, placement, rtl, parasitics, corners, grid, macros,
  power, ir and lvs passed; routing was open only on top_layer ('tool:'); goals could not judge the
  bench's link rate in a run without the bench.
- drc failed one rule, M4Fil.h: Metal4 with its fill covered 24.841% of the window (400, 1200) to
  (1200, 2000) um against 25%. Run 034's GDS, measured the same way, had 27.1% there: in the west
  of the core Metal4 takes 17 to 22% of wires and only 4 to 10% of fill squares, which need 1 um
  from any transistor.
  159d57d gives Metal4 the gap fill of Metal2 and Metal3 (cut 1.2 um). Run 037's unfilled GDS then
  fills to 56.1% Metal4 (limit 60%), with windows of 800 um between 34.4% and 64.2% on a 400 um step
  (limits 25% and 75%), and the sign-off's drc group passed on that GDS.
- ``make final-checks`` passed skew, hold share, the chain flush on the routed netlist (every chain,
  scan input delay 0 and 9 ns) with the reset muxes, the shift workload (VDD 0.300%, VSS 0.277%) and
  the four-state check; the target check failed on chain 5 before fdea130; the current-density check
  had no sign-off output to read.

Run 037 was not signed off as a whole.
