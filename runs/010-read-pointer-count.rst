Run 010: registered count at the read pointer
=============================================

Run 009 and the CI placement of 8796532 ended on the read-pointer loop of ``fragment_commit``: the
read pointer ``base`` selected ``fill[base]`` through a 64-way multiplexer, the reader decided to skip
or finish the crossing, and ``advance`` came back to ``base``, the 64 fill counters and the idle
count. Commit 0f11a1a keeps the count at the read pointer in a register of its own. It loads
``fill[base + 1]`` on an advance, takes a commit of ``base`` by forwarding, and loads only the
restarting cluster's own count when the buffer leaves the empty state, where every counter is zero.
Two simulation assertions hold the register to ``fill[base]`` and the counters to zero while empty.
The bench passed all 15 items with the change.

The same commit moves centroid lanes 0 and 1 to group 0 and lanes 2 and 3 to group 2 (design review
R9), which changes only the clocks of the lanes' registers.

The run is ``make place THREADS=8`` in a build folder of its own, from synthesis on::

   34264 6.24E+05 cells
   [INFO GPL-0106] Timing-driven: worst slack 3.0878544e-10
   worst slack max -0.59
       final |     +0.8% |       1 |    1408 |             6 |         0
       final |       0 |       3 |        2 |      0 |     3 |    +0.0% |    0.008 | ... | u_core.u_fragment_commit.fill\[317\]$_DFFE_PN0P_/D
   worst setup slack 0.035 ns
   total negative slack 0.000 ns

====================  ===================  ===================
figure                CI run of 8796532    run 010 (0f11a1a)
====================  ===================  ===================
WNS, func, slow       -0.526 ns            +0.035 ns
TNS, func             -142.6 ns            0
cells (buffers)       40,636 (5,549)       40,894 (5,474)
cell area             790,813 um2          791,539 um2
utilization           61.0%                60.8%
====================  ===================  ===================

The capture and shift modes read +0.04 and +0.07 ns of setup slack on the same database (slow
corner, placement parasitics, ideal clocks). The worst func paths now run from ``slice_crossing``
through the window decision (``offset = slice_crossing - base`` and its compare with the closed
count) to the fill counters, and from the reader's record count (``read_pointer_seen`` through the
occupancy sum to ``room``, the bank grant and ``advance``) to the fill counters' clear. Both start
with a subtraction that can be taken a cycle earlier, which run 011 does.

Synthesis gives 34,264 cells and 624,151 um2, and groups 0, 1 and 2 hold 2,833, 2,545 and 2,440
registers (108.7%, 97.7% and 93.6% of a third). Group 0 is the largest and group 2 the smallest, so
the chains of groups 1 and 2 can take a tail from an earlier-pulsed group to balance the six chains.
