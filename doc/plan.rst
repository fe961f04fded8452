==========
rockjumper
==========

rockjumper splits overlapping clusters of a fibre-tracker module. Clusters of up to 16 strips arrive
from the front-end digitizers on a 16-bit link at 100 MHz. Each cluster is cut at up to three valleys
into at most four fragments, and every fragment leaves as a 32-bit record with its position to 1/16
strip, its charge and its width. Records are grouped by bunch crossing and sent in crossing order on a
16-bit output port clocked at 68.75 MHz. The core runs at 137.5 MHz. The chip is built in IHP SG13G2
with its own pad ring and is signed off flat as the level ``rockjumper``.

The ports, the link and output protocols, the SPI frame and the registers are specified in the
interface document. This document gives the function, the clocking, the resets, the test modes and
the floorplan.

Data flow
=========

.. list-table::
   :header-rows: 1
   :widths: 22 52 10 16

   * - unit
     - function
     - group
     - cells (estimate)
   * - link_receiver
     - input registers, framing and repairs, packing, FIFO write side (link_clk)
     - 0
     - 900
   * - cluster_fifo
     - two-port SRAM wrapper, Gray pointers, space and empty
     - 0
     - 500
   * - cluster_assembler
     - reads FIFO entries, clips at channel 1023, builds the 16-strip window and header
     - 0
     - 1,500
   * - valley_scan
     - valley candidates, neighbouring peaks, depth test, first three valleys
     - 0
     - 2,500
   * - charge_splitter
     - prefix sums of q and i*q, fragment peaks, valley shares, fragment sums per lane
     - 1
     - 7,500
   * - centroid_lane (NUM_LANES)
     - pipelined divider, position to 1/16 strip, charge and width
     - 1
     - 4 x 2,000
   * - fragment_commit
     - fill counters, window, closing and drops
     - 2
     - 2,500
   * - bank_crossbar
     - lane-to-bank routing and bank port registers
     - 2
     - 2,500
   * - crossing_reader
     - reads closed crossings in order and builds records
     - 2
     - 1,000
   * - output_serializer
     - record to two words on half_clk
     - 2
     - 300
   * - spi_slave, control_registers
     - SPI frames, settings, counters, test-mode register
     - 0
     - 2,500
   * - clock_control
     - core/2 divider, phase counter, group clock gates, test clock muxes, reset synchronizers
     - none
     - 200

The link receiver packs two link words into each 32-bit entry of the cluster FIFO, which carries the
clusters from link_clk to core_clk. The assembler reads one entry per core cycle and offers at most
one cluster every two cycles, markers included, because it takes a header only after the previous
cluster has left. valley_scan and charge_splitter accept one cluster per core cycle while
its fragment count is at most NUM_LANES (planned 4, 3 to 6 accepted). With NUM_LANES = 3 a
four-fragment cluster is issued as two slices in consecutive cycles and the assembler is stalled for
one cycle. Each centroid lane computes one fragment record. fragment_commit places the records of a
cluster in the ordered buffer, eight single-port banks that hold 64 crossings of 32 slots, and
crossing_reader sends closed crossings in order to the output serializer.

The reference model in ``model/rockjumper_model.py`` implements the rules of this document from
link words to records and counters, bit for bit.

Link and FIFO entries
=====================

A cluster is sent as two header words followed by ceil(w/2) data words, where w is its width. A
word counts only while link_valid is high, and link_start is high with header word 0 only. A crossing
that has no strips is sent as an empty-crossing marker, which is the two header words with width 0.
The link must send a cluster or a marker for every crossing, because a marker is what moves the
ordered buffer on through crossings without data.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - word
     - bits
     - content
   * - header 0
     - [7:0]
     - crossing ID
   * -
     - [12:8]
     - width w, 0 to 16 (0 is a marker)
   * -
     - [15:13]
     - ignored
   * - header 1
     - [9:0]
     - start channel s
   * -
     - [15:10]
     - ignored
   * - data word k
     - [7:0]
     - strip 2k
   * -
     - [15:8]
     - strip 2k+1 (ignored in the last word of an odd width)

The receiver writes 1 + ceil(w/4) entries per cluster. Entry 0 is {header 1, header 0}, and data
entry k is {data word 2k+1, data word 2k}, the first word always in bits [15:0] and a missing odd word
written as 0. A marker is one entry.

The receiver repairs bad framing before the FIFO and counts each repair once in LINK_REPAIRS:

* A header with a width above 16 discards that cluster and every word up to the next link_start.
* A link_start that arrives before the current cluster is complete discards the partial cluster. The
  write pointer returns to its last published value and the new cluster is taken.
* Valid words that arrive with no cluster open are discarded. Such a run counts once and ends at the
  next link_start.

At header word 0 the receiver checks, by its synchronized copy of the read pointer, that the whole
cluster fits in the FIFO. A cluster that does not fit is discarded whole and counted in FIFO_DROPS.
The write pointer is passed to the read side (Gray coded) only when a cluster is complete, so the
read side only ever sees whole clusters. After any reset that reaches the receiver, words are
discarded without being counted until the first link_start after both FIFO sides are out of reset.

Records
=======

Every record is 32 bits. Bit 31 tells the two kinds apart.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - record
     - bits
     - field
   * - fragment
     - [31]
     - 0
   * -
     - [30:17]
     - position in 1/16 strip (10 integer and 4 fractional bits)
   * -
     - [16:5]
     - charge Q, 0 to 4080
   * -
     - [4:0]
     - width, 1 to 16 strips
   * - crossing
     - [31]
     - 1
   * -
     - [30]
     - overflow, set when a fragment of this crossing was dropped beyond the 32nd
   * -
     - [29:14]
     - 0
   * -
     - [13:8]
     - fragment count, 1 to 32
   * -
     - [7:0]
     - crossing ID

A crossing that holds fragments is sent as its crossing record followed by its fragment records in
slot order. A crossing without fragments sends nothing. The low half of every record is nonzero,
because a fragment's width and a crossing's count are never 0.

Splitting a cluster
===================

Clipping
--------

A cluster of crossing c, start channel s, width w and strips a[0] to a[w-1] (8 bits each) is first
clipped to the detector. If s + w - 1 exceeds 1023, w becomes 1024 - s and the cluster counts once in
CLIPPED. The strips beyond the new width take no part in anything that follows, so the valley rule
never sees a peak beyond channel 1023. A marker is never clipped and has no fragments.

Valley candidates
-----------------

Strip i is a valley candidate when 1 <= i <= w-2, a[i] < a[i-1] and a[i] <= a[i+1]. The strict test on
the left and the loose test on the right give these results on flat runs:

* A flat valley gives one candidate, its leftmost strip.
* A flat top gives no candidate.
* A flat step on a falling edge (80, 50, 50, 30) gives a candidate at the first strip of the step.
  It counts only if the largest strip to its right, up to the next candidate, is at least the depth
  above it, so in this example it counts at depth 0 only.

No two candidates are adjacent, so there is at least one strip between any two valleys.

Depth test and the first three valleys
--------------------------------------

The neighbouring peaks of candidate v are taken between candidates. The left peak is the largest
strip between the previous candidate (or the cluster's first strip) and v, and the right peak is the
largest strip between v and the next candidate (or the cluster's last strip), both ends excluded
where they are candidates. With DEPTH = d, candidate v counts when

``left peak - a[v] >= d`` and ``right peak - a[v] >= d``.

The equality counts. At d = 0 every candidate counts. The counted valleys with the lowest strip
indices, at most three (v1 < v2 < v3), cut the cluster. A fourth counted valley is not used and its
strips stay in the last fragment.

Fragments and their peaks
-------------------------

With k counted valleys the cluster gives k+1 fragments, numbered from the left. Fragment j runs from
strip first_j to strip last_j, where first_0 = 0, last_k = w-1, and valley v_j is both the last strip
of fragment j-1 and the first strip of fragment j. The width field is last_j - first_j + 1.

The peak P_j of fragment j is the largest strip strictly between its bounding valleys, the cluster's
edge strips included. This is a maximum over segments cut at the counted valleys only, so a
candidate that failed the depth test never bounds a peak. The neighbouring peaks of the depth test
and the fragment peaks therefore differ wherever a shallow candidate lies next to a counted valley.

Shares and charge
-----------------

The charge of a valley strip v between fragment L on its left and fragment R on its right is shared
in proportion to their peaks:

``left part = floor(a[v] * P_L / (P_L + P_R))``, ``right part = a[v] - left part``.

The left part rounds down and the right part takes the rest, so charge is conserved exactly.
P_L is at least 1, because a candidate is below the strip on its left, so the division is always
defined. The product needs 16 bits and the divisor 9.

The charge Q_j of fragment j is the sum of the strips strictly inside it, plus the right part of its
left valley (a[0] for the first fragment), plus the left part of its right valley (a[w-1] for the last
fragment). A cluster without counted valleys is one fragment whose charge is the sum of all its
strips. The moment X_j is the same sum with every term weighted by its strip index, counted from the
cluster's first strip. Q_j fits 12 bits and X_j 16 bits.

Position
--------

The position field is in 1/16 strip:

``position = s*16 + floor((16*X_j + floor(Q_j/2)) / Q_j)`` when Q_j > 0,

``position = (s + first_j)*16`` when Q_j = 0.

The first form rounds to the nearest 1/16 strip, halves upwards. The dividend needs 19 bits and the
quotient is at most 16*(w-1). Since s + w - 1 <= 1023 after clipping, the position is at most 16368
and fits its 14 bits.

A fragment without charge is rare. A cluster whose strips are all 0 has no candidate and gives one
fragment of charge 0 at its start channel. Otherwise only the last fragment can be empty, when d = 0
and its valley and every strip after it are 0 (50, 0, 0 gives a second fragment of width 2 and charge
0 at channel s+1).

Worked example
--------------

Strips 10, 80, 40, 60, 50, 150, 10 at start channel 100 with depth 15 have candidates at strips 2 and
4. Strip 2 has neighbouring peaks 80 and 60 and counts. Strip 4 has neighbouring peaks 60 and 150 and
fails on the left (60 - 50 < 15). The fragments are strips 0 to 2 with peak 80 and strips 2 to 6 with
peak 150. The left part of strip 2 is floor(40*80/230) = 13 and the right part 27.

.. list-table::
   :header-rows: 1

   * - fragment
     - Q
     - X
     - position
     - width
     - record
   * - 0
     - 10 + 80 + 13 = 103
     - 80 + 2*13 = 106
     - 1600 + floor(1747/103) = 1616
     - 3
     - 0x0CA00CE3
   * - 1
     - 27 + 60 + 50 + 150 + 10 = 297
     - 1244
     - 1600 + floor(20052/297) = 1667
     - 5
     - 0x0D062525

Had the share used the neighbouring peaks (80 and 60), the left part would be 22 and every field of
both records would differ.

Ordered buffer
==============

Window and slots
----------------

The buffer holds a window of 64 crossings starting at the read pointer R, with 32 slots for each.
Slot n of crossing c is held in bank n mod 8 at address {c mod 64, n div 8}. A cluster's fragments
take consecutive slots and so always land in different banks, which lets all lanes write in one cycle.

fragment_commit owns all ordering state:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - state
     - meaning
   * - empty
     - set by every reset, cleared by the first accepted commit
   * - R
     - read pointer, the oldest crossing in the window (8 bits)
   * - H
     - highest accepted crossing, held as the offset H - R (0 to 63)
   * - N
     - newest crossing issued, accepted or dropped ahead of the window, or waiting ahead of it, held as
       the offset N - R (0 to 191). N is never below H
   * - fill[64]
     - slots taken per crossing, 0 to 32
   * - overflow[64]
     - a fragment of the crossing was dropped beyond the 32nd
   * - closed boundary C
     - crossings R to C-1 are closed, always a prefix of the window
   * - stores to come
     - the verdict and crossing of every cluster between its issue and the commit of its last slice,
       in order (up to 16)
   * - last, last_valid
     - the crossing that the read pointer last passed, and whether it is still remembered
   * - idle count
     - core cycles since the last accepted cluster or slice, or since the buffer became empty

The latency L is the LATENCY register, where a written 0 acts as 1. Crossing IDs, R, H, N and last
are compared modulo 256. Crossing c lies at the offset o = (c - R) mod 256 from the window. It is in
the window for o from 0 to 63, ahead of it for o from 64 to 191, and behind it for o from 192 to 255.

Commit
------

A cluster or a marker of crossing c is judged against the window in the core cycle in which it
leaves the cluster assembler (its issue), about 20 core cycles before its fragments reach the
commit. The verdict is carried to the commit in the stores to come.

1. If the buffer is empty and last_valid is set and (last - c) mod 256 < 64, the cluster is stale and
   is dropped.
2. If the buffer is empty otherwise, the cluster is accepted and restarts the window. H and N become c
   and R becomes (c - (L-1)) mod 256, but no earlier crossing than last + 1 while last_valid
   is set. The buffer is no longer empty.
3. If the buffer is not empty and c lies ahead of or behind the window, the cluster is dropped. A
   cluster ahead of the window makes c the new N if o > N - R, which closes crossings as described
   under Closing. If c lies in the window, the cluster is dropped when crossing c is closed.
   Otherwise it is accepted, H becomes c if o > H - R, and N becomes c if o > N - R.

Every dropped cluster or marker counts once in WINDOW_DROPS, at its issue. A cluster ahead of the
window reaches rule 3 only when the FIFO is near full (see Clusters ahead of the window). The next
cluster issues two or more cycles later and is judged against the state that the verdict has left,
so a run of stale clusters into an empty buffer is dropped at the assembler's rate.

At the commit an accepted cluster of n fragments takes slots fill[c] to fill[c]+n-1 in left-to-right
order. Fragments that fall on slot 32 or above are dropped and each counts in SLOT_DROPS, overflow[c]
is set, and fill[c] becomes min(32, fill[c] + n). A cluster dropped at its issue passes the commit
without effect. Accepted clusters, markers excluded, count in CLUSTERS at the commit.

A marker is accepted exactly like a cluster with no fragments. It raises H and N, closes the
crossings that fall L behind it and restarts the idle count, so a link that sends only markers for a
stretch of crossings still keeps the window moving with it. Without markers, after a cluster for
crossing 0 has restarted the window at R = 253 (L = 4), a cluster for crossing 70 lies ahead of the
window and waits at the assembler until crossing 0 has been closed and sent, and a cluster for
crossing 200 lies behind the window and is dropped.

fill[c] is updated by read, add and write back in the cycle of the commit, and the bank write
follows in the next cycle. No cluster is ever between reserving its slots and writing them while a
later commit is judged. With NUM_LANES = 3 the second slice of a four-fragment cluster follows the
verdict of the first and takes the next slots.

The reader never passes a crossing into which an accepted cluster still has to be stored. The
stores to come keep, for each entry, the lowest accepted crossing issued since it, so the oldest
entry gives the lowest such crossing, and the reader waits at it even when the rules have closed
it. A late cluster accepted before a newer crossing closed its crossing is therefore stored and
sent with it.

Clusters ahead of the window
----------------------------

A cluster or marker whose crossing lies ahead of the window while the buffer is not empty waits at
the cluster assembler, whether crossing R is open or closed. The clusters behind it wait too, and
the link's words are held in the FIFO, so the link order is kept. fragment_commit takes the waiting
crossing c as N at once, which closes crossings R to min(H, c - L). The reader sends them and R
advances. The waiting cluster goes on once its crossing lies in the window or the buffer has become
empty, and it is then judged at its issue like any other. It waits for the reader only, so a jump
ahead costs the time the reader takes to send the crossings up to c - 64.

While the FIFO holds 232 or more entries, counted on its read side, a cluster ahead of the window
does not wait. It goes on, is dropped at its issue and raises N. The port is then overrun, and a
longer wait would let the link find the FIFO full and drop whole clusters there. 232 is the FIFO's
256 entries less one wide cluster (5 entries) and the entries that the two pointer synchronizers
can hide from the two sides (up to 19).

Restart guard
-------------

While the buffer is empty, the next accepted commit places the window afresh, which is how the window
follows the link after a reset or a pause. The guard keeps the restart from repeating or reversing
crossings that have already been sent:

* A crossing from last - 63 to last has already been passed and is dropped as stale.
* R is placed L-1 crossings below c, so that clusters of the crossings before c that are still on
  their way are accepted, as they would be in a running window. c may itself be a late cluster, and
  the link's newer crossings then lie up to L-1 crossings above it, beyond the window for L above 32.
  They wait at the assembler until the window has followed them. With L = 40 a restart at crossing
  70 places R at 31, and crossing 101 lies at offset 70. It waits while crossings 31 to 61 are closed
  and passed, and is then accepted.
* R is never placed at last or before it, so a restart soon after the last crossing passed cannot
  send a crossing twice. With L = 4 and last = 20, a restart at crossing 22 places R at 21, not 19.

The guard is forgotten when the buffer has stayed empty for IDLE_LIMIT further core cycles without a
commit. last_valid is then cleared, and any crossing restarts the window. Every reset clears
last_valid.

Closing
-------

Crossing c in the window is closed by latency when (N - c) mod 256 >= L, and closing never runs past
H, so crossings R to min(H, N - L) are closed. N is taken with any raise of the same cycle, so the
reader can skip an empty crossing in the cycle after the crossing that closed it was issued. Since a
cluster dropped or waiting ahead of the window still raises N, crossings keep closing while the
link runs past the window. When the idle count reaches IDLE_LIMIT, every crossing up to H is
closed. An IDLE_LIMIT of 0 disables the idle close and the forgetting of the guard. A closed crossing
stays closed when L is raised. A closed crossing still waits for its stores to come before the
reader takes its count (see Commit).

The idle count restarts at every accepted cluster, at its issue and at each of its slices, and when
the buffer becomes empty. When it reaches IDLE_LIMIT with the buffer not empty, everything up to H
closes. When it reaches IDLE_LIMIT with the buffer empty, last_valid is cleared. A cycle that issues
a cluster or accepts a slice closes nothing by the idle count, even if the count would reach
IDLE_LIMIT in that cycle, because the closed boundary would otherwise be taken from an H that the
cluster is raising. The comparison of the count with IDLE_LIMIT is formed a cycle ahead, from the
count's next value, and registered, so that it stays off the closing logic. IDLE_LIMIT is stored
one core cycle ahead of the other registers, from the write strobe without the registered decode,
so that its write acts in the same cycle as theirs.

Reading
-------

crossing_reader works while the buffer is not empty and crossing R is closed with no store to come.
A crossing with
fill[R] = 0 is skipped in one cycle. Otherwise the crossing record is sent, followed by fill[R]
fragment records read from the banks in slot order. In one cycle fill[R] and overflow[R] are then
cleared, last becomes R, last_valid is set and R advances by one, which also takes the crossing out of
the closed prefix. If R was H, the buffer becomes empty, where H is taken after any cluster accepted
at its issue in the same cycle. A crossing above H accepted in that cycle thus becomes the new H, and
the buffer stays not empty.

The count at R is kept in a register of its own, loaded with fill[R + 1] when R advances and with
the new count when a commit of R is accepted, so that the 64-way read of the fill counters lies
outside the loop through the reader's skip and advance. Every fill counter is zero while the buffer
is empty, and a restart stores nothing until its cluster reaches the commit, so the register is zero
on leaving the empty state.
Simulation asserts both rules.

The reader may fetch the fill count of R + 1 while the last record of R is sent, so that no cycle is
lost between crossings, but only when R + 1 is already closed. An open crossing can still take a
commit, so its count is read in the cycle in which the reader starts on it.

Lane writes have priority at a bank, and a blocked read is retried in the next cycle. Commits are at
least two cycles apart with four or more lanes, so a read is blocked at most once in a row, and at
most twice with NUM_LANES = 3.

Records pass to the output serializer through a record FIFO of four entries. crossing_reader moves
its published write pointer only at core_clk edges at which half_clk falls, and the serializer takes
a record on the first rising edge of half_clk at least one core cycle after its publication. The
serializer therefore samples a pointer and a record that have been stable for a core cycle, and the
RTL and the netlist start every record at the same core cycle.

Throughput
==========

The output port sends one record per two out_clk cycles, which is 68.75 MHz / 2 = 34.375 M records/s,
or 0.344 records per link word at 100 M words/s. The port, not the link or the core, bounds the
throughput.

A crossing of k clusters, each of width w and with f fragments, needs k*f + 1 records and takes
k*(2 + ceil(w/2)) link words. At full link rate it runs without drops when

``(k*f + 1) / (k*(2 + ceil(w/2))) <= 0.344``.

Short bursts above the bound are absorbed by the window, whose 64 - L crossings beyond the L open ones
hold closed crossings that the reader has still to send. In a sustained excess the reader falls
behind and the link runs ahead of the read pointer. A cluster ahead of the window waits at the
assembler and the link's words fill the FIFO. Once the FIFO holds 232 entries, clusters that lie
ahead of the window go on and are dropped and counted in WINDOW_DROPS, which is specified behaviour,
and the FIFO never fills. A cluster dropped ahead of the window still raises N, so the crossings
behind it keep closing by latency and the window keeps closing and draining with the link. The
buffer empties and restarts as the link runs on, and every crossing record carries the clusters of
its own crossing only.

A crossing sent early, with the crossings below it following late, also makes clusters wait. A
crossing c sent while N is lower closes crossings up to c - L at once. When c lies more than 63
crossings beyond R, its cluster waits until the reader has sent every crossing up to c - 64, and the
link's words wait in the FIFO. Such traffic is taken without a drop exactly while the FIFO, with the
words that arrive during the wait, stays below 232 entries. A FIFO entry is a header (both header
words) or two data words, so a wide cluster takes 5 entries. With the reader keeping up, R is
N - L + 1, so a crossing sent j crossings early waits only for j > 64 - L. Every legal jump (j < L)
therefore passes without a wait for L up to 32. In the sustained workload a jump of j at L closes
j + L - 64 crossings of 378 ns each at the port, while the link brings 20 entries every 400 ns. At
L = 63 a jump of j waits while the port sends j crossings, in which the link adds 18.9 entries each,
so a jump of 12 peaks at about 227 entries and loses nothing, and a jump of 13 reaches the bound and
drops two clusters of the early crossing at the window (the bound phase of test=late). A jump of 20
drops its four clusters (the hold phase of test=overload). At L = 48 a jump of 20 and at L = 40 a
jump of 30 wait for 4 and 6 crossings and lose nothing (test=overload). FIFO_DROPS stays 0 in every
case.

.. list-table::
   :header-rows: 1

   * - traffic at full link rate
     - records per link word
     - result
   * - w = 16, f = 3, k = 4 (sustained workload)
     - 13/40 = 0.325
     - no drops
   * - w = 16, f = 3, k = 3
     - 10/30 = 0.333
     - no drops
   * - w = 16, f = 3, k = 2
     - 7/20 = 0.350
     - overrun
   * - w = 16, f = 4, k = 4
     - 17/40 = 0.425
     - overrun
   * - w = 1, f = 1, k = 4
     - 5/12 = 0.417
     - overrun

In the sustained workload a crossing takes 4 * (2 + 8) = 40 link words, so the link delivers 2.5 M
crossings/s. Each crossing sends 4 * 3 + 1 = 13 records, which gives 32.5 M records/s, 94.5% of the
port. A crossing's 13 records take 13 * 29.1 ns = 378 ns to send and the next crossing arrives after
400 ns, so the reader keeps up and no backlog builds in the window. The front end has more margin: a
wide cluster takes 100 ns on the link and 5 core cycles (36 ns) at the assembler.

Resets
======

Every reset is asserted asynchronously and released through a two-flop synchronizer in each clock
domain that it reaches. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 44 16 24

   * - reset
     - effect
     - minimum length
     - why the length suffices
   * - rst_n (pin)
     - Every register of the chip, counters, settings and TEST_MODE included. The buffer is empty
       and last_valid clear.
     - 100 ns low
     - Every register is reset asynchronously, so no clock edge is needed while rst_n is low. 100
       ns exceeds the pad, the reset tree and the cells' minimum reset pulse many times over, with
       every clock running or stopped.
   * - CORE_RESET (CONTROL bit 0)
     - The core datapath from the assembler through the output serializer, the ordered buffer (empty,
       last_valid clear) and both FIFO sides, and so the receiver's framing. Settings and counters
       are kept.
     - one SPI frame
     - The bit is a level set by one frame and cleared by the next, so it stays set at least 32
       spi_clk periods plus the 200 ns gap (3.4 us at 10 MHz). Less the 8 core cycles before the
       reset acts, that is over 450 core cycles and 330 link cycles, against the two cycles of each
       synchronizer.
   * - LINK_RESET (CONTROL bit 1)
     - The link receiver's framing and both FIFO sides. The assembler returns to the start of a
       cluster and counts PARTIAL_DROPS if it was inside one. The splitter, lanes and ordered buffer
       are untouched.
     - one SPI frame
     - As for CORE_RESET.
   * - SPI frame reset (spi_cs_n high)
     - The SPI frame logic (bit count and shift register). The write request and its address and data
       are reset by rst_n only.
     - 200 ns high
     - The frame logic is reset asynchronously and released directly by the falling edge of spi_cs_n,
       timed as recovery against spi_clk. 200 ns is longer than the 8 core cycles (58 ns) in which a
       write is taken into the core, so a request is never overwritten before it is used.

CORE_RESET and LINK_RESET are applied by a register in the core domain 8 core cycles (58 ns) after
the write that sets them takes effect. The counters are reset by rst_n alone, and while CORE_RESET
or LINK_RESET is asserted they take no event from the logic that it clears. The core-domain counters'
events are masked by the register that applies CORE_RESET. LINK_REPAIRS and FIFO_DROPS are masked in
the link domain by a link_clk synchronizer of the reset request. link_clk may be stopped when the
request is set, so the mask cannot be relied on to be in place before the link side's reset is
asserted. The events therefore pass two kept link_clk stages before the mask gates them. At the
first link_clk edge after the reset starts to act, the first event stage may sample the receiver
while it clears, but the mask's first stage samples the request, which was set 58 ns earlier, at the
same edge. By the edge at which that event could reach a counter, two edges later, the mask is low.
Events are counted two link cycles later than they occur. The assembler is not cleared by
LINK_RESET, so its partial cluster still counts in PARTIAL_DROPS.

Clusters and records that are in the FIFO or the datapath when a reset reaches them are lost without
being counted, except for the assembler's partial cluster at LINK_RESET. A record that is being sent
when the output serializer is reset may be cut. Its low half is then seen as 0, which no valid record
has.

The FIFO's read side (core_clk) is released first. The write side's synchronizer is reset by the read
side's reset, so the write side is released two link cycles later. The read side's release takes at
most three core cycles (22 ns) after the reset ends and the write side's at most three link cycles
(30 ns) after that. With the receiver's input register this takes fewer than 8 rising edges of
link_clk, so a cluster whose link_start comes at the 8th or a later rising edge of link_clk after the
end of the last reset is accepted. A cluster that starts earlier is accepted whole or discarded
whole. rst_n ends at its rising edge, and a reset bit ends when its clearing write takes effect,
within 8 core cycles of the 32nd rising spi_clk edge of that frame. The first SPI frame may start
200 ns after rst_n rises.

In test mode every internal reset comes from rst_n alone. The reset bits and spi_cs_n are gated off
and the synchronizers bypassed, so that no scanned register can reset others during shift or
capture. Each bypass is a library mux (sg13g2_mux2_2), whose output holds while its select changes
with both resets released. Synthesized gates could pulse the reset at that change, and the test-mode
register is itself reset through a bypass. The tester holds rst_n high while shifting and through the launch and capture pulses, so
no capture pattern resets a register, and the reset tree is timed in the functional mode only.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 14 18

   * - clock
     - source
     - period (ns)
     - frequency (MHz)
     - modes
   * - core_clk
     - pad core_clk
     - 7.2727
     - 137.5
     - func, capture, shift
   * - half_clk
     - divide-by-2 register on core_clk, then the half_clk test mux, where it is defined
     - 14.5455
     - 68.75
     - func, capture
   * - out_clk
     - half_clk forwarded on pad out_clk
     - 14.5455
     - 68.75
     - func, capture
   * - link_clk
     - pad link_clk, asynchronous
     - 10.0
     - 100
     - func, capture
   * - spi_clk
     - pad spi_clk, asynchronous, runs only inside a frame
     - 100.0
     - 10
     - func, capture
   * - shift_clk0, 1, 2
     - core_clk through group clock gate 0, 1 or 2, enabled one cycle in three
     - 21.8182
     - 45.8
     - shift

Every core register sits below one of three group clock gates (sg13g2_slgcp_1 behind the clock_gate
wrapper), which give group clocks 0, 1 and 2. In the func mode the gates are always enabled. The
output port registers are clocked by half_clk and launch on its rising edge, the same edge that raises
out_clk at the pin, and the receiver captures on the next rising edge. link_clk and spi_clk registers
stay on their own clocks in the func mode. Every crossing between clock domains goes through the
Gray-coded FIFO pointers, the Gray-coded link-domain counters, a wrapped two-flop synchronizer, or a
register that is held stable while the other side takes it (the SPI write request and read value).

Clock trees
-----------

Each group gate drives a tree of its own. The trees are built together and then balanced by buffers
at the root of the earlier groups until their mean latencies lie within 0.1 ns. The SRAM clock pins
are hung on their group's tree where they reach its mean latency, and so are leaf buffers whose
registers miss that mean by more than 0.15 ns. The shift-phase counter sits ahead of the gates and is
brought to the gated registers' latency by delay cells and buffers. The balance rests on placement
estimates, and the routed wires differ: in run 031 the wire that group 1's gate drove to its tree's
root came out 0.5 ns faster once routed, and group 1 led the others by up to 0.54 ns. Each round of
the routed repair therefore starts from the routed extraction, takes balance buffers out of the later
groups from the gate down while a group still leads the earliest by half a buffer's delay or more,
and takes out as many of the shift-phase counter's delay cells as its lag behind the gated mean
holds. The test taps hang below the buffers taken out and move with their group. In run 032 this
took 3 and 4 buffers out of groups 0 and 2, and the group means on the final database read 3.226,
3.129 and 3.170 ns at the slow corner. The half_clk divider and its
mux sit among the half_clk registers, so that the half_clk tree is short, and the divider is hung on
the group 2 tree up to 0.45 ns ahead of the gated registers.

In test mode the link, SPI and half_clk registers take a group clock through their test mux. The
mux's test input is hung on its group's tree where the registers behind the mux reach the gated
registers' mean latency. A tree behind a mux must therefore be shallower than the group's own by the
delay of the tap, so its trunk repeaters with a single load are taken out. The link tree is the
deepest of them, since the link receiver's counters sit beside the control registers that read
them, 1640 um from the receiver. A register clocked on the falling edge (spi_miso) hangs behind an
inverter on the mux output itself, because the core clock pad falls about 0.8 ns slower than it
rises at the slow corner. The test tap is matched for the rising edge, and below the inverter the
register's active edge passes the tree as a rising edge, while the lockup latches see the slower
falling edge through their group trees. Buffers ahead of the inverter therefore bring the register to
within 0.3 ns, half the skew limit, of the latches' mean falling-edge arrival in the capture mode. The
step takes the fewest buffers that do so, since they delay the register in every mode: in the shift
mode it is one of shift_clk0's port registers, whose port skew may not exceed 0.655 ns, and four
buffers, which matched the latches' mean, took it to 0.747 ns (run 028). Two buffers delay it by 0.26 ns
at the clock tree stage (run 029, placement parasitics). On run 029's final database the capture-mode
falling-edge sinks spread 0.386 ns, and the sign-off reads the register 0.556 ns from shift_clk0's
mean.

Test mode and scan
==================

The test mode is selected by bit 0 of TEST_MODE, written over SPI, cleared only by rst_n and kept off
the scan chains. In test mode the link receiver, the FIFO write side and the SPI logic are switched
onto group clock 0, and the output serializer onto group clock 2, through test clock muxes (the
clock_mux wrapper), so that every register shifts. SPI is therefore unusable once TEST_MODE is set,
and only rst_n leaves the test mode.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - mode
     - scan_en
     - group clock gates
   * - func
     - 0
     - always enabled, TEST_MODE = 0
   * - capture
     - 0
     - always enabled, TEST_MODE = 1, every register at core speed
   * - shift
     - 1
     - gate k enabled when the phase counter equals k, TEST_MODE = 1

The phase counter is a three-state counter on core_clk, neither scanned nor gated. It is held at 0
while scan_en is low, so the first shift step after capture pulses group 0, then group 1, then group
2, one core cycle apart. A shift step takes three core cycles (21.8 ns) and clocks every register once.
The scan enables of the registers take scan_en through an AND with the test-mode bit, so scan_en has
no effect in the func mode. scan_out is the last register of its chain gated by the test-mode bit, so
it is low in the func mode and shows the chain's last captured bit as soon as the capture pulses end.

Each group holds a third of the registers and drives exactly two of the six chains. Units are assigned
from the first synthesis's register counts, moving centroid lanes or splitter stages between groups
until each group holds a third within a few percent. Chains are stitched by placement within their
group and balanced within 5%. Where balance still needs a chain to cross groups, it crosses only from
a later-pulsed group into an earlier one (2 to 1, 2 to 0 or 1 to 0), through a lockup latch
(sg13g2_dllrq_1) that is enabled while the launching group's clock is low. In the other direction the
capturing group pulses a core cycle after the launching one, and the latch of the launching clock is
already open again, so the capturing register would take the new bit and the chain would shift one
short. The chain script checks the direction of every crossing.

With the registers of groups 0, 1 and 2 at about 36%, 33% and 31% (run 010), the chains of group 0
stay in their group, chains 2 and 3 end with a tail of group 0 registers, and chains 4 and 5 with a
tail of group 1 registers. The tails' lengths follow the register counts, and a chain whose tail
would be empty stays in its group without a latch (chain 5 in run 038, where group 2 is one register
short of a third). scan_in is timed against the shift clock of the chain's first group and scan_out
against that of its last group, which shift.sdc takes from the chain's lockup latch. The chain script
writes the chain definitions with the stage's database.

The gates act on every core cycle, while the scan pads are timed with up to 9 ns against the clock
pin, more than one core period. A scan_en change that arrives 9 ns after an edge would
meet the gates at an uncertain edge. The tester therefore holds core_clk low for at least two core
periods (14.5 ns) around each scan_en change, from the falling edge before the change to the next
rising edge, and changes scan_en within 9 ns of the last rising edge. scan_en is timed on that basis
in the shift mode, with two core periods from the last rising edge to its loads (the phase counter,
the gate enables and the scan-enable pins), which leaves 5.5 ns after its 9 ns tester delay. The
tester gives at least 3.6 ns more. The scan data pads are timed against the shift clock of their chain's first or last
group, so the tester step is 21.8 ns.

Sizes and margins
=================

Ordered buffer
--------------

The window holds 64 crossings of 32 slots, 2048 records of 32 bits, which is exactly 8 banks of 256
words (RM_IHPSG13_1P_256x32). Eight banks are more than the largest lane count (6), so every lane of
a commit writes a different bank. A crossing of the sustained workload takes 12 slots, so 32 slots hold
more than twice the workload, and eight four-fragment clusters. The window of 64 holds the L open
crossings (at most 63) plus a backlog of 64 - L crossings while the output port catches up.

Cluster FIFO
------------

The FIFO is one RM_IHPSG13_2P_256x32 of 256 entries, and the largest cluster takes 5 entries, so it
holds 51 wide clusters or 5.1 us of link traffic at the full rate of 50 M entries/s. The read side
takes an entry per core cycle, 2.75 times the write rate, so the FIFO holds only the clusters in
flight across the pointer synchronizers, except while a cluster waits ahead of the window, when it
holds up to 232 entries, and the space check never fails. The space check
guards the framing logic and counts what it drops.

Core and die
------------

The figures in this section are estimates until synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - estimate
   * - standard cells
     - about 31,000 cells, 600,000 um2 with scan (12% of the area)
   * - macros
     - 702.83 x 136.97 + 8 x 416.64 x 118.78 = 492,000 um2
   * - core area at 53% utilization
     - (600,000 + 492,000) / 0.53 = 2,060,000 um2
   * - core, height 1.5 times width
     - 1172 x 1758 um, taken as 1170 x 1750 um (53.3%)
   * - die at first count
     - core + 2 x (40 core ring + 180 pad + 70 bond pad + 70 seal ring) = 1890 x 2470 um
   * - pad sites per side
     - die side - 640 um (two 180 um corners and their 140 um margins)
   * - west side at 2470 um
     - 23 pads of 80 um need 1840 um of 1830 um of sites
   * - north side at 1890 um
     - 16 pads need 1280 um of 1250 um
   * - die
     - about 1940 x 2520 um around the same core, giving 1300 and 1880 um of sites, with the spare
       length taken by the fillers beside the supply pads

First synthesis
---------------

The first synthesis (commit f75e676, NUM_LANES = 4) gave 33,927 cells, against 39,725, 35,568 and
35,638 with 3, 5 and 6 lanes, so four lanes come nearest the estimate. The table gives the figures of
the synthesis of run 010 (commit 0f11a1a), which the sizes of the floorplan follow.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - run 010
   * - cell count
     - 31,000
     - 34,264
   * - cell area (um2)
     - 600,000
     - 624,151
   * - registers in group 0 / 1 / 2
     - a third each
     - 2,833 / 2,545 / 2,440
   * - core (um)
     - 1170 x 1750
     - 1185.12 x 1780.38
   * - die (um)
     - 1940 x 2520
     - 1945 x 2505

Bank column
-----------

Eight banks of 118.78 um, four 100 um channels and three 30 um gaps between pairs make a column 1440
um tall. Placed 40 um above the south edge it ends at 1480 um. The keep-out of a 1170 um wide core is
234 um square, so it starts 1516 um up the 1750 um core, 36 um above the column and 16 um above the
top bank's halo. The keep-out covers x from 936 um, and the column spans x from 673 to 1090 um, so the
column must end below it. A core under about 1730 um tall loses this margin. It then takes 80 um
channels and 20 um gaps, and the column shrinks to 1330 um. The placement script derives the column
from the core height and checks it against the keep-out.

Each channel leaves 80 um of rows (21 rows of 3.78 um) between the two 10 um pin-edge halos, about
33,000 um2 along the 417 um bank. The two banks' port registers, read-data registers and hold delay
cells take about 13,000 um2 of it, about 40%.

Timing budgets
--------------

At the slow corner a register-to-register path has about 6.7 ns of the 7.27 ns core period after
uncertainty and derates.

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - path
     - budget
     - remedy
   * - SRAM read data
     - 5.3 ns clock to output, 5.2 to 5.45 ns of 6.7 ns with the capturing register's setup
     - register beside the macro, no logic before it
   * - prefix sums into the lanes
     - one stage each for the prefix sums, the lane's 17-input selection and the shares
     - prefix sums registered, shares added in the next stage
   * - lanes to eight banks
     - one stage to fragment_commit, one to the bank port registers
     - lane results registered at fragment_commit, port registers at each channel
   * - fill counter read, add and write back
     - one core cycle
     - crossing index and count known a stage earlier, placed compactly
   * - link inputs
     - 4.5 ns maximum and 1.0 ns minimum input delay against link_clk, leaving 5.5 ns for pad and setup
     - input registers beside the pads
   * - output port
     - 6.5 ns output delay against out_clk, leaving 8.0 ns of the 14.5 ns period for clock path, register
       and pad
     - half_clk registers beside the pads, data launched with out_clk
   * - SPI
     - spi_cs_n and spi_mosi 90 ns after the rising edge of spi_clk (40 ns after the falling edge),
       10 ns before the next rising edge. spi_miso launched on the falling edge and needed 40 ns
       before the rising edge, so 10 ns. spi_cs_n to spi_miso's enable also 10 ns, since spi_cs_n
       falls at least half a period before the first rising edge and spi_miso must be valid 40 ns
       before it
     - the path from spi_cs_n to spi_miso's enable is timed by the select rule, not between the two
       port delays
   * - scan pads
     - 9 ns against the clock pin, timed against a 21.8 ns shift clock: scan_in arrives at 9.0 + 0.99 + 0.3 =
       10.3 ns and is needed by 21.8 + 1.71 - 0.25 - 0.22 = 23.1 ns
     - timed against the shift clock of the chain's group
   * - scan_en
     - 9 ns against the clock pin, two core periods to its loads
     - tester rule of the test mode section

Setup uncertainty is 220 ps and hold uncertainty 50 ps in every mode. Skew is held to 0.6 ns per
domain and per shift group, and hold buffers to 8% of the cell area over both modes. The output
port and the scan outputs drive a 10 pF board load, above the output pads' Liberty limit of about
2.1 pF but within their tables, which reach 15 pF. spi_miso drives 8 pF, since the tri-state pad's
tables end at 10 pF including its bond pad (design review R15).

Timing exceptions
-----------------

Every exception of the three modes is listed below. A path exception's count is the number of
endpoints that its -from, -to and -through select, counted by OpenSTA on run 016's final database
with the mode's case analysis and no false or multicycle path applied. A case analysis counts the
pins that lose their constant value without it, and a disabled arc the register clock pins behind
its mux. The setup and hold commands of one pair select the same endpoints and are given in one row.

.. list-table::
   :header-rows: 1
   :widths: 8 27 10 33 22

   * - mode
     - exception
     - count
     - reason
     - held by
   * - func
     - case analysis 0 on the test-mode register's Q
     - 87
     - the functional mode, in which the clock muxes pass link_clk, spi_clk and the divider and every
       group gate is open
     - mode definition
   * - func
     - case analysis 0 on scan_en
     - 14
     - as above
     - mode definition
   * - func
     - disabled arc A1 to X of the link_clk and spi_clk test muxes
     - 237, 50
     - the mux arcs carry no select condition, so the group clock would pass beside link_clk and
       spi_clk
     - the case analysis above, which holds each mux select at 0. On run 019's final database the
       timing was the same without the two arcs disabled, but check_timing then reads 286 register
       clock pins with two clocks
   * - func
     - max delay 7.0 ns from rst_n, no hold check
     - 38
     - rst_n is asynchronous and released through a synchronizer in each domain
     - crossings check
   * - func
     - max delay 5.0 ns from link_clk to core_clk and back, no hold check
     - 77, 47
     - FIFO pointers and link counters cross in Gray code through two-flop synchronizers, so only
       their skew is bounded
     - crossings check
   * - func
     - max delay 5.0 ns from spi_clk to core_clk and back, no hold check
     - 75, 13
     - requests cross as toggles through synchronizers, and address, data and read value are held
     - crossings check
   * - func
     - max delay 140 ns from spi_cs_n to spi_miso
     - 1
     - spi_cs_n falls at least half a period before the first rising edge of spi_clk and spi_miso is
       valid 40 ns before it, which leaves 10 ns from the 90 ns input delay (counted on run 030)
     - bench frame-rule assertion on every frame
   * - func
     - multicycle 2 from spi_cs_n to the falling edge of spi_clk, hold 1
     - 1
     - the first falling edge in a frame comes a whole period after spi_cs_n falls, so the release of
       the frame reset reaches the spi_miso register a period later (counted on run 030)
     - bench frame-rule assertion on every frame
   * - func
     - max delay 21.8 ns from scan_in, without clock latency
     - 6
     - scan_in reaches only SCD pins, which scan_en at 0 deselects. The path is used in the shift
       mode, so it is bounded by the shift period whichever clock ends it, which is link_clk or
       spi_clk where a chain begins at the link receiver or the SPI logic
     - SCE constant 0 on all 7,850 scan flops, bench test=scan
   * - capture
     - case analysis 1 on the test-mode register's Q
     - 10,508
     - the capture mode, with every register at core speed
     - mode definition
   * - capture
     - case analysis 0 on scan_en
     - 10,731
     - as above
     - mode definition
   * - capture
     - case analysis 1 on rst_n
     - 10,490
     - no capture pattern resets a register, so the reset tree is timed in func only
     - tester rule
   * - capture
     - multicycle 2 (setup) and 2 (hold) from the functional inputs
     - 22
     - inputs are applied before the launch pulse and held through the capture pulse
     - tester rule, asserted in the testbench in test mode (no change from two core periods after
       scan_en falls until it rises)
   * - capture
     - false path to the functional outputs
     - 19
     - not strobed between the launch and capture pulses
     - tester rule
   * - capture
     - setup false path from scan_in
     - 6
     - scan_in reaches only SCD pins, which scan_en at 0 deselects
     - SCE constant 0 on all 7,850 scan flops
   * - capture
     - setup false path to scan_out
     - 6
     - scan_out is strobed only after the capture pulses, in shift timing
     - tester rule
   * - shift
     - case analysis 1 on the test-mode register's Q
     - 10,508
     - the shift mode, with scan_en free so that the shift paths are timed
     - mode definition
   * - shift
     - case analysis 1 on rst_n
     - 10,490
     - the tester keeps rst_n high while shifting
     - tester rule
   * - shift
     - multicycle 3 (setup) and 2 (hold) from scan_en, by the launching clock
     - 7,855
     - core_clk is held low for two core periods around each scan_en change
     - tester rule, asserted in the testbench in test mode (every scan_en change and every core_clk
       rise)
   * - shift
     - multicycle 2 (setup) and 2 (hold) from the functional inputs, by the launching clock
     - 22
     - inputs are held through a shift step and reach only D pins that scan_en deselects
     - tester rule, asserted in the testbench in test mode (no change while scan_en is high)
   * - shift
     - false path to the functional outputs
     - 19
     - only scan_out is strobed while shifting
     - tester rule

The path exceptions select 16,354 endpoints in all, counting each command of a pair, which is the
figure that sign-off records. Every false and multicycle path of the table is needed, since its
endpoints fail setup without it (scan_en by up to 10.1 ns, the functional ports by up to 16.5 ns,
scan_in by 5.6 ns). The tester rules are those of the test mode section, and the testbenches follow
them in their stimulus (test=scan and the chain flush). The rules on scan_en and on the functional
inputs are also asserted in the testbench, except in the run that drives the front end in shift
steps, whose link words follow core_clk on purpose. The rules on rst_n and the strobes rest on the
test program, with no assertion.

Power and IR budget
-------------------

The static drop limit is 2% of the supply on each rail at 1.25 times the higher of two workloads, the
sustained functional workload and scan shift with random data. Drop scales with current, so this is
1.6% at the workload's own power, or 19 mV of the 1.2 V supply. At an estimated 150 mA per rail, 19 mV
allows about 0.13 ohm from the pads to the farthest cell. Core supply enters through six VDD and six
VSS pads on all four sides into a core ring on TopMetal1 and TopMetal2, with vertical TopMetal1 and
horizontal TopMetal2 straps. A TopMetal2 strap that ends at the last TopMetal1 strap is carried on to
the east or west ring wherever no other TopMetal2 shape or keep-out is in the way, so that no Metal1 rail carries the
current between a strap end and the ring. The ring's two supplies are 10 um wide and 5 um apart, and every pad
strap and carried strap keeps 5 um on TopMetal2 from a shape beside which it runs for more than 50 um, where
either is wider than 5 um: the rule TM2.bR of the SG13G2 layout rules (5.25, TopMetal2), which the flow's
technology LEF leaves out and ``make check-wide-spacing`` checks on the GDS. Over each SRAM, horizontal Metal5 straps cross its Metal4 supply pins
and join TopMetal1. Signals use Metal1 to Metal5 only.

Both workloads are measured on the routed database at the typical corner (1.2 V, 25 C), with the
extraction at nominal capacitance. The grid is fed at the supply ports on the bond pads of the
supply pads, and the pads' own current is left off the core grid. In the shift mode every register
is clocked once in each shift step of three core cycles, and random data through all six chains
changes about half of them on each pulse of their group.

.. list-table:: Workloads on the routed database of run 016
   :header-rows: 1

   * - workload
     - registers changing per pulse
     - core grid (mW)
     - pads (mW)
     - VDD drop
     - VSS drop
   * - func, sustained link rate
     - \-
     - 94.08
     - 27.63
     - 9.58 mV (0.798%)
     - 9.96 mV (0.830%)
   * - shift, random data
     - 50.4%
     - 64.16
     - 38.23
     - 4.88 mV (0.407%)
     - 5.07 mV (0.423%)

The func workload is the higher one, and its worst rail (VSS) reaches about half the limit of 1.6%.
The sign-off reads the same workload on the same database at 92.65 mW and 0.816%.
The worst drop of both workloads lies in the channel between banks 2 and 3, beside the pin edge of
bank 2, at about (1300 to 1345, 902 to 906) um.

Floorplan
=========

The core is 1170 x 1750 um in a die of about 1940 x 2520 um (estimates until synthesis), half again
as tall as wide, at 53% utilization of standard cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - object
     - place
   * - u_fifo_ram
     - northwest corner, flush with the north and west core edges, R0, pins facing south
   * - u_bank_ram[0..7]
     - one column along the east edge, 80 um in from it, from 40 um above the south edge. Four pairs,
       the lower bank of each MX and the upper R0, so each pair's pins face a 100 um channel, with
       30 um between pairs. 80 um channels and 20 um gaps below a core height of about 1730 um
   * - halos
     - 10 um on an SRAM's pin edge, 20 um on its other edges
   * - keep-out
     - a square of one fifth of the core width (234 um) at the northeast corner, with no cells,
       signal wires or straps, for the process monitor and its ESD clamp
   * - link_receiver
     - west edge under the FIFO, beside the link pads
   * - cluster_assembler, valley_scan
     - below the FIFO's pin edge
   * - charge_splitter, centroid_lane
     - centre of the core, lanes fanning east
   * - fragment_commit, bank_crossbar
     - along the west face of the bank column, each bank's port registers in its channel
   * - crossing_reader
     - along the west face of the column, lower half
   * - output_serializer
     - the 80 um strip east of the column, beside the east pads
   * - spi_slave, control_registers, clock_control
     - south centre, beside the south pads
   * - half_clk divider, its test mux and the half_clk reset synchronizer
     - among the output serializer's half_clk registers, where the clock tree stage moves them from
       the clock control

.. list-table::
   :header-rows: 1

   * - side
     - signal
     - VDD
     - VSS
     - IOVDD
     - IOVSS
     - total
     - sites (um)
   * - west
     - 19
     - 1
     - 1
     - 1
     - 1
     - 23
     - 1880
   * - east
     - 18
     - 1
     - 1
     - 1
     - 1
     - 22
     - 1880
   * - south
     - 7
     - 2
     - 2
     - 2
     - 2
     - 15
     - 1300
   * - north
     - 12
     - 2
     - 2
     - 0
     - 0
     - 16
     - 1300

The 19 link pads take about 80% of the west side, centred on link_clk, with the west supply pads at
its south end. The forwarded clock pads sit in the middle of their groups. The north side's scan
pads stay west of the keep-out, and its outputs draw I/O supply through the ring, whose I/O rails
run through every pad by abutment. Supply pads are separated from their neighbours by an I/O filler.
The ring placement script checks every side against its site count.

Reference model
===============

The reference model takes link words and gives the records and counters bit for bit. It models the
ordered buffer at transaction level: clusters are judged and committed in the order in which they
complete on the link, and every closed crossing is read out before the next commit, as the chip does
while the output port is not overrun. A cluster ahead of the window waits at the assembler as in the
chip, with the clusters behind it in link order, and the entries of those clusters fill the FIFO. At
232 entries the waiting cluster goes on and is dropped ahead of the window. No cluster is ever
between its issue and its commit in the model. A test can stop the reader and start it again, which
stands for an overrun of the output port: closed crossings then stay in the window, a cluster ahead
of the window waits until the FIFO reaches its bound, and clusters are dropped from then on. Time
enters only as idle gaps in core cycles, and the idle count restarts at the moment of an idle close.
The chip's reader takes some time to empty the window, so a bench that needs the guard forgotten
leaves at least twice IDLE_LIMIT plus that time, and a bench that needs it kept leaves less than
twice IDLE_LIMIT. The model keeps FIFO_DROPS and PARTIAL_DROPS at 0, since neither occurs without a
FIFO that overflows or a reset in the middle of the assembler's read. Its case files are in
``tests/cases`` and their format is described there.

Protocol model checking
=======================

The rules of the ordered buffer are model-checked in Murphi with rumur, by ``make model``. Two
models are kept, and the cycle model is run twice, as it stands and as the banks run. Every model is
scaled down and keeps the modular offset arithmetic of the buffer whole, and every state is rotated
so that only the differences between crossing IDs are stored.

In both models a cluster is judged at its issue and the verdict travels with it to the commit. An
accepted cluster and a cluster dropped ahead of the window raise N at the issue. A cluster that
waits ahead of the window raises N at once, whether crossing R is open or closed. Closing follows
the rules alone. Crossings R to min(H, N - L) are closed by latency with the raise that reaches
them, and the idle close closes every crossing up to H, whatever is still on its way to the commit.
A cluster that meets its crossing closed at its issue is dropped, even while an earlier accepted
cluster of that crossing is still on its way. The in-flight protection acts on the reader. The
reader never skips or reads crossing R while an accepted cluster has still to be stored into it,
even once R is closed, so the buffer cannot empty past that crossing either. A store into a closed
crossing is allowed when its cluster was accepted before the crossing closed. The FIFO at its bound
of 232 entries is a free choice, after which a cluster ahead of the window goes on and is dropped at
its issue. It comes in the message model and in the banks run.

The message model (``model/buffer_messages.m``) follows the buffer at the level of its messages:
issues, slices at the commit, the idle close, the idle forget, reads, LATENCY writes and core
resets, in any interleaving. The latency close is taken in the step that raises N or H, as the
design closes in the cycle of the raise, and a separate step catches it up after a LATENCY write.
The link sends clusters of 0 (marker), 1 or 3 fragments, a three-fragment cluster as two slices on
two lanes. It sends them for crossings in order, late, up to L crossings ahead with the skipped ones
sent late afterwards, after a pause and, outside the envelope, for any crossing while nothing is
between its issue and its commit. It may also send at any time a marker for a crossing that lies at
or below H and L or more behind N, which the rules have closed. One accepted cluster with fragments
can be between its issue and its commit, and markers and clusters that wait can issue meanwhile, so
a newer crossing can close the crossing of a cluster on its way. A held cluster that restarts an
emptied buffer keeps the late allowance of the crossings it skipped. The reader sends the crossing
record and the fragment records one step at a time and may fetch the next count while its last
record goes out. A later store into that crossing updates the fetched count, as it updates the
registered head count of the design. Traffic is inside the envelope while the link keeps to the
link rules of the interface. A marker for the next crossing may come while the reader is still
sending closed crossings, and the other link rules come once it has sent them. The start state has
L = 2 or 3, and L = 1 comes through a LATENCY write. LATENCY writes, the FIFO bound and traffic
outside these rules leave the envelope, and only the checks that hold for any traffic then apply. A
core reset comes once on a path and only inside the envelope, because from arbitrary traffic it
reaches no state that the traffic cannot reach from the start.

The cycle model (``model/buffer_pipeline.m``) follows fragment_commit, crossing_reader and, in the
banks run, the bank port registers and the banks, cycle by cycle. The decision for a cluster is
registered in the cycle before its issue, and a cluster that waits ahead of the window raises N in
every cycle in which it waits. Every issued cluster takes an entry in a queue of stores to come, and
each entry keeps the lowest accepted crossing pushed at or after it. The oldest entry's lowest
crossing at the start of a cycle stands for the kept lowest crossing of the design, and the reader
neither starts nor skips crossing R in a cycle in which it equals R. Closing uses the raises of its
own cycle. Clusters issue at least two cycles apart, three after a cluster of two slices, and reach
the commit a fixed number of cycles after their issue. The fill counter is read, added to and
written back in the cycle of the commit, and the bank write follows in the next cycle. The count
fetched ahead at an advance takes a commit to the next crossing in the same cycle, and a later
commit to that crossing updates it. A full record FIFO may stall the reader in any cycle, and idle
expiry may come in any cycle after a cycle without an accepted slice. As it stands the model has a
pipeline of three cycles and one lane, so two stores to come can stay in the queue across cycles,
and the reader sends a crossing's records in one cycle. The banks run has a pipeline of two cycles,
the banks, reads slot by slot, the FIFO bound and one or two lanes, chosen by the start state.

The table below replaces the check table whole. A range error of a register (H - R, the closed
boundary) is a failure in every model, and so is a read of a register that holds nothing.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - check
     - meaning
     - model
   * - slice stored outside the window, accepted store outside the window
     - every stored slice lies in R to R + 63
     - both
   * - slice stored into a crossing already read
     - no slice lands in a crossing that the reader has passed or whose count it has taken, while a
       store into a closed crossing accepted before it closed is allowed
     - both
   * - accepted cluster not sent with its crossing
     - every accepted cluster between its issue and its last slice lies at or after R in the window,
       in a crossing whose count the reader has not taken
     - both
   * - late cluster beyond the allowance accepted
     - a cluster for a crossing at or below H and L or more behind N is dropped at its issue, also
       while an earlier cluster of that crossing is on its way
     - both
   * - protection differs from the lowest store to come
     - the oldest queue entry holds the lowest accepted crossing in the queue
     - cycle
   * - queue of stores to come overflows
     - the queue never holds more than its entries
     - cycle
   * - slot owned by another crossing
     - a slot holds fragments of one crossing until it is cleared
     - message
   * - fragment record of another crossing
     - every fragment record sent for R was committed for R
     - message
   * - fragments lost uncounted
     - count and overflow flag are unchanged from the crossing record to the clear
     - message
   * - fragments of a skipped crossing lost
     - a crossing skipped as empty holds no fragments
     - message
   * - fragments committed after the count was read
     - count and overflow are unchanged from the fetch to the clear
     - cycle
   * - stored fragments belong to open window crossings
     - no counter is set outside R to H or while the buffer is empty
     - message
   * - empty buffer holds nothing
     - no fill counter or overflow flag is set while the buffer is empty
     - cycle
   * - prefetched count belongs to a closed crossing
     - a count is fetched ahead only for a closed crossing
     - message
   * - next crossing, late cluster, cluster ahead of late crossings, cluster after a pause
     - inside the envelope none of them is dropped, a marker for the next crossing also while the
       reader is behind, a late cluster while it lies within L-1 of the newest crossing and, after
       an idle close or a reset, within the restart reach
     - message
   * - held cluster dropped
     - a cluster that waited at the assembler is accepted when it goes on
     - message
   * - buffer returns to empty, held cluster goes on
     - liveness: from every state the buffer can return to empty, and a held cluster can go on
     - message
   * - crossing passed out of order
     - each crossing passed is 1 to 192 crossings after the previous one
     - both
   * - N never below H
     - N - R is at least H - R while the buffer is not empty
     - both
   * - closing follows the newest crossing
     - once the latency close has run, every crossing up to H that lies L or more behind the newest
       crossing to reach the issue is closed
     - both
   * - closing never passes the high crossing
     - the closed prefix ends at H at most
     - both
   * - reader sends only closed crossings, reader works only on a closed crossing
     - the reader starts and reads only a closed crossing
     - both
   * - reader read a word its write had not reached, bank write lands in a slot already read or
       cleared, two fragments of a slice in one bank, bank read blocked too often in a row
     - every word read holds the fragment of R written in this lap, no bank write lands in a crossing
       the reader has passed or in a slot it has read, one write per bank and cycle, and a read is
       blocked at most once in a row with four lanes and twice with three (two lanes and one in
       the banks run)
     - cycle, banks run

The check that closed crossings drain was taken out, because rumur's liveness asks only that a state
satisfying the property can be reached, and every empty state satisfies it. Every check but the
few named with the models (``model/README.rst``) was seen to fail on a copy of its model with one
rule broken, and the broken rules are listed there.

.. list-table::
   :header-rows: 1
   :widths: 18 50 12 12 8

   * - model
     - size (design in parentheses)
     - states
     - rules fired
     - time (s)
   * - message
     - 12 crossing IDs (256), window 4 (64), 2 slots (32), 2 lanes (3 or 4), L = 2 or 3 (1 by
       a LATENCY write), one cluster with fragments between issue and commit (16)
     - 2,272,228
     - 24,282,252
     - 126
   * - cycle
     - 8 crossing IDs (256), window 4 (64), 2 slots (32), L = 2, 1 lane (3), pipeline 3 cycles
       (about 20), queue 2 (16)
     - 432,465
     - 9,707,268
     - 59
   * - cycle, banks run
     - as the cycle model, with 2 banks (8), 1 or 2 lanes (3 or 4), the FIFO bound and a
       pipeline of 2 cycles
     - 750,836
     - 37,841,279
     - 222

All three pass with no error, each within the limit of 300 s with two threads. The times are those
of the last run. Over three runs the message model took 123 s to 126 s, the cycle model 57 s to 60 s
and the banks run 213 s to 222 s, so the banks run has the least margin.

What the models leave out
-------------------------

The link receiver, the FIFO and the front end are left out, and their timing enters only as the
order and spacing of issues. The FIFO bound is a free choice, so the rate at which the FIFO fills
while a cluster waits, and with it the largest jump that legal traffic can make without a drop, is
left to the testbench. Fragment records carry only the crossing that wrote them. The output
serializer and the port rate are left out except for their backpressure, a stalled reader. The
counters' values are not modelled, only whether a drop is counted (a window drop, or the overflow
flag for a slot drop). The cycle model has a fixed L of 2 and no LATENCY writes, core resets or SPI
access, which the message model covers. Idle expiry comes only after a cycle without an accepted
slice, so an IDLE_LIMIT of 1 is outside the cycle model, and neither model has an IDLE_LIMIT of 0.

The message model holds one accepted cluster with fragments between its issue and its commit, and
sends traffic outside the envelope only while none is on its way. Two accepted clusters on their way
at once, and the lowest of them, are left to the cycle model. The cycle model, in turn, cannot issue
a cluster after the crossing L later while an earlier cluster of its crossing is still on its way,
because issues come at least two cycles apart and the first cluster commits three cycles after its
issue. That case of the late cluster check is covered by the message model alone. With a pipeline of
two cycles the banks run never holds two stores to come across a cycle boundary, so the queue and
its lowest crossing are checked only with the reader that takes a crossing's records in one cycle
and without the FIFO bound. On a pipeline of three cycles the banks had not finished after 288 s,
and the FIFO bound without the banks took 252 s. The kept lowest crossing is modelled as the oldest
entry's lowest crossing at the start of the cycle, which the assertion in simulation ties to the
register of the design. The distance registered for the issue is taken from the read pointer after
the cycle's advance, as the design computes it, so a wrong compensation of the advance is left to
the assertion in simulation. The reader's liveness in the banks run rests on the retry bound alone.
Two banks cover the bank rule for one slice of two fragments, but not the eight banks and four rows
of the design, whose slot arithmetic is left to the testbench.

Decisions
---------

The models first ran against the rules as they stood, and five counterexamples changed them. The
restart reach, the protection of a second slice (now the reader's wait at a crossing with a store
to come), the fetch ahead of closed crossings only, the empty test after a cluster accepted in the
same cycle and the idle close suppressed by a slice or an issue are the rules of the ordered buffer
section above. Three rules of the link had not been stated, and the models needed
them to tell a fault from a drop. They are given under Link in the interface: a jump in the crossing
IDs without a pause is a link fault, the link may resume only so far after an idle close and anywhere
after the idle forget, and late clusters after a restart are accepted only from L-1 crossings below
the first one. Once a cluster ahead of the window waited at the assembler, the message model showed
that the reach cut to min(L-1, 63-L) dropped late clusters after a jump of L crossings, and the reach
went back to L-1 (counterexample 1).

Counterexamples
---------------

Traces are in the scaled models, with crossing IDs relative to the read pointer. Times in the tests
are core cycles. Every test ends with a check that all fragments of every accepted cluster leave
exactly once and in crossing order, and that the drop counters match. Tests 1, 3 and 4 are in
test=window. Tests 2 and 5 and the test of the sixth trace need NUM_LANES = 3, a package constant
that the testbench cannot set, and are planned.

1. Window placed too far back after a reset (L above 32). With R = c - (L-1) for the first cluster
   into an empty buffer, the trace (L = 3, window 4) commits crossing 2 and resets the core. The first
   cluster after the reset is late by 1 and sets R two crossings below it, and the next crossing lies
   at offset 4, outside the window. With an in-order link H never advances, nothing closes, and every
   cluster is dropped until the idle close. The fix was a restart reach of min(L-1, 63-L). Since a
   cluster ahead of the window now waits at the assembler while the window follows it, the reach is
   L-1 again. With the cut, the trace (L = 3) sends markers for crossings 0 and 1 and then crossing 4,
   a jump of L. Crossing 4 waits, closes crossings 0 and 1, and restarts the emptied buffer at R = 4,
   so crossing 3, sent late next, is dropped. With the reach of L-1, R is placed at 2 and crossing 3
   is accepted. The testbench runs jumps of 63 at L = 63 and of 40 at L = 40, each followed by every
   crossing it skipped (test=late). Test
   (test=window): L = 40, IDLE_LIMIT = 1000 and one cluster for each crossing from 60 to 100.
   CORE_RESET is asserted once the link has sent crossing 100, and after its release crossing 70 is
   sent first, then 101 to 150. WINDOW_DROPS must read 0, and crossings 70 and 101 to 150 must be
   output. The reference model's test of the restart reach runs
   ``tests/cases/restart_long_latency.txt``, which adds late clusters after the restart, and
   test=directed is to run it as well (planned).

2. Second slice stored into a closed crossing. The second slice followed the first slice's decision
   while closing moved on. In the trace (L = 2) markers for crossings 1 and 2 commit with R = 0, and
   a three-fragment cluster for crossing 0 commits its first slice before the latency close has caught
   up with H = 2. The close then closes crossing 0, and the second slice is stored into it. A LATENCY
   write that lowers L between the slices, or a closing compare registered a cycle after H, does the
   same. The fix was a closing hold. The reader's wait at a crossing with a store to come now covers
   it, since the cluster's entry stays until its second slice. Test (test=directed with NUM_LANES = 3, planned): L = 4,
   markers for crossings 10 to 15, then a four-fragment cluster for crossing 11 at the earliest
   commit after the marker of 15, which must be dropped whole (WINDOW_DROPS + 1). In a second run the
   cluster follows the marker of 14, and a LATENCY write of 3 takes effect in each of the 8 cycles
   around it. Crossing 11 must then be output with all four fragments or dropped whole, and no
   fragment of it may appear in crossing 75.

3. Prefetched count missed a late cluster. The count of R + 1 was fetched while the last record of R
   was read, before R + 1 was closed. In the trace (L = 1) crossing 0 holds one fragment and the
   marker of crossing 1 closes it. The reader fetches 0 for crossing 1 during the last record of
   crossing 0, a second cluster for crossing 1 commits, the idle close closes crossing 1, and the
   reader skips it as empty. The fix is to fetch ahead only a closed crossing. Test (test=window,
   11 runs): L = 1, IDLE_LIMIT = 64, and after a core reset crossing 20 with one cluster of four
   fragments, the marker of crossing 21, then one cluster for crossing 21 sent 0 to 40 idle link
   words after the marker in steps of 4, then silence. Crossing 21 must be output with its fragments
   in every run. In 8 further runs two clusters for crossing 50 are followed, 0 to 7 idle link words
   later, by twelve one-strip clusters for crossing 51, whose commits fall in the cycles in which
   the reader passes crossing 50.

4. Buffer emptied over a new commit. "If R was H the buffer becomes empty" was read with the H of the
   start of the cycle. In the trace (L = 2, four lanes) a marker sets R = H - 1, the idle close
   closes both crossings, the reader skips R, and in the cycle in which it passes H a one-fragment
   cluster for H + 1 commits. The buffer becomes empty with that fragment's counter set. The fix is
   to compare R with H after the cluster accepted in the cycle. Test (test=window, 24 runs): L = 2 and
   IDLE_LIMIT = 32 after a core reset. In 18 runs a marker for crossing 40 is followed by silence and
   a one-fragment cluster for crossing 41, sent 18 to 35 core cycles after the marker has left the
   link, so that its commit is swept across the idle close. In 6 runs eight clusters for crossing 40
   come first, and crossing 41 commits while the idle close drains crossing 40. Crossing 41 must be
   output in every run, and STATUS must then read empty with R at 42.

5. Idle close in the cycle of a commit. The idle close fired whenever the count had expired, also in
   a cycle that accepted a slice. In the trace (L = 2, three lanes) a marker sets R = H - 1, and after
   the idle time a four-fragment cluster for R commits its first slice in the cycle of the idle close.
   The reader fetches a count of 3 in the next cycle while the second slice adds the fourth fragment,
   which is lost uncounted. A closed boundary taken from the H of the start of the cycle can also fall
   behind R. The fix is that an accepted slice suppresses the idle close in its cycle and restarts the
   count. Test (test=directed with NUM_LANES = 3, planned): L = 2, IDLE_LIMIT = 16, a marker for
   crossing 40 after a reset, then a four-fragment cluster for crossing 39, swept so that its first
   slice commits in each cycle from IDLE_LIMIT - 2 to IDLE_LIMIT + 2 after the marker. Crossing 39
   must have four fragments in every run.

A sixth trace confirms the bound of two blocked reads in a row with three lanes. The reader reads
slot 3 of R (four banks), a four-fragment cluster for a crossing without fragments writes bank 3
with its second slice, and in the next cycle a three-fragment cluster for a crossing with one
fragment writes slots 1 to 3, bank 3 again. With four lanes, or with first slices in consecutive
cycles, the model finds the bound exceeded. Test (test=directed with NUM_LANES = 3 and 8 banks,
planned): while slot 7 of R is read, a four-fragment cluster for a crossing holding 4 fragments and,
two cycles after its first slice, a three-fragment cluster for a crossing holding 5 fragments. The
retry-count assertion must see two blocked reads in a row and never three.
