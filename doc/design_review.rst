=============
Design review
=============

The findings of the design review of the plan against the requirements are listed below. Each was
shown with a concrete failing case, and the plan was changed as stated. A second review of
the specification found three more cases, listed after the first table, and the model checking of
the ordered buffer found five, listed after it. Faults found by the verification, by the first full
sign-off runs and in release 1.1 close the document. Bench runs are named as
``test=<run>`` of the top-level testbench. The model tests are in ``model/test_model.py`` and the
directed cases in ``tests/cases``. Flow checks are named by their script or make target, and flow
results by their run number. Where the covering test or run does not exist yet, it is marked as
planned.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Window does not follow the link. After a core reset alone at crossing 150, R = H = 0 and every
       cluster falls outside the window until the IDs wrap (about 430 clusters). After an idle close,
       H - R wraps and R runs round the ring.
     - serious
     - Empty state after reset and when R passes H, in which the next commit places the window. H is
       held as an offset from R, and the closed flag is cleared with the fill counter.
     - test=resets (core reset alone at crossing 150, and a pause past the idle limit resumed 100
       crossings later), where WINDOW_DROPS must read 0 and every record is compared with the model.
       Model test of a core reset.
   * - R2
     - Shares use the neighbouring peaks. Strips 10, 80, 40, 60, 50, 150, 10 at depth 15 give a left
       part of 22 instead of 13, and every field of both records is wrong.
     - serious
     - Each fragment's peak is its maximum between counted valleys, one stage after the depth test.
     - ``tests/cases/r2_shares.txt`` in the model tests. test=directed checks its model against the
       worked records, sends the same cluster at depth 15 and the segment-peak clusters of
       valley_scan, and compares every record with the model.
   * - R3
     - The output port bounds throughput at 0.344 records per link word. Single-strip clusters four to
       a crossing need 0.417, wide four-fragment clusters 0.425, and wide three-fragment clusters two
       to a crossing 0.35, so all of them overrun the window.
     - serious for the specification and bench
     - The bound and the no-drop condition are specified. The workload uses four clusters per crossing,
       other full-rate runs are paced below the bound, and the reader fetches the next count while the
       last record is sent.
     - test=workload with no drops and a link rate of at least 99%, and test=overload, where every
       cluster sent is accepted or counted as dropped and every record sent matches the model.
       test=directed requires the port to stay busy while a closed crossing waits.
   * - R4
     - A read can be blocked twice in a row when a four-fragment cluster takes two cycles with
       NUM_LANES = 3 and the next commit hits the same bank.
     - minor
     - The bound is two blocked cycles with three lanes and one otherwise.
     - The assertion on the blocked-read count in crossing_reader, active in every bench run, allows
       one blocked read in a row with four lanes and two with three. The bench runs only the four
       lanes of the package. The cycle model of the ordered buffer (make model) reaches two blocked
       reads in a row with three lanes and never three.
   * - R5
     - Scanned reset bits and spi_cs_n reset registers in shift and capture. Shifting 0011 through a
       group 0 chain sets CORE_RESET and clears the datapath mid-shift.
     - serious
     - In test mode every internal reset comes from rst_n alone. Reset bits and spi_cs_n are gated off,
       synchronizers bypassed, and rst_n is held high while shifting.
     - make scan-flush shifts 0011 and random data through every chain with rst_n high and spi_cs_n
       idle, then captures and unloads, at scan input delays of 0 and 9 ns (run 012). The sign-off
       configuration takes rst_n as a direct reset in the capture and shift modes.
   * - R6
     - A link reset alone leaves the assembler inside a cluster. The next cluster completes the old one
       and a data entry is then taken as a header, with no way to re-frame.
     - serious
     - Emptying the FIFO returns the assembler to the start of a cluster and counts the partial one.
       The receiver discards words until the next link_start.
     - test=resets: a link reset swept in 23 steps across the assembler reading a wide cluster, where
       PARTIAL_DROPS must count at least one, and a core reset released in 6 steps with the receiver
       inside a cluster, where LINK_REPAIRS must read 0. Every later cluster is compared with the
       model.
   * - R7
     - A lockup latch cannot hold a chain that crosses into a later-pulsed group. A latch on
       shift_clk0 is closed only from 0 to 3.64 ns, so a group 1 register takes the new bit at 7.27 ns
       and the chain shifts one short.
     - serious
     - Phase counter held at 0 while scan_en is low. Chains cross only from a later-pulsed group to an
       earlier one, through a latch enabled while the launching clock is low, and the chain script
       checks each direction.
     - make scan-flush through chains 2 to 5, which cross from group 1 to 0 and from 2 to 1 through
       lockup latches, and flow/check_targets.py, which fails any other group change (both passed in
       run 012).
   * - R8
     - A two-flop release of the SPI frame reset on spi_clk frees the logic after the second edge, so
       bits 31 and 30 of every frame are lost and no register can be written.
     - serious
     - The frame logic is released directly by the falling edge of spi_cs_n, timed as recovery.
     - Every bench run, test=spi included, writes IDLE_LIMIT in the first frame after rst_n and reads
       it back, and test=directed ends with a DEPTH write in the first frame after a reset.
   * - R9
     - By the unit estimates the shift groups hold 27%, 52% and 21% of the cells, so one shift clock
       would drive four chains and clock half the registers.
     - serious
     - Units, lanes and splitter stages are assigned to groups from the first synthesis's register
       counts, a third each.
     - The chain report of flow/scan_chains.tcl gives each group's register count and each chain's
       length, and the stitch stops when the chains differ by more than 5%. flow/check_targets.py
       checks the same balance on the placed chains. Both passed in run 012.
   * - R10
     - Scan pads timed against core_clk: scan_in arrives at 10.3 ns and is needed by 8.51 ns, a slack
       of -1.8 ns, and scan_out misses by about 9 ns.
     - serious
     - Scan ports are timed against their group's shift clock (21.8 ns step) and scan_en in the shift
       mode.
     - The constraint check and signoff run --early find every scan port constrained in the shift
       mode (run 012). Shift-mode timing of the stitched chains at the slow and fast corners,
       planned, since the shift figures of runs 003 to 010 predate the chains.
   * - R11
     - 80 um bank channels with 20 um halos leave 10 rows, which the port and read registers, hold
       cells and ties fill to 66 to 75% under 372 pin escapes.
     - serious for routability
     - 100 um channels, 10 um halos on pin edges, 30 um between pairs, column from 40 um above the
       south edge, about 40% density.
     - Global route overflow 0 on Metal2 to Metal5 in run 008, before the chains were stitched.
       Placement density in the channels, planned.
   * - R12
     - The bank column ends 5.8 um below the keep-out of a 1750 um core and runs into it for a core 3%
       smaller.
     - minor
     - The placement script derives the column from the core height and checks it. Below about 1730
       um the channels are 80 um and the gaps 20 um.
     - flow/check_targets.py (make ci-targets) checks the bank channels and gaps for the core height
       and that the column ends below the keep-out, and passed in run 012.
   * - R13
     - The 19 link pads take 1520 um of 1880 um of sites, more than two thirds of the west side.
     - minor
     - The link group takes about 80% of the side, centred on link_clk, with the supply pads at its
       south end.
     - flow/check_targets.py checks the pad sides, link_clk in the middle of the link group and the
       west supply pads south of it, and passed in run 012.
   * - R14
     - The 10 pF board load exceeds the 2.10 pF max_capacitance of sg13g2_IOPadOut16mA, so the
       electrical check fails on all 25 outputs.
     - minor
     - The pads' outside pins are listed as macro pins with the board load as the reason. Their
       tables reach 15 pF.
     - The electrical check of the sign-off in every mode, first run in run 015.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Sparse traffic is lost if an empty crossing does not move H. With L = 4, a cluster for crossing 0
       and then one for crossing 70 leave H at 0, and crossing 70 falls 73 crossings past R = 253 and
       is dropped.
     - serious
     - The link sends a marker for every empty crossing, and a marker commits like a cluster without
       fragments: it raises H, closes the crossings behind it and restarts the idle count.
     - ``tests/cases/markers.txt`` (markers for crossings 1 to 69) and
       ``tests/cases/markers_missing.txt`` in the model tests (since F1 and F2, crossing 70 waits for
       crossing 0 to be sent and then restarts the window), and test=window (crossing 0, markers for 1
       to 69, clusters from 70 with L = 8, nothing dropped).
   * - S2
     - scan_en arrives up to 9 ns after a core_clk edge, more than a core period, while the phase
       counter and group gates act on every core cycle. The change meets an uncertain edge, and the
       first shift pulse can go to the wrong group.
     - serious
     - The tester holds core_clk low for at least two core periods around each scan_en change, and
       scan_en is timed over two core periods on that basis.
     - test=scan applies the tester rule. The shift SDC times scan_en over three core periods from
       its launching edge. make scan-flush keeps the rule and loads, captures with two pulses and
       unloads every chain at scan input delays of 0 and 9 ns (run 012).
   * - S3
     - A restart after an empty buffer can repeat or reverse crossings or drop permitted late
       clusters. With L = 4 and crossing 20 sent, a late cluster of 20 restarts the window and sends
       20 again, one of 18 sends 18 after 20, and a window placed at 22 drops a late cluster of 21.
     - serious
     - Restart guard: crossings last - 63 to last are stale and dropped, R is placed L - 1 crossings
       below the new crossing but never at or below last, and the guard is forgotten after IDLE_LIMIT
       cycles of an empty buffer.
     - ``tests/cases/restart.txt`` in the model tests, test=window (restart after an idle close with
       late clusters of the same and an earlier crossing, and crossing 20 then 19 after a reset with
       L = 4), and the ordered buffer's Murphi models (make model).

Model checking
==============

The findings below are counterexamples of the Murphi models of the ordered buffer against the rules
as they then stood. Their traces are in the scaled models, and the directed tests are defined in the
plan under Protocol model checking.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - With L above 32, R = c - (L-1) on a restart puts the crossing after a late first cluster outside
       the window. With L = 40 and a core reset while the link is at crossing 100, a first cluster for
       crossing 70 sets R = 31, crossing 101 falls at offset 70, and every cluster is dropped until
       the idle close.
     - serious
     - A cluster ahead of the window waits at the assembler while the window follows it (F2), so R
       = c - (L-1) stands, never at or below last while last_valid is set. Until F2 the reach was
       cut to min(L-1, 63-L), which dropped late clusters after a jump of L crossings.
     - Model test of the restart reach on ``tests/cases/restart_long_latency.txt``. test=window (core
       reset after crossing 100 with L = 40, then crossing 70 and 101 to 150, WINDOW_DROPS must read
       0). Message model (make model). Running the case file in test=directed is planned.
   * - M2
     - The second slice of a cluster follows the first slice's decision while closing moves on. A
       latency close that catches up with H, a LATENCY write that lowers L, or a closing compare
       registered a cycle after H closes the crossing between the slices, and the second slice is
       stored into a closed crossing, possibly after the reader has taken its count.
     - serious with NUM_LANES = 3
     - Closing, by latency or by the idle count, holds while a second slice is pending. The RTL holds
       the idle close in every cycle that accepts a slice, and the latency close in the cycle that
       accepts a first slice which is not the last. The built design has four lanes, where no
       cluster takes two slices, so synthesis removes the latency hold.
     - test=directed with NUM_LANES = 3 (cluster for crossing 11 after the markers of 15, and after
       the marker of 14 with a LATENCY write swept around it), planned, since NUM_LANES is a package
       constant that the testbench cannot set. Message model (make model).
   * - M3
     - The count of R + 1 is fetched during the last record of R while R + 1 is still open. With
       L = 1 a second cluster for crossing 1 commits after the fetch, the idle close closes crossing
       1, and the reader skips it as empty, losing the cluster uncounted.
     - serious
     - The count is fetched ahead only for a crossing that is already closed, and otherwise read in
       the cycle in which the reader starts on it.
     - test=window with L = 1 (second cluster for crossing 21 sent 0 to 40 idle link words after its
       marker in 11 runs, and commits of crossing 51 in the cycles in which the reader passes 50 in 8
       runs). The assertion in fragment_commit that the registered count at the read pointer equals
       its counter, in every bench run. Both models (make model).
   * - M4
     - The buffer is emptied with the H of the start of the cycle. When the reader passes H in the
       cycle in which a one-fragment cluster for H + 1 commits, the buffer becomes empty with that
       fragment's counter set, and the fragment is lost.
     - serious
     - The buffer empties when R passes H, with H taken after the commit of the same cycle.
     - test=window with L = 2 and IDLE_LIMIT = 32 (cluster for crossing 41 swept across the idle close
       of crossing 40 or committed while the close drains it, 24 runs, crossing 41 output and STATUS
       empty afterwards). The assertion in fragment_commit that no fill counter is set while the
       buffer is empty, in every bench run. Cycle model (make model).
   * - M5
     - The idle close fires in a cycle that accepts a slice. With three lanes the first slice of a
       four-fragment cluster for R commits in the cycle of the idle close, the reader takes a count
       of 3, and the fourth fragment is lost uncounted. The closed boundary can also fall behind R.
     - serious with NUM_LANES = 3
     - An accepted slice, first or second, restarts the idle count and suppresses the idle close in
       its cycle.
     - test=directed with NUM_LANES = 3 (cluster for crossing 39 swept across the idle close), planned,
       since NUM_LANES is a package constant that the testbench cannot set. Cycle model (make model).

Verification
============

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The plan lets the assembler offer one cluster every two cycles, but a marker is a single FIFO
       entry. A marker queued behind a cluster reached fragment_commit in the next cycle, where the
       latency close, registered a cycle after H, assumes commits two cycles apart.
     - serious
     - The assembler takes a header only once the previous cluster has left, so clusters and markers
       reach fragment_commit at least two cycles apart.
     - The assertion in fragment_commit, in every bench run (test=directed, test=random, test=window
       first showed it).
   * - V2
     - The assembler wrote its strips through a part-select with a variable index. Yosys turns it into
       a shifted mask, and Verilator evaluates the written-back form differently, so the RTL as Yosys
       reads it lost strips of every wide cluster. Yosys's own reading is correct: the old and new
       assembler were proved equal, and the old one mapped to cells passed the workload run, so the
       synthesized chip was not affected.
     - minor
     - The write selects one of four fixed slices.
     - The mutation run's bench on the RTL as Yosys reads it (signoff mutants), all ten runs.

   * - V3
     - scan_out followed a register of the shift enable, set by the first core edge after scan_en rose.
       That edge also pulses group 0, so chains ending in group 0 had shifted once before scan_out
       opened, and the tester lost the last captured bit of each chain.
     - serious for test
     - scan_out is the chain's last register gated by the test-mode bit, so the bit is seen as soon
       as the capture pulses end.
     - The chain flush simulation (make scan-flush), load, capture and unload of every chain.
   * - V4
     - The scan stage hung every scan flop's SCE pin on the scan_en pad itself, so scan_en acted in
       the func mode too, and a toggling scan_en shifted the chains and stopped out_clk's divider.
     - serious
     - The scan stage drives the SCE pins through an AND of scan_en and the test-mode register.
     - test=scan on the final netlist (gatesim), which toggles scan_en in the func mode; it failed in
       run 015.
   * - V5
     - The bench's chain check kept one queue of bits per chain, filled step by step. Under Verilator
       5.046 it found no chain on the routed netlist of run 016, whose six chains the flush simulation
       and a trace of the netlist showed intact.
     - minor for test
     - The check keeps one six-bit word of all chains per shift step and compares each chain with its
       own scan_in bit, with plain loops.
     - test=scan on the final netlist (gatesim), 20 of 20 runs in run 019; with one bit of chain 3
       flipped in a reduced harness it fails chain 3 alone.

After the first full sign-off run
=================================

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R15
     - sg13g2_IOPadTriOut16mA's delay tables end at 10 pF. The planned board load of 10 pF on spi_miso
       and the bond pad's 0.25 pF give 10.25 pF, so the electrical check fails on spi_miso even with
       its outside pin listed as a macro pin (run 016).
     - minor
     - spi_miso is loaded with 8 pF, a short trace to one controller input. The output port and the
       scan outputs keep 10 pF on the 16 mA output pads, whose tables reach 15 pF.
     - The electrical check of the sign-off in every mode, with the constraints loading spi_miso at
       8 pF.

Release 1.1
===========

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - A sustained overrun with IDLE_LIMIT = 0 stores clusters of crossing n + 256 in crossing n. With
       four one-strip clusters per crossing at full link rate (0.417 records per link word), once the
       link is 64 crossings ahead of R every cluster is dropped. A dropped cluster moves neither H nor
       the closing, so crossings H - 3 to H stay open, and when the 8-bit IDs come round their
       clusters are accepted into them: the crossing record with ID 88 carries three fragments of the
       link's crossing 344 and four of crossing 600.
     - serious
     - The window follows the newest crossing N, dropped ones included. A cluster ahead of the window
       raises N, and latency closes crossings R to min(H, N - L), so the window keeps closing and
       draining in an overrun and every dropped cluster counts in WINDOW_DROPS.
     - test=overrun: crossings 0 to 2999 at full link rate with IDLE_LIMIT 0 and 6000, every fragment
       in the record of the crossing it was sent for, WINDOW_DROPS equal to the clusters not output.
       Reference model test, message and cycle models (closing follows the newest crossing)
   * - F2
     - Above L = 32, late crossings push the newest crossing out of the window. With L = 63 and one
       cluster per crossing, well below the port bound, crossing 101 sent before 100 lies at offset
       64 and is dropped, 100 raises H, and every later crossing again lies at offset 64 and is
       dropped (WINDOW_DROPS 193 of 400 with IDLE_LIMIT = 0). For L from 33 to 62 the newest crossing
       after 64 - L late ones is lost.
     - serious
     - Closing follows N as in F1, so late clusters do not hold the window back. A cluster ahead of
       the window waits at the assembler until the crossings before it have closed and been sent, and
       then goes on into the window (G1). A restart places R L - 1 below the new crossing for every L,
       so that a jump of L crossings keeps every late cluster.
     - test=late: L = 63 with 101 before 100 (IDLE_LIMIT 0 and 1000), L = 40 and 33 with 64 - L and
       more late crossings, jumps of L at L = 63 and 40, and two restarts after an idle close; nothing
       may be dropped. Reference model tests and both Murphi models
   * - F3
     - The RTL hands a record to half_clk one out_clk period earlier than the netlist. In simulation
       half_clk rises a delta after the core_clk edge, so the serializer takes the record pointer and
       record that crossing_reader writes at that same edge, while the netlist takes the values from
       before it. The first record of the worked example after rst_n starts two core cycles later in
       the netlist than in the RTL.
     - minor
     - crossing_reader publishes its record write pointer only at core_clk edges at which half_clk
       falls, and the serializer takes a record on the first rising edge of half_clk at least one
       core cycle after its publication.
     - test=directed: out_start must rise 448 core cycles after a known closing write, for two frame
       positions, on the RTL and on the gate-level netlists of the sign-off
   * - F4
     - CORE_RESET and LINK_RESET can step the counters that they keep. The link side's reset clears
       the receiver's input register, framing state, commit pointer and the FIFO write side's read
       pointer at slightly different times, asynchronously to link_clk, so a link_clk edge in that
       interval counts a repair or a FIFO drop that never happened, or leaves a counter partly
       incremented. The core-domain counters take their events from registers that CORE_RESET clears,
       through a path that no timing check bounds. RTL simulation cannot show it.
     - minor
     - The reset bits act 8 core cycles after the write that sets them takes effect. The core-domain
       counters' events are masked by the register that applies CORE_RESET, and the link-domain
       counters' by a link_clk synchronizer of the reset request, in place before the link side's
       reset is asserted.
     - ``make check-reset-crossings`` (ci): no register cleared by CORE_RESET or LINK_RESET reaches a
       kept counter with the masks held; release 1.1's RTL fails it with 12 crossings
   * - F5
     - The SPI inputs are constrained with 40 ns against the rising edge of spi_clk, which leaves
       60 ns to the sampling edge instead of the 10 ns of the interface (40 ns after the falling
       edge), so the sign-off has never checked the documented window.
     - constraint
     - spi_cs_n and spi_mosi are timed 90 ns after the rising edge. The path from spi_cs_n to
       spi_miso's enable is timed by the select rule: spi_cs_n falls at least half a period before
       the first rising edge and spi_miso must be valid 40 ns before it, which leaves 10 ns.
     - The sign-off's port budgets (input_ns 0 to 90 ns for spi_cs_n and spi_mosi) and timing of the
       func mode; the bench asserts the frame rule on every frame

Release 1.3
===========

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Above L = 32 a cluster ahead of the window is dropped while the reader is sending a crossing.
       With the sustained workload at L = 63 and the four clusters of crossing 151 sent before those
       of 150, the first cluster of 151 meets R closed, is taken for an overrun and goes on, and is
       dropped at offset 64 (WINDOW_DROPS 1). With 158 sent before 150 to 157, 147 clusters are lost.
     - serious
     - A cluster ahead of the window waits whether R is open or closed, and raises N at once. It goes
       on to be dropped only while the FIFO holds 232 or more entries, so an overrun still drops at
       the window. The bound for a crossing sent early is given in the link rules and the plan's
       throughput section.
     - test=overload, hold phase: 151 before 150 and 158 before 150 to 157 at L = 63, 170 before
       150 to 169 at L = 48, 180 before 150 to 179 at L = 40, nothing dropped, and 170 before 150 to
       169 at L = 63 with drops only at the window and FIFO_DROPS 0. test=late, bound phase: the
       largest jump at L = 63 without a drop and one crossing more
   * - G2
     - At large L, crossings that follow each other closely are held one by one. At L = 63 a crossing
       lies 64 ahead of R while the crossing before it is on its way from the assembler to the commit,
       waits until that one has committed, and passes the pipeline a second time. One two-fragment
       cluster a crossing loses 58 of 1000 clusters, and markers alone lose 537 in the FIFO.
     - serious
     - Every cluster is judged at its issue, and N and closing follow the issue in the same cycle, so
       the window has moved before the next cluster is judged. The reader waits at a crossing with an
       accepted cluster still on its way, so a late cluster judged before its crossing closed is
       still stored.
     - test=overrun, stream phase: 1000 crossings of one two-fragment cluster at L = 63, and
       markers alone for 1000 crossings at L = 63, 62, 58 and 56, nothing dropped. test=directed,
       in-flight phase: a late cluster still on its way when a newer crossing closes its own
   * - G3
     - A run of stale clusters is taken at one cluster per pass through the pipeline. While the buffer
       is empty each cluster waited for the commit of the one before it, and a stale cluster leaves
       the buffer empty. After an idle close the link's return to crossings 60 to 99 costs 139 FIFO
       drops and 40 records of the crossings that follow.
     - serious
     - The verdict at the issue drops a stale cluster and leaves the state for the next cluster two
       cycles later, so nothing waits while the buffer is empty.
     - test=window, stale phase: 160 stale clusters dropped and counted, FIFO_DROPS 0, all 800
       records of crossings 100 to 259 sent
   * - G4
     - A reset bit can step a kept link counter when link_clk starts just before the reset acts. The
       mask is a link_clk synchronizer of the reset request and needs two link_clk edges, which a
       stopped link_clk does not give, so the event registers can take an event from the receiver
       while the reset clears it.
     - minor
     - The events pass two kept link_clk stages before the mask gates them. The first stage samples
       the receiver at the same edge at which the mask's first stage samples the request, which is
       set at least seven core cycles before the reset acts, so any event taken from the reset's
       start reaches the counter after the mask is low.
     - ``make check-reset-crossings`` (ci): where the reset is applied from another clock than the
       kept counter's, every path from a register that it clears into the counter passes two kept
       stages before a mask that is itself a synchronizer of a request proven to lead the reset;
       release 1.3's RTL fails it with 3 paths
   * - G5
     - Entering test mode can clear the test-mode register. Synthesis mapped the bypass of
       control_rst_n to an o21ai and a nand, which pulse the reset low when test_mode rises with both
       resets released and the first input sees the change before the nand. The test-mode register
       is reset by control_rst_n, so the write that sets it can clear it again, and no scan output
       follows its chain (run 034).
     - serious
     - Every test-mode reset bypass is a sg13g2_mux2_2, whose output holds while the select changes
       with both inputs high.
     - ``make scan-flush-final`` (in ``make final-checks``): the flush, capture and unload of all six
       chains on the routed netlist, which failed in every chain on run 034

