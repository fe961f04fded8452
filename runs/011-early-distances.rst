Run 011: window distances and record count a cycle early
========================================================

Run 010 met the func mode at placement with +0.035 ns. Its worst paths started with a subtraction:
``slice_crossing - base`` for the window decision, and the reader's record count
``write_pointer - read_pointer_seen`` plus the records in flight, ahead of ``room``, the bank grant
and ``advance``. Both now start from registers, with the same cycle behaviour:

* fragment_commit takes the distances of an arriving crossing from the read pointer and from the
  passed crossing as the commit arrives, once for the read pointer as it stands and once for the
  read pointer after this cycle's advance, and the slice picks one by the registered advance.
  A restart moves the read pointer otherwise, but only when a first slice is accepted, and first
  slices are at least two cycles apart (an existing assertion). A new assertion compares the
  registered distances with the slice's own.
* crossing_reader keeps the record count in a register, up by an issue and down by the
  serializer's read, and an assertion compares it with the pointer sum.

The bench passed all 15 items. ``make place THREADS=6``::

   worst setup slack 0.125 ns
   total negative slack 0.000 ns

The worst func path is now from the depth register of control_registers into the valley test of
valley_scan (+0.13 ns), and the read pointer loop has +0.22 ns.

Run 012: scan chains
====================

Run 012 adds the chain stitch after global placement (``flow/scan_chains.tcl``) to the RTL of run 011
with scan_out gated by the test-mode bit (design review V3). The stitch orders each group's registers
along a Hilbert curve and cuts them into heads and tails::

   group     registers
   0              2827
   1              2545
   2              2478

   chain    cells   head   tail  start    end  crossing
   0         1309   1309      0      0      0  none
   1         1308   1308      0      0      0  none
   2         1308   1203    105      1      0  1 to 0 through u_scan_lockup_2
   3         1308   1203    105      1      0  1 to 0 through u_scan_lockup_3
   4         1309   1239     70      2      1  2 to 1 through u_scan_lockup_4
   5         1308   1239     69      2      1  2 to 1 through u_scan_lockup_5

   chains 1308 to 1309 cells, 0.08% apart

Placement then read +0.147 ns and TNS 0 in the func mode. The target script passed every line, the
constraint check passed in all three modes, ``signoff run --early`` passed (lock, exceptions, sdc,
constrained), and the chain flush simulation (``make scan-flush``, Icarus on the placed netlist)
passed at scan input delays of 0 and 9 ns, with every captured bit unloaded and known.
