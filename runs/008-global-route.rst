Run 008: global route
=====================

Run 008 adds the global route stage (``make global_route``) after the clock tree of run 007. Signals
are routed on Metal2 to Metal5, as in the placement stages, and Metal1 carries only the cells' pins.
The floorplan already makes the tracks on the cells' grid, 0.48 um in x and 0.42 um in y on Metal1 to
Metal5, and the stage checks them before routing. The router reads them as such::

   [INFO GRT-0088] Layer Metal2  Track-Pitch = 0.4800  line-2-Via Pitch: 0.4150
   [INFO GRT-0088] Layer Metal3  Track-Pitch = 0.4200  line-2-Via Pitch: 0.4150

Board nets
----------

The first trial stopped with overflow on Metal4 and Metal5::

   Metal4          548448        166953           30.44%             1 /  1 / 74
   Metal5          709615         57028            8.04%             1 /  1 / 756
   Error: global_route.tcl, 26 GRT-0116

Every overflowing gcell lay in the pad ring, on the nets between a bond pad and its I/O pad
(``link_data[14]``, ``out_data[2]``, ``scan_in[0]`` and so on), with a capacity of 0. The router took
the bond pads (class COVER) as pins to route to (``GRT-0034``). Each bond pad abuts its I/O pad's pin on
Metal2 to TopMetal2, so the nets need no wire. The stage now marks the nets of the top-level ports as
special before routing, and the router leaves them alone.

Layer adjustments
-----------------

The stage reduces Metal2 by 0.65, Metal3 by 0.5, and Metal4 and Metal5 by 0.15, to keep Metal2 free
for pin access in the detailed router. On a probe of the previous tree, a flat 0.3 (as the placer
uses) was compared on the same database. Both routed without overflow. The flat setting gave shorter
wires and better slack, but put 1.7 times the demand on Metal2, which the detailed router will have
to resolve:

=========================  ======================  ==================
figure (probe)             0.65, 0.5, 0.15, 0.15   flat 0.3
=========================  ======================  ==================
overflow                   0                       0
Metal2 demand              93,555                  157,648
wire length                4,146,026 um            3,927,211 um
setup WNS, func, slow      -0.986 ns               -0.755 ns
hold WNS, func, slow       -0.455 ns               -0.229 ns
=========================  ======================  ==================

The choice can only be judged by the detailed router's run time and markers, which this run did not
reach.

Results
-------

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          224717         94132           41.89%             0 /  0 /  0
   Metal3          415820        129538           31.15%             0 /  0 /  0
   Metal4          548429        162556           29.64%             0 /  0 /  0
   Metal5          709578         50330            7.09%             0 /  0 /  0
   Total          1898544        436556           22.99%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4166683 um

The first pass overflowed, and the router needed 18 of its extra iterations to clear it. Timing uses
parasitics from the global routes at the slow corner:

=========================  ==================  ===================
figure                     run 007 (cts)       run 008 (global)
=========================  ==================  ===================
WNS setup, func, slow      +0.038 ns           -0.903 ns
TNS setup, func, slow      0 ns                -198.2 ns
WNS hold, func, slow       +0.030 ns           -0.178 ns
TNS hold, func, slow       0 ns                -7.07 ns
overflow                   \-                  0
wire length                \-                  4,166,683 um
=========================  ==================  ===================

Setup is 0.94 ns worse than after the tree. The worst path is still the read pointer loop of
``fragment_commit`` (``base[0]`` to ``fill[66]``). The worst hold paths end at SRAM inputs
(``g_bank[5]`` write enable, -0.18 ns) and in ``charge_splitter``. The stage took 1 min 11 s on
8 threads. A fresh build of 93af791 with these scripts gave the same figures for runs 006 to 008,
from synthesis to global route in 8 min 33 s.

Open
----

- No repair ran after global routing. The clock tree stage will need a larger setup margin, or the
  global route stage a repair of its own, before detailed routing.
- The SRAM data inputs break their 0.60 ns slew limit on global-route parasitics (up to 1.44 ns on
  ``g_bank[2]`` ``A_DIN[25]``).
- Antenna cells beside the SRAMs' inputs were not placed.
- The fast corner, the capture and shift modes, and detailed routing were not run.
