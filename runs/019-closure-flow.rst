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
