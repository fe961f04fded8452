Run 004: one-hot read pointer (rejected)
========================================

To shorten the read pointer loop of run 003, ``base`` was given a one-hot copy, rotated on
``advance`` and loaded by a decoder when the buffer leaves the empty state, so that ``fill[base]``
and the 64 clears would need no decoder. The ordered-buffer unit bench passed with counts identical
to the unchanged RTL.

The loop did not get shorter. The one-hot AND-OR read took six gate levels, as many as the binary
multiplexer, and the one-hot register's next state added the decoder of the restart path::

   0.40    0.40 v u_core.u_fragment_commit.base_select[62]$_DFFE_PN0P_/Q
   ...
  10.59   data arrival time
  -4.10   slack (VIOLATED)

Repair stayed at -1.89 ns for 800 moves (-0.25 ns in run 003, same flow), so the run was stopped
and the change was taken out of the RTL.

=====================  ===========  ==========================
figure                 run 003      run 004 (stopped)
=====================  ===========  ==========================
WNS before repair      -1.90 ns     -4.10 ns
WNS in repair          -0.25 ns     -1.89 ns
=====================  ===========  ==========================
