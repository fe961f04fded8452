Run 001: setup repair at placement
==================================

The placed database had only electrical repair (``repair_design``), and its worst path ran 21.6 ns
from the read pointer ``base`` through the fill counter update of ``fragment_commit``. Most of that
time was spent in strings of ``sg13g2_buf_1`` fanout buffers, each taking 0.4 to 1 ns, and in
single-drive gates on long wires. ``repair_timing -setup -repair_tns 100`` was added to the place
stage, after legalisation, followed by a second legalisation.

Before the change, the worst path::

   0.97    1.26 v fanout4191/X (sg13g2_buf_1)
   0.89    2.15 v fanout4190/X (sg13g2_buf_1)
   ...
   2.31   12.03 ^ _33659_/Y (sg13g2_nor4_2)
   ...
  21.58   data arrival time
 -14.91   slack (VIOLATED)

After the repair the worst path still belonged to the fill counter, now from ``slice_select`` through
the 64-way read of ``fill`` (4.8 ns) into the add, the limit test and the write enables of 64
counters::

   1.55    2.15 v _41116_/Y (sg13g2_nand3_1)
   ...
   0.95    4.84 ^ _41195_/Y (sg13g2_nor4_2)
   ...
   9.00   data arrival time
  -2.32   slack (VIOLATED)

``repair_timing`` stopped after 1,400 moves (RSZ-0062) with the fill counter endpoints still first,
so the splitter, valley scan and crossbar paths (-1.6 to -2.2 ns, again behind ``buf_1`` strings)
were never reached.

=========================  =======================  =====================
figure                     before (stock, run 000)  after (run 001)
=========================  =======================  =====================
WNS, func, slow            -14.91 ns                -2.32 ns
TNS                        -7,046 ns                -1,129 ns
failing endpoints          683                      649
cells (buffers)            39,920 (4,837)           39,987 (4,904)
=========================  =======================  =====================

Per module after the run (failing endpoints, worst slack): ``fragment_commit`` 502 at -2.32 ns,
``crossing_reader`` 69 at -2.18 ns, ``valley_scan`` 15 at -1.98 ns, ``charge_splitter`` 47 at
-1.61 ns, ``bank_crossbar`` 14 at -1.21 ns, out_data ports 2 at -0.31 ns. Capture and shift modes
were not timed in this run.
