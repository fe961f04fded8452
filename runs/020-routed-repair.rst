Run 020: routed repair stage in the chain
=========================================

Run 020 is ``make eco THREADS=8`` and ``make gds THREADS=8`` on copies of run 016's stages up to
the detailed route, followed by ``signoff run signoff/rockjumper.toml --only timing,electrical,clocks``
on the new final database. The stage keys of run 016 were rewritten for the current spi_miso load
of 8 pF (commit ffd4257), and its databases were kept, so those stages ran with a 10 pF load.

Extraction against the sign-off
-------------------------------

The routed repair extracts with the kit's rules (``IHP_rcx_patterns.rules``), the cut resistances
of Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2 2.2 ohm, and a capacitance unit of 1.12 at the
slow corner and 0.88 at the fast one. On run 016's final database, its slow and fast SPEF files
equal the sign-off's line for line except the date, and so do the totals of every one of 43,458
nets (for example net9241 462.74 fF and 1,680.3 ohm at the slow corner, net9499 16.10 fF and
440.5 ohm). The flow's worst path of -0.878 ns against the sign-off's -1.285 ns came from the
unscaled capacitance in the final stage's reports.

The remaining difference is in the Liberty views. The sign-off reads the standard cells from the
ORFS platform (revision 0.1.3), and the flow from the kit's libs.ref (revision 0.1.4), whose tables
are slower. With the platform's views, a session of one mode and corner on the sign-off's SPEF gives
the sign-off's figures exactly (func slow -1.2848 and +0.0424 ns, func fast +2.2085 and -0.0204 ns).
With the flow's views, one corner a session:

=======  ======  ===============  =================  ==============  =================
mode     corner  setup (flow)     setup (sign-off)   hold (flow)     hold (sign-off)
=======  ======  ===============  =================  ==============  =================
func     slow    -1.418           -1.285             +0.005          +0.042
func     fast    +2.172           +2.209             -0.038          -0.020
capture  slow    -1.418           -1.285             -0.136          -0.097
capture  fast    +2.172           +2.209             -0.082          -0.056
shift    slow    -0.214           -0.078             -0.136          -0.097
shift    fast    +2.969           +3.000             -0.082          -0.056
=======  ======  ===============  =================  ==============  =================

The flow reads every figure 0.02 to 0.14 ns worse than the sign-off, so the repair margins
(``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``) are 0. With both corners in one session, the shift
mode reads setup -0.524 ns at the slow corner (its generated clocks take the slow latency at both
corners), so the shift round repairs hold only.

DRT-1010
--------

The stage stopped in the detailed router on run 015's database::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1428.96, 1356.39) end=(1429.44, 1344), layer Metal2 on net net1002

No wire of the database is diagonal. The router decodes a wire into segments and ends a segment
where the direction turns, but it looks ahead only to a plain point, so a turn whose next point
carries an extension is read as one segment from the first point to the point after the turn.
Run 016's routed database has 1,885 extended points, and decoded in the router's way gives no
diagonal segment. After ``extract_parasitics`` in the same session the same walk gives 1,436 nets
with a diagonal segment, since extraction rewrites the wires in another order. The old stage
extracted and then routed in one session, so the errors fell on nets that the repair had not
touched, mostly the SRAM pin nets.

The stage now extracts in a session of its own that writes no database, and each of the three
repair rounds (func, capture, shift) starts from a fresh extraction. A round estimates rerouted
nets from the global route, repairs slew, capacitance, setup and hold, buffers the drivers of slew
misses on long routed nets, locks every unchanged cell during legalization and then destroys the
wires of every net on a new, resized or moved cell. One detailed route with antenna rounds follows,
then extraction and one session for each mode and corner.

Results
-------

The rounds added 55 buffers for slew and capacitance, 4 buffers and 19 resized cells for setup, 46
hold buffers (8 func, 37 capture, 1 shift) and 9 slew buffers, and rerouted 221, 74 and 6 nets. No
hold endpoint was left for a delay cell. The detailed route ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   antenna round 1: 14 nets
   antenna round 2: 0 nets
   router DRC markers 0
   antenna violations 0
   filler cells 58519

Flow figures after the route (flow views, extracted and scaled as the sign-off):

=======  ======  ==============  ==============  ==============  ==============
mode     corner  setup run 016   setup run 020   hold run 016    hold run 020
=======  ======  ==============  ==============  ==============  ==============
func     slow    -1.418          -0.597          +0.005          +0.034
func     fast    +2.172          +2.170          -0.038          +0.008
capture  slow    -1.418          -0.597          -0.136          +0.009
capture  fast    +2.172          +2.170          -0.082          -0.021
shift    slow    -0.214          +0.051          -0.136          +0.009
shift    fast    +2.969          +2.968          -0.082          -0.021
=======  ======  ==============  ==============  ==============  ==============

The one setup miss left is fragment_commit's ``head_fill[5]``, where an o21ai_1 and a nor2_2 on
rerouted nets take 1.27 and 1.01 ns. The repair had read it at +0.022 ns on the global route's
estimate of those nets.

Sign-off before and after:

The run took 4 minutes and ended ``SIGNOFF FAIL`` on slack and electrical, with the clocks check
open on its pending rows (a clock-pin slew of 244 ps at the typical corner and the half_clk
divider's port skew in the shift mode, both as in run 016). Setup and hold in ns (worst and total
negative slack), and slew and capacitance misses at the slow corner:

=======  ======  =================  ================  ================  ================
mode     corner  setup run 016      setup run 020     hold run 016      hold run 020
=======  ======  =================  ================  ================  ================
func     slow    -1.285 / -9.950    -0.457 / -0.457   +0.042 / 0        +0.067 / 0
func     fast    +2.209 / 0         +2.207 / 0        -0.020 / -0.050   +0.027 / 0
capture  slow    -1.285 / -9.950    -0.457 / -0.457   -0.097 / -1.124   +0.050 / 0
capture  fast    +2.209 / 0         +2.207 / 0        -0.056 / -1.160   +0.006 / 0
shift    slow    -0.078 / -0.078    +0.179 / 0        -0.097 / -1.124   +0.050 / 0
shift    fast    +3.000 / 0         +2.999 / 0        -0.056 / -1.160   +0.006 / 0
=======  ======  =================  ================  ================  ================

=========================================  ==========  ==========
electrical, every mode                     run 016     run 020
=========================================  ==========  ==========
slew misses, slow corner                   60          0
capacitance misses, slow corner            19 or 20    7
capacitance misses, fast corner            1           0
=========================================  ==========  ==========

The seven capacitance misses are buffers and SRAM-side registers at 301 to 350 fF against 300 fF.
The spi_miso pad passes with its load of 8 pF. The sign-off reads the remaining setup miss 0.14 ns
better than the flow, as the Liberty views predict. Its pending rows for slew and hold now match
nothing and are to be removed.

Not checked
-----------

The drc, lvs, antenna, routing, power and ir checks were not run on the new GDS, nor the gate-level
bench on the new netlist. The stage ran once with each step in its final form, and no second round
was tried on the remaining miss.
