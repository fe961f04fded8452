Run 024: clean checkout to sign-off, release 1.0
================================================

Run 024 is ``make signoff THREADS=8`` in a clean clone of 322b45b with an empty build folder. It
repeats run 023 with the two disabled mux arcs of func.sdc restored and the pending list reduced to
the top-layer row. It took 55 minutes from its start at 14:44 UTC to the GDS, 28 minutes for the
sign-off and 12 minutes for ``make final-checks``. The sign-off and the skew check read exactly the
figures of run 023, so the two disabled arcs changed nothing that the flow acts on.

The sign-off's last line::

   SIGNOFF OPEN rockjumper (not signed off): 27 passed; open: routing; not applicable: lock, frozen,
   rebuilt, levels, faults, record

The only open item is the pending row of ``top_layer`` ('tool:', runs/021-top-layer.rst), which again
read::

   fail top_layer: 56 nets above Metal5: core_clk on TopMetal2 at 969.000 105.000 um, link_clk on
   TopMetal2 at 105.000 1425.000 um, link_data[0] on TopMetal2 at 105.000 705.000 um, ... and 51 more

The lock item is not applicable in a clone that has no locked limits beside it. ``signoff run
signoff/rockjumper.toml --only lock`` in the working tree, where they are, passed (2 of 2 items).

Worst slack by mode and corner (ns), sign-off with extracted parasitics and 5% OCV:

=======  ==========  =========  ==========  =========  ==========  =========
mode     setup slow  hold slow  setup typ.  hold typ.  setup fast  hold fast
=======  ==========  =========  ==========  =========  ==========  =========
func     +0.237      +0.088     +1.671      +0.074     +2.189      +0.045
capture  +0.237      +0.088     +1.671      +0.074     +2.189      +0.045
shift    +0.815      +0.088     +2.533      +0.074     +2.960      +0.045
=======  ==========  =========  ==========  =========  ==========  =========

Recovery is +1.586 ns and removal +0.246 ns at worst (func, fast). Port skew at the slow corner is
0.213 ns for core_clk in the capture mode (0.5 ns allowed) and 0.361 ns for shift_clk0 (0.655 ns).

``make final-checks`` passed every check:

========================  ==================================================================
check                     result
========================  ==================================================================
skew, slow corner         func 0.513 ns, capture 0.513 ns, shift groups 0.452, 0.163 and
                          0.428 ns; fast corner below these in every mode
hold share                1,400 delay cells, 22,861 of 907,120 um2, 2.52% (8% allowed)
targets                   0 failed, on the floorplan and the final database
chain flush               passes at scan input delays of 0 and 9 ns on the routed netlist
shift workload            103.27 mW (65.61 mW core grid), 50.4% of chain flops toggling per
                          pulse, drop 0.351% VDD and 0.348% VSS
four-state check          no control is unknown after reset
========================  ==================================================================

The sign-off's functional drop is 0.636% VDD and 0.632% VSS at 123.86 mW. DRC (863 rules with
density), LVS, equivalence, gatesim (20 of 20), mutants (28 of 30, control 17 of 20) and coverage
passed.

Hand-off views
--------------

``make views THREADS=4`` ran on this build from 15:44 and was stopped during its last part, the
shift workload's IR report, at 17:12, when a ``make picture THREADS=2`` started in the same build
folder was found to be rebuilding the stages from the clock tree on, because the thread count is
part of every stage's key. By then it had rewritten the detailed route's database and the repair
stage's working database, but not the repair stage's output or anything of the final stage, so the
final database, netlists, SPEF and GDS are those of the sign-off (written at 15:32 and 15:39). The shift IR report was then rerun with
``make ir-shift`` and the same settings as ``views-ir``, its reports copied into the views folder as
``views-ir`` copies them, and the manifest written with the loop of the ``views`` target: 59 files,
none missing or empty. The layout picture (runs/layout.png) was drawn with flow/picture.py and
flow/picture_render.py directly on the final database. Only the final stage's outputs of this build
folder are trusted after the interruption; the earlier stages' folders are partly overwritten.

Run 023 (853f916) had been started at 13:24 and finished its sign-off at 14:40, and CI failed on
that commit at the constraint check, which is why run 024 repeats it.

After the release
-----------------

A testbench assertion on the functional inputs in test mode followed the release (no change while
scan_en is high, nor from two core periods after scan_en falls until it rises, except in the run that
drives the front end in shift steps). ``signoff run --only bench`` passed 15 of 15 runs with it, and
with a ``link_data`` change inserted after the capture pulses of test=scan it failed::

   fail run/test=scan,seed=7: BENCH FAIL, after: ERROR at 102786.1 ns: functional input changed in
   test mode after the capture pulses began

The scan_en assertion of release 1.0 was likewise seen to fail with scan_en raised one core period
before core_clk restarted (``ERROR at 50376.8 ns: core_clk rose 10.907 ns after scan_en changed``).
Gate-level runs of the new assertion were not made.
