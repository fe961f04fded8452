Run 016: the fixes of run 015, second full sign-off run
=======================================================

Run 016 is ``make gds THREADS=8`` from the scan stage on commit fdb6936 with the routed repair
stage taken out of the chain (bd5ca4e), then ``signoff run signoff/rockjumper.toml --record``.
The scan enables take scan_en through the test-mode register, the pad straps keep their vias apart
and join all twelve core supply pads (``pad straps added: 69``), and the final stage joins the
supplies of the dont_touch output delay cells and makes the supply ports on the bond pads. The
routed repair stage (``make eco``) was tried on run 015's routed database and stopped in the detailed
router on 31 nets, although every net on a changed cell or with changed pins had lost its wires::

   routed: setup WNS -0.551 ns, TNS -2.855 ns, hold WNS -0.077 ns, TNS -0.479 ns
   nets routed again: 906
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1428.96, 1356.39) end=(1429.44, 1344), layer Metal2 on net net1002

The flow stages:

==========================  =====================================================
stage                       result
==========================  =====================================================
place                       -0.012 ns, 60.7% of the core
cts                         +0.228 ns slow, hold +0.030 slow and -0.041 ns fast,
                            hold buffers 1.39% of the cell area
global route                no overflow, +0.060 ns slow, hold met at both corners
detailed route              0 markers, 0 antenna violations, 3,001,718 um
==========================  =====================================================

The sign-off run took 27 minutes::

   SIGNOFF FAIL rockjumper (not signed off): 20 passed; failed: crossings, grid, ir, drc; open:
   gatesim, routing, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... cell_area_um2=8.903e+05 wire_length_um=3.0017e+06 power_mw=120.27 period_ns=7.2727
   setup_slack_ns=-1.2848 hold_slack_ns=-0.096639

The crossings, grid, ir and drc failures are pending rows of run 015 under which nothing failed any
more: the grid is whole and fed at the supply ports, the drop check ran (0.816%, 9.79 mV at 120.3
mW, against 1.6%), the TV2.b and TM1.b markers are gone, and the test-mode reset entry is no longer
needed. Those rows are removed. gatesim test=scan now passes the func-mode part with scan_en
toggling, and fails in the bench's own chain check (``scan chain 0: scan_out does not follow
scan_in at any length``), which is not yet diagnosed; the chain flush simulation passes on the
placed netlist.

Setup came out worse than in run 015: -1.285 ns at the slow corner in func and capture, 34
endpoints, on fragment_commit's read of ``fill[base + 1]`` for the registered head count, where
weak cells (o21ai_1 at 1.37 ns, nor2_2 at 0.95 ns) drive routed loads. Global route had read +0.060
ns on the same path, so the loss is in routing parasitics, which only a routed repair or a shorter
path (the next read index in a register of its own) can take back. Hold misses: -0.020 ns at bank
0's data inputs (fast) and -0.097 ns into a synchronizer's first stage in the test modes.
