Run 005: rebuffer chains, test-mode nets and pad straps
=======================================================

Run 005 keeps the placement of run 003 (the global placement is deterministic and repeated exactly)
and changes the place stage and the power grid.

Rebuffer chains
---------------

Run 003 ended with its worst path running through fourteen ``rebuffer`` cells in series. After the
first ``repair_timing``, the place stage now looks for strings of three or more ``rebuffer`` cells in
which each drives only the next, removes them by name (never with an empty list, which would remove
every buffer) and repairs again with at most 1,000 moves. A trial on the database of run 003 showed
that the removal alone makes the slack worse (-0.38 to -0.44 ns), because some strings separate
loads from critical nets. The second repair recovered this and went further::

   rebuffer cells in chains: 33
   [INFO RSZ-0026] Removed 82 buffers.
   ...
   final |  9 |  43 |  37 |  0 |  25 | +0.0% | -0.154 | -0.3 | -9.4 | 182 |
   rebuffer cells in chains after the second repair: 16

``remove_buffers`` reports the session's buffer removals so far, here the 49 of the first repair and
the 33 named cells. The final database has no unconnected buffer. A third round (removal, then sizing only) was tried on the final database and
made the slack worse (-0.20 to -0.33 ns), so the second repair is the last.

The worst path is now logic and no chain: the read pointer ``base`` selects ``fill[base]``, the reader
decides to skip an empty crossing, and ``advance`` clears and rewrites a fill counter::

   0.41    0.41 ^ u_core.u_fragment_commit.base[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
   ...
   0.33    4.95 ^ _34113_/Y (sg13g2_nand2_2)
   ...
   6.85   data arrival time
  -0.18   slack (VIOLATED)

Test-mode nets
--------------

The reset bypass and the test clock muxes are constant in the func mode, so ``repair_design`` never
saw their nets. The place stage now frees the test-mode register (as it already freed ``scan_en``)
during ``repair_design`` and restores it before setup repair. The capture mode improved from -2.94 ns
to -1.08 ns. Its remaining misses are the ``rst_n`` recovery paths, timed from a 9 ns tester input
delay over two core periods, which leaves 5 ns for the pad, the bypass and the reset tree to every
register. The func mode does not constrain that tree so tightly, and the place stage does not repair
in the capture mode.

Pad straps
----------

The power grid joined only the east and west pads to the core ring. ``pdngen`` would run the north and
south connections up TopMetal2, where the inner ring segment lies behind the outer one on the same
layer. The grid script now adds them itself: the outer supply runs up TopMetal2 from the pad's
TopMetal1 bus into its ring, and the inner supply runs up TopMetal2, drops to TopMetal1 in the channel
between the pad edge and the outer ring, and passes under it to its own ring. Each strap is placed
clear of the other net's shapes by the layer's spacing. The grid check still passes::

   north and south pad straps: 60, not joined: 2 u_pad_vdd_4/VSS u_pad_vss_5/VSS
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The two pads not joined to VSS lie in front of the northeast keep-out, where the inner VSS ring is cut.
The straps were not checked against the DRC deck.

Results
-------

=======================  ==================  ===================
figure                   run 003             run 005
=======================  ==================  ===================
WNS, func, slow          -0.335 ns           -0.179 ns
TNS, func                -34.7 ns            -12.0 ns
failing endpoints, func  283                 209
WNS, capture             -2.94 ns            -1.08 ns
TNS, capture             -15,306 ns          -2,252 ns
WNS, shift               +0.60 ns            +0.60 ns
cells (buffers)          40,843 (5,708)      40,843 (5,708)
cell area                792,345 um2         792,475 um2
utilization of the core  61.1%               61.1%
=======================  ==================  ===================

Every failing func endpoint is in ``fragment_commit``. Clocks are ideal and hold was not timed.
Electrical checks after the run show the output pads' board side (the specification's board load,
listed as a macro pin), slews of 0.62 ns against 0.60 ns on one SRAM data input, and 0.07 pF against
the 0.06 pF limit on some SRAM read data outputs.
