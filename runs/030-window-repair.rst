Run 030: the window, hand-over and reset repair, first layout
==============================================================

Run 030 is ``make signoff THREADS=8`` in a clean clone of f29301b with the locked limits beside it and
an empty build folder, on a new machine, cores 0 to 7. It started from synthesis at 09:55 UTC, was
stopped at the clock tree stage when placement read -41.6 ns (below), and ran again from global
placement at 10:08 with f29301b. The GDS was written at 12:20 and the sign-off and ``make final-checks``
ended at 13:30. Run 030 lays out the repair of release 1.1's window, hand-over, reset and SPI faults
(2e3f4fa, f29301b). It decided the final stage's antenna step and showed the restart reach fault that
a3da0e9 mends, so its layout is not the release.

Placement
---------

The first placement read a worst slack of -41.648 ns on one endpoint::

   u_core.u_spi_slave.spi_miso$_DFF_NN0_/RESET_B   recovery against the falling edge of spi_clk

With spi_cs_n timed 90 ns after the rising edge of spi_clk, the release of the frame reset was checked
at the falling edge 40 ns before it arrives. By the interface's frame rule the first falling edge comes
a whole period after spi_cs_n falls, which f29301b states as a multicycle of 2 to the falling edge.
On the same placement the recovery check then read +57.7 ns, the bound of 140 ns from spi_cs_n to
spi_miso +4.3 ns, and the worst recovery check against a rising edge +7.4 ns. Placement then read
+0.644 ns.

Layout
------

==========================================  ==================================
stage                                       reading
==========================================  ==========================================
clock tree                                  1,642 clock buffers, 758 hold buffers (1.38%)
global route                                overflow 0, 107 antenna violations left to the router
detailed route                              0 DRC markers, 1 antenna violation, 25,467 decap cells
routed repair, two rounds                   func and capture +0.175 ns, shift +0.671 ns setup, slow;
                                            hold +0.044 ns at worst; 0 DRC markers, 1 antenna violation
==========================================  ==========================================

The antenna violation stayed through every diode round, with nine diodes on the net::

   u_core.u_bank_crossbar.lane_data\[199\], Metal2 cumulative area ratio 338.43, required 200

The net runs from its driver at y = 1260 um to bank 6's port register at y = 1638 um mostly on Metal2.
The kit's rules give no diode relief on Metal2's cumulative area ratio, so diodes cannot clear it.
flow/antenna_eco.tcl (6d46168) cuts such a net with a buffer halfway between driver and pin and routes
the two halves again. On a copy of run 030's repaired database it inserted one sg13g2_buf_2 and ended
with 0 antenna violations and 0 router DRC markers in 16 minutes. The final stage now runs it first.

Sign-off
--------

The sign-off ended::

   SIGNOFF FAIL rockjumper (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, antenna; open: routing; not applicable: frozen, rebuilt, levels, record

The bench, coverage, mutant and gate-level runs failed on the clone's bench of f29301b, whose window
run still expected a cluster at offset 64 to be dropped (the bench was brought to the repaired rules in
7cf6c33). Antenna failed on the net above. Every timing, electrical, power, drop, DRC, LVS, crossing
and clock item passed. Sign-off figures:

=========================================  ==========  ==========
figure                                     run 029     run 030
=========================================  ==========  ==========
setup, func and capture, slow (ns)         +0.064      +0.175
setup, shift, slow (ns)                    +0.294      +0.671
hold, worst mode and corner (ns)           +0.033      +0.038
power, func workload (mW)                  124.3       124.8
static drop, worst rail                    0.483%      0.646%
cell area (um2)                            910,887     911,944
=========================================  ==========  ==========

``make final-checks`` failed two of its checks:

* skew, capture mode, slow corner: core_clk spreads 0.613 ns (limit 0.6), from the phase counter's
  registers on the ungated pad clock at 2.739 ns to the FIFO write side's registers behind the link
  clock mux at 3.352 ns. Run 029 read 0.457 ns;
* current density: 0.3405 mA on a 0.26 um piece of Metal1 on VDD at (1566.3, 1876.1 um), inside the
  pin of u_core.u_fragment_commit.slice_records[57] in the first row above bank 7, ratio 1.310 against
  the kit's limit at 105 C. Run 029's worst was 0.952 in the same row.

The hold share (2.09%, 1,158 delay cells), floorplan and scan targets, chain flush at 0 and 9 ns, the
shift workload (102.7 mW, 0.314% VDD and 0.332% VSS) and the four-state check passed. Neither failure
was mended before run 031, which was started before run 030 reached them.
