Run 002: fill counter read a cycle early
========================================

Run 001 left the one-cycle fill counter update as the worst path: ``fill[slice_crossing]`` was read
through a 64-way AND-OR on the one-hot ``slice_select`` in the same cycle as the add and the write
back. The crossing of the arriving slice is known a stage earlier (``commit_crossing`` comes from the
lanes' output registers), so ``fill_now`` is now a register loaded with ``fill[commit_crossing]``.
A clear of that crossing by the reader (``advance`` at ``base``) and a commit to it by the slice in
the slice stage are forwarded, clear first, exactly as the counter registers themselves update. The
update is still completed in one cycle, and no cluster is in flight between reserving and writing its
slots.

The change leaves the cycle behaviour unchanged. The ordered-buffer unit bench (14 seeds, three and
four lanes, 100,000 cycles each, resets in traffic) passed with record, drop, restart, skip and block
counts identical to those of the unchanged RTL. A bounded comparison of the old and new module in
Yosys (``miter``, 12 cycles from reset) did not finish within 10 minutes and was dropped, so the
equivalence rests on the benches.

With the read moved, the worst path of the resized database became the read pointer's own loop:
``base`` selects ``fill[base]``, the reader skips an empty crossing (``head_count == 0``), and
``advance`` returns to ``base``, the 64 clears and ``idle_count``::

   0.48    0.79 v fanout4369/X (sg13g2_buf_1)
   ...
   1.36   13.19 ^ fanout1494/X (sg13g2_buf_1)
   2.57   18.18 ^ _63883_/Y (sg13g2_nor2_1)
  20.18   data arrival time
 -13.51   slack (VIOLATED)

``repair_timing`` brought it to -1.76 ns and then moved and undid the same cells for 500 moves
without gain, so the run was stopped during repair.

=====================  ================  ==================================
figure                 run 001           run 002 (stopped in repair)
=====================  ================  ==================================
WNS, func, slow        -2.32 ns          -1.76 ns (last repair iteration)
worst endpoint         ``overflow[27]``  ``idle_count[1]``
=====================  ================  ==================================
