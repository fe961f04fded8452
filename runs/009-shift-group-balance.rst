Run 009: shift groups balanced by register count (not adopted)
==============================================================

The first synthesis puts 2,092, 3,963 and 1,683 registers below group gates 0, 1 and 2, against a
third of 2,579, because group 1 holds the charge splitter and all four centroid lanes (design review
R9). Moving lanes 0 to 2 to group 2 and lane 3 to group 0 gives 2,489, 2,545 and 2,704 (96.5%, 98.7%
and 104.8% of a third). The change touches only the clock pins of the lanes' registers, and was run
through the flow to placement (``make place THREADS=8`` in a build folder of its own) on the RTL of
e6dd054 with the package edited.

The logic is the same, but the timing-driven global placement came out differently, and setup repair
ended on the fragment_commit read-pointer loop again::

   worst setup slack -0.810 ns
   total negative slack -281.916 ns
   final | 4 | 249 | 44 | 0 | 29 | +0.1% | -0.702 | ... | 482 | u_core.u_fragment_commit.idle_count\[10\]$_DFFE_PN0P_/D

====================  ===================  ===================  ===================
figure                run 006 (b6d069b)    CI run of 8796532    run 009 (R9 groups)
====================  ===================  ===================  ===================
WNS, func, slow       +0.008 ns            -0.526 ns            -0.810 ns
TNS, func             0                    -142.6 ns            -281.9 ns
cells (buffers)       40,493 (5,352)       40,636 (5,549)       40,590 (5,422)
utilization           60.7%                61.0%                60.8%
====================  ===================  ===================  ===================

The middle column is the placement that CI made of commit 8796532, the RTL of run 009 without the
package change. Between run 006 and that commit only the strip write of cluster_assembler changed
(design review V2), a change of a few cells far from fragment_commit, and the slack on the same loop
moved from +0.008 to -0.526 ns. The margin of run 006 is therefore within the placement's own
variation, and the 0.3 ns between the CI run and run 009 says little about the group change itself.
The loop (read pointer ``base`` selecting ``fill[base]``, the reader's skip decision and ``advance``
back to ``base``, the 64 clears and the idle count) has to be shortened in the RTL. The package
change was not adopted, the groups stay as they are, and R9 remains open. Capture and shift modes
were not timed on either of the later placements.
