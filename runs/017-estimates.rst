Run 017: wire estimates fitted to the extraction
================================================

Run 016 read +0.060 ns at global route and -1.285 ns at sign-off on the same path, fragment_commit's
read of ``fill[base + 1]`` into ``head_fill``. To find where the 1.35 ns went, the path of the
sign-off report was timed on run 016's databases at the slow corner in four ways: the global-route
estimate with the platform's layer RC (as the flow had repaired it), the same estimate with the
fitted RC below, the flow's own extraction after detailed route (the kit's rules, unscaled), and
the sign-off (the same extraction with capacitance scaled by 1.12). Load capacitance in fF and
stage delay in ns:

============  =========  =====  =====  =====  =========  ======  ======  ======  =========
pin           cell       C grt  C fit  C rcx  C signoff  d grt   d fit   d rcx   d signoff
============  =========  =====  =====  =====  =========  ======  ======  ======  =========
base[1] Q     sdfrbpq_1  51     51     50     49         0.531   0.531   0.543   0.521
_62186_/Y     nand2_1    30     30     28     29         0.311   0.312   0.409   0.302
place11217/X  buf_2      263    293    314    342        0.694   0.660   0.753   0.880
_63170_/Y     inv_1      4      4      4      4          0.207   0.256   0.227   0.256
place9792/X   buf_4      186    266    274    303        0.314   0.347   0.420   0.369
place9780/X   buf_2      57     59     55     56         0.370   0.473   0.488   0.484
_63806_/Y     a21oi_1    54     64     65     73         0.650   0.739   0.551   0.828
_63814_/Y     o21ai_1    48     74     86     95         0.712   0.973   1.373   1.172
_63815_/Y     nor2_2     80     124    142    159        0.675   1.002   0.950   1.269
place8776/X   buf_8      54     88     90     100        0.231   0.256   0.246   0.246
path slack                                               +0.383  -0.533  -0.878  -1.285
============  =========  =====  =====  =====  =========  ======  ======  ======  =========

The nets that lost the most are long ones on Metal4 and Metal5 (``_63815_`` is 595 um, half on each,
in global route as in detailed route). ``flow/fit_layer_rc.py`` fits capacitance and resistance per
micron of each layer to the extracted SPEF over the 22,391 routed nets of at least 20 um::

   layer   length_um  c_ff_per_um  r_ohm_per_um
   Metal2      646811       0.1492         2.721
   Metal3      785196       0.1543         2.145
   Metal4     1118574       0.1847         0.996
   Metal5      255885       0.1701         0.372
   average   2806465       0.1667         1.658

The platform's layer RC gives Metal5 0.086 fF/um, half of the extraction, and Metal2 and Metal3
about 0.19 fF/um, more than it. The rest of the gap is the sign-off's scale of 1.12 at the slow
corner, which the flow did not apply. ``flow/layer_rc.tcl`` now sets the fitted values for every
corner, scaled by 1.12 at slow and 0.88 at fast, with the kit's cut resistances (20 ohm on Via1 to
Via4 against the platform's 2), and replaces the platform's file in every stage. With it the
estimate on run 016's routes reads the endpoints that sign-off fails at a mean of 0.10 ns
pessimistic, 90% of them no more than 0.04 ns optimistic, and the worst path 0.55 ns optimistic, a
net with more coupling than the average. The global-route setup margin of 0.05 ns covers the 90%,
and the routed repair stage the rest.

The same commit keeps the next read index in a register of its own (``ahead``, held to ``base + 1``
by an assertion), so that the select of ``fill[ahead]`` starts at a flop. The bench passed 15 of 15
items on it.

Run 017 is ``make detail_route THREADS=6`` and ``make final`` from synthesis on 4f44c5f, then
``signoff run --only slack,clocks,electrical`` on its final database (no routed repair):

=================================  ==================  ==================
figure                             run 016             run 017
=================================  ==================  ==================
cells at synthesis                 34,016              34,602
placement WNS (placement RC)       -0.012 ns           +0.324 ns
global route WNS, slow             +0.060 ns           +0.040 ns
detailed route                     0 markers           0 markers, 0 antenna
wire length                        3,001,718 um        2,862,246 um
setup func, slow (sign-off)        -1.285 ns           +0.380 ns
setup capture, slow (sign-off)     -1.285 ns           -0.632 ns
setup shift, slow (sign-off)       -0.078 ns           +0.910 ns
hold func, slow / fast             +0.042 / -0.020 ns  -0.152 / -0.069 ns
slew pins over, slow               60                  0
buffers over 300 fF, slow          18                  2 (315 and 306 fF)
clock pin slew, typical            243 ps              within 150 ps
=================================  ==================  ==================

Setup in the func and shift modes is met at every corner. The capture miss runs from the output
serializer's ``record_read_pointer[0]`` through six sg13g2_dlygate4sd3_1 (3.9 ns) to ``out_data[13]``,
on the core clock that replaces half_clk in the capture mode::

   0.6689    4.6452 v hold14997/X (sg13g2_dlygate4sd3_1)
   ...
   -0.6316   slack (VIOLATED)

Five of the six came from the hold repair at global route, where both corners are loaded and
half_clk takes the slow latency up to its divider at the fast corner too. The crossings between
core_clk and half_clk are now left out of that repair, as they already were after the tree and in
the routed repair; they are repaired at the tree in a session with the fast corner alone.

The hold misses are at the SRAM data inputs (eight endpoints, -0.152 ns at the slow corner, where
the SRAM asks 0.84 ns of hold) in every mode, and in the capture and shift modes at the first stages
of the link counters' synchronizers. They are for the clock trees and the routed repair stage.
