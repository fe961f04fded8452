Run 019: the closure flow to GDS
================================

Run 019 takes run 017's placement (synthesis of 4f44c5f, fitted layer RC) through the clock trees of
run 018, global route with the output ports and the half_clk crossings judged one corner at a time,
detailed route, the routed repair stage in the chain (two rounds, each a repair of func, capture and
shift on a fresh extraction and one route), the final stage and the GDS with the new Metal2 and
Metal3 gap fill. The commands were ``make detail_route THREADS=6`` on 9ac012a, ``make eco
THREADS=6`` on ef4b075 and ``make gds THREADS=6`` on a4842b2, then ``signoff run
signoff/rockjumper.toml --record`` and ``make final-checks``.

The first ``make eco`` stopped in ``repair_timing -setup`` with a segmentation fault, on the output
port ``out_start``, which read -0.490 ns with both corners loaded::

   0* |  0 |  0 |  0 |  0 |  0 |  +0.0% |  -0.490 |  -2.4 |  -2.4 |  10 | out_start
   Signal 11 received

The repair sessions now leave output setup out, as global route does, and judge it one corner at a
time after the route.

===============================  =================================================
stage                            result (flow's own timing, one corner a session)
===============================  =================================================
place                            +0.324 ns, 41,012 cells, 792,918 um2, 60.6% of the core
cts                              +0.174 ns slow, hold +0.034 slow and +0.033 fast,
                                 hold buffers 1.56% of the cell area
global route                     no overflow, -0.087 ns slow (crossing reader entries),
                                 hold +0.046 slow and -0.008 fast
detailed route                   0 markers, 0 antenna violations, 2,884,748 um
routed repair, round 1 and 2     0 markers, 0 antenna violations after each route
final, extracted and scaled      setup +0.175 slow, +2.207 fast; hold -0.030 slow, -0.069 fast
===============================  =================================================

The repair stage's report after the second round (extraction scaled as the sign-off scales it)::

   func slow: setup WNS 0.175 ns, TNS 0.000 ns, hold WNS -0.030 ns, TNS -0.059 ns
   func fast: setup WNS 2.207 ns, TNS 0.000 ns, hold WNS -0.069 ns, TNS -0.137 ns
   capture slow: setup WNS 0.175 ns, TNS 0.000 ns, hold WNS 0.027 ns, TNS 0.000 ns
   capture fast: setup WNS 1.954 ns, TNS 0.000 ns, hold WNS 0.020 ns, TNS 0.000 ns
   shift slow: setup WNS 0.740 ns, TNS 0.000 ns, hold WNS 0.027 ns, TNS 0.000 ns
   shift fast: setup WNS 3.127 ns, TNS 0.000 ns, hold WNS 0.020 ns, TNS 0.000 ns

The func hold misses are the two flops of the half_clk reset synchronizer, fed by ``core_reset`` on
core_clk. The func repair sessions leave the core_clk and half_clk crossings out, since with both
corners loaded half_clk takes the slow latency up to its divider at the fast corner too; the tree
stage repairs them with the fast corner alone, and the routed parasitics then took 0.1 ns of that
margin. A repair of these crossings in a session of one corner is the next step.

The fill reached 51.2% Metal2 and 55.0% Metal3 over the die (``fill.log``), with Activ at 37.8%.

The sign-off figures of this run are in runs/runs.rst and runs/signoff.csv.

Sign-off
--------

``signoff run signoff/rockjumper.toml --record`` on run 019 took the pending list of run 017, so its
verdict counts the rows under which nothing failed any more (capacitance, func hold) as failures;
those rows are replaced. Worst slack by mode and corner (ns):

=======  =============  ===========  =============  ===========  =============  ===========
mode     setup slow     hold slow    setup typical  hold typ.    setup fast     hold fast
=======  =============  ===========  =============  ===========  =============  ===========
func     +0.293         +0.049       +1.762         +0.042       +2.243         +0.036
capture  +0.279         +0.049       +1.375         +0.042       +1.979         +0.036
shift    +0.873         +0.049       +2.816         +0.042       +3.158         +0.036
=======  =============  ===========  =============  ===========  =============  ===========

The flow's own timing had read func hold -0.030 ns (slow) and -0.069 ns (fast); the sign-off's
standard-cell views read them met, as the routed repair's record found (0.02 to 0.14 ns between the
two). What is left::

   fail removal/func/fast_1p32V_m40C: -0.024682 ns (at least 0), u_core.u_control_registers.core_reset$_DFFE_PN0P_/Q
        to u_core.u_clock_control.u_half_reset_sync.q$_DFF_PN0_/RESET_B; 2 of 7849 endpoints miss
   fail port_skew/shift/slow_1p08V_125C/shift_clk0: 0.74325 ns (at most 0.65454),
        u_core.u_spi_slave.spi_miso$_DFF_NN0_/CLK at 3.775, mean 3.031; 1 of 2827 port registers over
   fail top_layer: 56 nets above Metal5: core_clk on TopMetal2 at 969.000 105.000 um, ...

Slew, capacitance and fanout pass in every mode and corner, as do LVS, equivalence, gatesim (20 of
20 runs, with the corrected chain check of design review V5), crossings, grid, power and the drop
(0.64% VDD, 0.63% VSS), mutants and coverage. ``make final-checks``: the chain flush on the routed
netlist and the shift workload (103.3 mW, 50.4% of chain flops toggling per pulse, 0.355% and 0.315%
drop) pass, as does the hold share (2.45%) and the four-state check. The skew check fails at the slow
corner in the capture mode (0.721 ns) and the shift mode (0.684 ns, group 0), from the link test
tap, whose 237 registers routing made late (3.71 ns against 3.15 to 3.25 ns for the group trees).

DRC passes on the GDS with the gap fill (no density window left; 933 markers inside black boxes,
where a bond pad meets its I/O cell, not counted, as in run 016). The run took 25 minutes::

   SIGNOFF FAIL rockjumper (not signed off): 25 passed; failed: slack, clocks, electrical; open: routing;
   not applicable: frozen, rebuilt, levels, faults, record
   figures: ... synth_cells=43846 die_area_um2=4.8722e+06 core_area_um2=2.1204e+06 cell_area_um2=9.066e+05
   wire_length_um=2.8845e+06 power_mw=124.08 period_ns=7.2727 setup_slack_ns=0.27933 hold_slack_ns=-0.024682

The electrical failure and one of the slack failures are the stale rows of run 017's pending list;
the hold slack figure is the removal miss. With the list of this commit the same database reads
OPEN on the removal, port-skew and top-layer rows.
