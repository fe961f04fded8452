Run 013: clock tree with test-mode hold repair
==============================================

Run 013 builds the tree (``make cts THREADS=6``) on the stitched placement of commit ab2045c, the
same netlist as run 012 with the latency-0 path removed (placement +0.081 ns). Against run 007 the
stage changes as follows, each for the report line given:

* The half_clk divider was clocked from a group 2 leaf, and half_clk reached its registers 1.94 ns
  after the gated registers (5.531 against 3.596 ns mean at the slow corner, run 010 database). The
  divider, its inverter and the test mux are now placed beside the group 2 gate, the divider hangs
  on that gate's root, and the gated trees get a latency floor of 3.95 ns at the slow corner
  (``CTS_GATED_LATENCY``), which brings half_clk within 0.5 ns of them.
* Output hold against out_clk was -0.27 ns at the fast corner, since the out_clk pad rises 0.46 ns
  slower than the data pads fall. Each output now passes two sg13g2_dlygate4sd3_1 ahead of its pad,
  inserted after setup repair and kept from later repairs.
* With both corners in one session, half_clk took the slow corner's latency at the fast corner, and
  the hold repair put 3 ns of delay on core_clk to half_clk crossings, which broke capture setup.
  Those crossings are repaired in a session with the fast corner alone (``flow/cts_crossings.tcl``).
* The phase counter and the test-mux inputs come off the tree before it is built and are hung where
  their registers reach the gated mean. Group 0 had spread 1.13 ns at the slow corner in the shift
  mode, from the link registers behind their mux.
* Test-mode hold was not repaired at all. scan_en may change right after a core edge at the pin,
  ahead of the tree's 4 ns latency, and read -1.17 ns at the fast corner in the shift mode over 7,359
  endpoints. A session for each test mode and corner (``flow/cts_test_modes.tcl``) now repairs hold:
  74 buffers in the shift mode at the fast corner and 2 in the capture mode, none at the slow corner.
  The functional inputs' hold in the capture and shift modes (-3.14 ns) was a constraint error, not a
  hazard. The tester changes them only while shifting, where scan_en deselects every D pin, so their
  hold check moved to the edge before the launch edge.

Results, each corner in a session of its own, placement parasitics:

=========================  ===========  ===========
figure (func)              slow         fast
=========================  ===========  ===========
setup WNS                  +0.221 ns    +2.107 ns
hold WNS                   +0.033 ns    +0.030 ns
output port setup slack    +4.343 ns    +6.231 ns
output port hold slack     +1.325 ns    +0.277 ns
core_clk latency (mean)    3.996 ns     1.931 ns
half_clk latency (mean)    3.529 ns     1.698 ns
link_clk latency (mean)    1.827 ns     0.893 ns
=========================  ===========  ===========

Capture and shift modes after their repairs (slow corner): setup +0.03 and +0.44 ns, hold +0.03 ns.
The tree has 1,627 clock buffers, and 654 hold buffers take 1.23% of the cell area of 871,444 um2.

The skew script (``make check-skew``, spread of the register and SRAM clock-pin arrivals) passes the
func mode at both corners and the test modes at the fast corner. At the slow corner it fails the
capture and shift modes: the group 0 set spreads 0.799 ns, from the FIFO's A_CLK (3.648 ns, hung
early on purpose since its read path binds) to the SPI frame registers behind their test mux
(4.448 ns), and the falling-edge set of the capture mode spreads 0.720 ns between the lockup
latches and spi_miso. The hold-share script passes.

Run 014: global route
=====================

``make global_route THREADS=6`` on run 013. Before routing, 1,828 antenna diodes (sg13g2_antennanp)
are placed beside the SRAM inputs and the gates that SRAM outputs drive. After routing the stage
repairs slew and capacitance, setup and hold with both corners loaded, routes incrementally and
repairs antennas::

   Metal2          225979         93739           41.48%             0 /  0 /  0
   Metal3          415704        117461           28.26%             0 /  0 /  0
   Metal4          552162        143551           26.00%             0 /  0 /  0
   Metal5          709495         28273            3.98%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3734985 um
   after global route: setup WNS -0.412 ns, TNS -12.001 ns, ...
   after timing repair: setup WNS -0.258 ns, TNS -1.126 ns, ...
   slow: setup WNS -0.005 ns, TNS -0.005 ns, hold WNS 0.034 ns, TNS 0.000 ns
   fast: setup WNS 2.059 ns, TNS 0.000 ns, hold WNS 0.014 ns, TNS 0.000 ns

The two-corner session's own hold figure (-3.99 ns) is the mixed half_clk latency described above.
The last two lines come from one session for each corner and are the stage's figures: no overflow,
func setup -0.005 ns at the slow corner (within 5% of the period), and hold met at both corners.
The only electrical violators are the output pads' board-side pins under the 10 pF board load,
which the sign-off holds to the pads' tables.
