Run 023: trees behind the test muxes and the crossing repair
============================================================

Run 019 left three clock and timing misses, each with its cause found on its final database.

The link registers' test tap was late. In the capture mode at the slow corner the 237 registers behind
the link_clk mux came at a mean of 3.71 ns against 3.15 to 3.25 ns for the group trees, and the own
skew check read 0.721 ns. The tap was already late at the tree stage, where the capture session
reported it on the earliest group net it could reach::

   u_core.u_clock_control.u_link_clk_mux.u_cell/A1 on clknet_0_u_core.g_lane\[0\].u_centroid_lane.clk,
   726 um away, 3 tap buffers and 0 delay cells, 4.398 ns for 3.642 ns

The link tree reaches from the link receiver, under the FIFO, to 72 of its counter registers (the
FIFO drop and link repair counters and their Gray copies), which placement puts beside the control
registers that read them, 1640 um to the south. The tree builder repeated both trunks about every
190 um, so the registers sat eight buffers deep behind the mux, 1.45 ns from its test input, while a
group tree takes 1.93 ns from its gate. A tap from the gate's own net was tried on the tree database
and came no earlier (4.50 ns with 300 um between tap buffers, 4.40 ns with 600 um), since the gate
lies 1406 um from the mux. Taking the single-load trunk repeaters out of the trees behind the test
muxes brought the link registers to 4.175 ns on the same database, and the flow now does this after
the tree is built (14 repeaters in this run).

spi_miso's register, the only register clocked on the falling edge behind a test mux, came 0.743 ns
after the mean of group 0's port registers in the shift mode (sign-off, slow corner, against
0.655 ns). Its clock passes an inverter, and the core clock pad's fall delay at the slow corner is
0.973 ns against 0.143 ns for its rise, so the register's active edge came 0.8 ns after its tree's
rising edge. Its inverter now hangs on the mux output itself.

The removal misses at the half_clk reset synchronizer (-0.025 ns fast) were left by the routed repair,
whose two-corner sessions false-path the core_clk and half_clk crossings. Each round now ends with a
func repair of one corner a session (fast, then slow, hold margin 0.03 ns), with no setup or design
repair. On run 019's repaired database the fast session met func hold at +0.030 ns with 5 cells and
10 nets routed again.

The run was ``make signoff THREADS=8`` in a clean clone of 853f916 with an empty build folder. It
took 54 minutes to the GDS and 22 minutes for the sign-off.

=====================================  ==================================================
stage                                  result (flow's own timing)
=====================================  ==================================================
cts                                    +0.174 ns slow, hold +0.021 slow and +0.028 fast;
                                       link tap 4.160 ns for 3.642 ns, 823 hold buffers
                                       (1.52% of the cell area)
global route                           no overflow, -0.194 ns slow, hold +0.051 and +0.008
detailed route                         0 markers, 0 antenna violations, 2,888,274 um
routed repair, two rounds              round 1 crossing sessions: 10 cells, 20 nets;
                                       round 2: none needed
final, extracted and scaled            setup +0.129 slow, +2.153 fast; hold +0.068 slow,
                                       +0.031 fast, in every mode
=====================================  ==================================================

Skew at the slow corner, own check on the final database (ns):

=========  =========================  ============  ============
mode       clock                      run 019       run 023
=========  =========================  ============  ============
capture    core_clk                   0.721         0.513
capture    link tap mean              3.713         3.444
shift      shift_clk0                 0.684         0.452
=========  =========================  ============  ============

The sign-off read setup +0.237 ns (func and capture, slow), +0.815 ns (shift, slow), hold +0.045 ns
(fast), removal +0.246 ns (fast) and +0.394 ns (typical), and port skew 0.361 ns for shift_clk0 at the
slow corner. DRC, LVS, the drop (0.64% VDD, 0.63% VSS at 123.9 mW) and every other group passed. Its
last line was::

   SIGNOFF FAIL rockjumper (not signed off): 25 passed; failed: slack, clocks; open: routing

Both failures are the removal and port-skew rows of the pending list, under which nothing failed
any more, and they were removed. CI failed on the same commit: without the two disabled mux arcs of
func.sdc, which 853f916 had removed because the timing on run 019's final database was the same,
the constraint check reads 286 register clock pins with two clocks. The arcs were restored
(322b45b), and run 024 repeats the flow on that commit.

The make process was stopped during the sign-off, which ran to its end, so ``make final-checks`` did
not run on this build. The skew check above was run by hand on its final database (capture and shift
at the slow corner only).
