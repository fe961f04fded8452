Run 006: final flow on the current RTL
======================================

Run 006 repeats the flow of run 005 from synthesis on the RTL of db3aa27, in which the cluster
assembler spaces markers, with the fill counter read of run 002. The changed netlist gives a
different global placement, and the setup repair converged without leaving any rebuffer chain::

   final | 0 | 54 | 7 | 0 | 14 | +0.0% | 0.004 | 0.0 | 0.0 | 0 |
   rebuffer cells in chains: 0
   worst setup slack 0.008 ns
   total negative slack 0.000 ns

The worst func path is still the read pointer loop of ``fragment_commit`` (``base[1]`` to
``fill[47]``, 6.68 ns against 6.69 ns required). Register-to-register paths also pass in the capture
mode. The capture mode fails only on paths from ``rst_n``, which arrive 1.7 to 2.3 ns late through
a reset tree of ``sg13g2_buf_1`` cells that the func mode leaves unrepaired (it has 2.08 ns of slack
there)::

   9.00    9.00 ^ input external delay
   ...
   0.86   16.00 ^ place10927/X (sg13g2_buf_1)
  16.06   data arrival time
  -2.28   slack (VIOLATED)

=======================  ==================  ===================
figure                   run 005             run 006
=======================  ==================  ===================
WNS, func, slow          -0.179 ns           +0.008 ns
TNS, func                -12.0 ns            0 ns
WNS, capture             -1.08 ns            -2.28 ns
TNS, capture             -2,252 ns           -5,809 ns
WNS, shift               +0.60 ns            +0.33 ns
cells (buffers)          40,843 (5,708)      40,493 (5,352)
cell area                792,475 um2         785,102 um2
utilization of the core  61.1%               60.7%
global placement         0.0993 overflow     0.0996 overflow
=======================  ==================  ===================

The spread between runs 005 and 006 (0.19 ns from a small netlist change) is the margin to expect
from placement alone. The capture result depends on how the reset tree happens to be buffered, since
nothing in the place stage times it against the capture mode. The top-level testbench (15 items)
and the link, SPI and top unit benches passed on this RTL. Hold, clock trees and routing were not run.
