====================
rockjumper interface
====================

The chip takes clusters on a 16-bit link, sends fragment records on a 16-bit output port, and is set
up and read over SPI. The function behind these ports is specified in the plan, and the records that
a given link stream must produce are those of the reference model.

Ports and pads
==============

Every signal port goes through its own pad cell, named ``u_pad_<port>`` (``u_pad_link_data_3`` for a
bus bit). Inputs are sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA, and spi_miso is
sg13g2_IOPadTriOut16mA. The output port and the scan outputs drive a board load of up to 10 pF,
and spi_miso up to 8 pF.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 20 48

   * - port
     - dir
     - side
     - timed against
     - function
   * - link_clk
     - in
     - west
     -
     - forwarded link clock, 100 MHz
   * - link_valid
     - in
     - west
     - link_clk
     - the word on link_data counts
   * - link_start
     - in
     - west
     - link_clk
     - high with header word 0 of a cluster or marker
   * - link_data[15:0]
     - in
     - west
     - link_clk
     - link word
   * - out_clk
     - out
     - east
     -
     - forwarded output clock, core_clk divided by 2 (68.75 MHz)
   * - out_start
     - out
     - east
     - out_clk
     - high with the high half of a record
   * - out_data[15:0]
     - out
     - east
     - out_clk
     - record half, high half first
   * - core_clk
     - in
     - south
     -
     - core clock, 137.5 MHz
   * - rst_n
     - in
     - south
     - asynchronous
     - chip reset, active low
   * - spi_clk
     - in
     - south
     -
     - SPI clock, mode 0, up to 10 MHz, low between frames
   * - spi_cs_n
     - in
     - south
     - spi_clk
     - SPI select, active low
   * - spi_mosi
     - in
     - south
     - spi_clk
     - SPI data in
   * - spi_miso
     - out
     - south
     - spi_clk
     - SPI data out, driven only while spi_cs_n is low
   * - scan_en
     - in
     - south
     - core_clk pin
     - scan shift enable
   * - scan_in[5:0]
     - in
     - north
     - shift clock
     - scan chain inputs
   * - scan_out[5:0]
     - out
     - north
     - shift clock
     - scan chain outputs, low unless shifting

.. list-table::
   :header-rows: 1

   * - supply pad
     - cell
     - count
     - instances
   * - core supply
     - sg13g2_IOPadVdd
     - 6
     - u_pad_vdd_0 to u_pad_vdd_5
   * - core ground
     - sg13g2_IOPadVss
     - 6
     - u_pad_vss_0 to u_pad_vss_5
   * - I/O supply
     - sg13g2_IOPadIOVdd
     - 4
     - u_pad_iovdd_0 to u_pad_iovdd_3
   * - I/O ground
     - sg13g2_IOPadIOVss
     - 4
     - u_pad_iovss_0 to u_pad_iovss_3

Link
====

The sender changes link_valid, link_start and link_data between 1.0 ns and 4.5 ns after a rising edge
of link_clk at its pin, and the chip samples them on the next rising edge. A word counts only while
link_valid is high, and any number of invalid cycles may lie between words. link_clk may stop between
clusters once it has risen 8 times after a cluster's last word.

A cluster is header word 0, header word 1 and then ceil(w/2) data words for a width w of 1 to 16.
link_start is high with header word 0 and low with every other word. An empty-crossing marker is the
two header words with width 0. The link must send a cluster or a marker for every crossing, in
crossing order apart from clusters that arrive late.

A late cluster is accepted while it is less than L crossings (the LATENCY setting) behind the newest
crossing sent. After a reset, or when the link resumes after a pause that emptied the buffer, late
clusters are accepted from L-1 crossings below the first cluster that commits, and a cluster later
than that is dropped and counted in WINDOW_DROPS. A jump in the crossing IDs
is a link fault unless the link has paused for at least IDLE_LIMIT core cycles, and clusters may then
be dropped until the window catches up. After such a pause the link may resume up to 193 - L
crossings after its last crossing without a drop. Once the buffer has also stayed empty for a further
IDLE_LIMIT cycles, the link may resume at any crossing.

A crossing is closed, and then sent, once a crossing at least L later has left the cluster
assembler, whether its clusters were accepted or dropped, but closing never passes the highest
accepted crossing. A crossing is sent only after every cluster accepted for it has been stored. A
cluster 64 to 191 crossings ahead of the read pointer waits at the assembler, with the link's later
words held in the FIFO, until the crossings before it have been closed and sent. A crossing sent j
crossings early waits only for j > 64 - L, so for L up to 32 legal traffic never waits.

Traffic that makes clusters wait, a crossing sent early or a burst above the output port's rate, is
taken without a drop exactly while the FIFO, with the link's words that arrive during the wait,
holds fewer than 232 entries. A FIFO entry is a cluster's two header words or two data words. While
the FIFO holds 232 entries or more, a cluster ahead of the window does not wait. It is dropped and
counted in WINDOW_DROPS, and the buffer keeps closing and sending crossings as the link runs on. The
plan's throughput section gives the bound for the sustained workload.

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
     - width, 0 (marker) to 16
   * -
     - [15:13]
     - ignored
   * - header 1
     - [9:0]
     - start channel
   * -
     - [15:10]
     - ignored
   * - data word k
     - [7:0]
     - amplitude of strip 2k
   * -
     - [15:8]
     - amplitude of strip 2k+1, ignored in the last word of an odd width

A cluster that runs past channel 1023 is clipped and counted in CLIPPED. Bad framing is repaired and
counted in LINK_REPAIRS, once for each of the events below. A header with a width above 16 that cuts
an open cluster short is both of the first two events. Such a header counts twice.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - outcome
   * - header with a width above 16
     - that cluster and every word up to the next link_start are discarded
   * - link_start before the current cluster is complete
     - the partial cluster is discarded and the new one is taken
   * - a run of valid words with no cluster open
     - the run is discarded up to the next link_start and counts once

A cluster for which the FIFO has no room at its header word 0 is discarded whole and counted in
FIFO_DROPS. The FIFO drains faster than the link fills it, and a cluster waiting ahead of the window
stops waiting at 232 entries, so this does not happen in operation.

Output port
===========

A record is sent in two consecutive out_clk cycles:

.. list-table::
   :header-rows: 1

   * - cycle
     - out_start
     - out_data
   * - 1
     - 1
     - record[31:16]
   * - 2
     - 0
     - record[15:0]

Records may follow back to back, with out_start high in every second cycle. While no record is
sent, out_start and out_data are 0. Each crossing that holds fragments is sent as its crossing record
followed by its fragment records, crossings in increasing order modulo 256. The record formats are
given in the plan. In the func mode out_clk runs whenever core_clk runs and rst_n is high. In test
mode out_clk is group clock 2 (core_clk in capture, one pulse in three in shift).

out_start and out_data are launched by the rising edge of half_clk that also raises out_clk at its
pin, and the receiver captures them on the next rising edge of out_clk. Each word is valid at the
pins from at most 8.0 ns after the rising edge of out_clk that launches it (6.5 ns before the next
rising edge) until at least that next rising edge.

SPI
===

SPI runs in mode 0. spi_clk is low between frames, the chip samples spi_mosi on each rising edge of
spi_clk and changes spi_miso after each falling edge. The master changes spi_mosi and spi_cs_n at
most 40 ns after a falling edge of spi_clk (90 ns after the rising edge at 10 MHz), and spi_miso is
valid at most 40 ns after a falling edge.
spi_cs_n falls at least half a period before the first rising edge of spi_clk, rises at least half a
period after the last, and stays high for at least 200 ns between frames.

A frame has 32 bits, most significant first, while spi_cs_n is low:

.. list-table::
   :header-rows: 1

   * - bits
     - spi_mosi
     - spi_miso
   * - 31
     - 1 write, 0 read
     - 0
   * - 30:24
     - register address
     - 0
   * - 23:16
     - ignored
     - 0
   * - 15:0
     - write data (ignored in a read)
     - read data, in a write too (the value before the write)

A write is applied when the 32nd bit is sampled and takes effect within 8 core cycles. A frame with
fewer than 32 rising edges is ignored, and a frame with more is outside this specification. A read
takes the register's value in the core domain during bits 23:16 and shifts it out in bits 15:0,
driving each bit after the falling edge before the rising edge on which it is sampled. spi_miso is
driven low from at most 10 ns after the falling edge of spi_cs_n until the data bits, and is not
driven while spi_cs_n is high. The frame logic is reset while spi_cs_n is high and released by its
falling edge, so the first rising edge of a frame samples bit 31.

Registers
=========

Registers are 16 bits. Bits outside a register's fields read 0 and ignore writes. Unlisted addresses
read 0 and ignore writes, and writes to read-only registers are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 10 50

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - VERSION
     - R
     - 0x0100
     - version
   * - 0x01
     - CONTROL
     - RW
     - 0x0000
     - bit 0 CORE_RESET (core datapath held in reset while 1), bit 1 LINK_RESET (link receiver held
       in reset while 1). A reset acts 8 core cycles after the write that sets its bit takes effect,
       or 1 core cycle after it when the other bit is already set
   * - 0x02
     - DEPTH
     - RW
     - 0x0008
     - [7:0] valley depth
   * - 0x03
     - LATENCY
     - RW
     - 0x0004
     - [5:0] closing latency L in crossings, 0 acts as 1 and reads back as 0
   * - 0x04
     - IDLE_LIMIT
     - RW
     - 0x03E8
     - [15:0] core cycles without an accepted cluster leaving the cluster assembler or being stored
       before everything up to H closes. 0 disables the idle close, and a value at or below the
       running count acts at once
   * - 0x05
     - STATUS
     - R
     - 0x0100
     - [7:0] read pointer R, bit 8 buffer empty
   * - 0x0F
     - TEST_MODE
     - RW
     - 0x0000
     - bit 0 test mode, set by a write of 1 and cleared only by rst_n
   * - 0x10
     - LINK_REPAIRS
     - R, write clears
     - 0x0000
     - framing repairs (link domain)
   * - 0x11
     - FIFO_DROPS
     - R, write clears
     - 0x0000
     - clusters discarded for lack of FIFO space (link domain)
   * - 0x12
     - PARTIAL_DROPS
     - R, write clears
     - 0x0000
     - partial clusters dropped by the assembler when a link reset empties the FIFO
   * - 0x13
     - WINDOW_DROPS
     - R, write clears
     - 0x0000
     - clusters and markers dropped outside the window, closed or stale
   * - 0x14
     - SLOT_DROPS
     - R, write clears
     - 0x0000
     - fragments dropped beyond the 32nd of a crossing
   * - 0x15
     - CLUSTERS
     - R, write clears
     - 0x0000
     - clusters accepted at commit, markers excluded
   * - 0x16
     - RECORDS
     - R, write clears
     - 0x0000
     - crossing and fragment records sent
   * - 0x17
     - CLIPPED
     - R, write clears
     - 0x0000
     - clusters clipped at channel 1023

Settings, control bits and counters are reset by rst_n only. CORE_RESET and LINK_RESET are levels,
so a reset lasts until the write that clears the bit, at least one frame.
Setting TEST_MODE switches the SPI logic onto a test clock, so no further frame is taken until rst_n.

Counters
========

Counters are 16 bits and wrap. Any write to a counter's address clears it, whatever the data.
CLIPPED counts a clipped cluster at the assembler, also when the cluster is dropped later.
WINDOW_DROPS counts dropped markers as well as clusters. A four-fragment cluster issued as two slices
counts once in CLUSTERS. RECORDS counts a record when its low half is sent, so a record that a reset
cuts or discards is not counted.

While CORE_RESET acts the core-domain counters take no event, and an event of the last two core
cycles before it acts may go uncounted. LINK_REPAIRS and FIFO_DROPS take no event from the write
that sets CORE_RESET or LINK_RESET (within three link cycles of it) until the link receiver's reset
ends. A reset bit therefore changes no counter, except that PARTIAL_DROPS counts the assembler's
partial cluster at LINK_RESET.

The core-domain counters (0x12 to 0x17) are read as they stand in one core cycle of the turnaround
byte. LINK_REPAIRS and FIFO_DROPS are kept in the link domain and passed to the core in Gray code, so
a read shows them up to about five link and three core cycles late. A clear of a link-domain counter
subtracts a base taken at the clear.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - resource
     - requests in one cycle
     - outcome
   * - ordered buffer bank
     - a lane write and a reader's read
     - The write is done and the read is retried in the next cycle, at most once in a row (twice with
       NUM_LANES = 3). The two never address the same word, since crossings in the window differ
       modulo 64, and a crossing takes no commit once it is closed. Records are delayed, never
       changed or reordered.
   * - fill counter
     - a commit and the reader's clear
     - They cannot meet. The reader clears fill[R] only when crossing R is closed and no cluster
       accepted for it is still on its way to the commit, and a cluster that meets R closed is
       dropped at its issue. The only other crossing on that counter is R + 64, which lies ahead of
       the window. It waits at the assembler, or is dropped at its issue while the FIFO is near full,
       so it can reach the counter only after R has advanced and the counter is clear.
   * - R, H and empty
     - a cluster of crossing c accepted at its issue and the reader passing H
     - The cluster is judged against the state at the start of the cycle, when the buffer is not
       empty. c is not the crossing being read, which is closed, so it lies above H, becomes H, and
       the buffer stays not empty.
   * - idle count
     - an issued cluster or an accepted slice, and the count reaching IDLE_LIMIT
     - Nothing closes by the idle count, and an accepted cluster or slice restarts the count.
   * - core-domain counter
     - an SPI clear and an event
     - The counter reads 1 afterwards.
   * - link-domain counter
     - an SPI clear and an event
     - The order is free: the event may or may not be counted.
   * - any counter
     - an SPI read and an event
     - The order is free: the value read may or may not include the event.
   * - DEPTH, LATENCY, IDLE_LIMIT
     - an SPI write and clusters in the pipeline
     - The order is free for clusters that pass within 8 core cycles of the write: each uses the old
       or the new value.
   * - link receiver
     - a link word and any reset that reaches the receiver (rst_n, CORE_RESET, LINK_RESET)
     - The word is discarded and not counted. A cluster that the reset cuts is discarded whole, and
       clusters already in the FIFO are lost without being counted, except that at LINK_RESET a
       cluster that the assembler has begun to read counts once in PARTIAL_DROPS.
   * - link receiver
     - link_start of a cluster and the end of a reset
     - A cluster whose link_start comes at the 8th or a later rising edge of link_clk after the reset
       ends is accepted. An earlier one is accepted whole or discarded whole, and not counted.
   * - FIFO space
     - a header word 0 and the read side freeing entries
     - The order is free: the space check uses the synchronized read pointer, which may not yet show
       the entries freed.
   * - CONTROL
     - CORE_RESET and LINK_RESET set together
     - Both resets apply.
   * - output port
     - a record being sent and a reset of the output serializer (rst_n or CORE_RESET)
     - The record may be cut. A cut record shows a low half of 0, which no valid record has.
   * - SPI frame
     - a frame and rst_n
     - The frame is lost, and every register takes its reset value.

First access after a reset
==========================

A reset pin ends at its rising edge (rst_n) or at the falling edge of spi_cs_n (the SPI frame reset).
A reset bit ends when the write that clears it takes effect, within 8 core cycles of the 32nd rising
spi_clk edge of that frame.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - reset
     - port
     - first access accepted
   * - rst_n (at least 100 ns low)
     - link
     - The first cluster whose link_start comes at the 8th or a later rising edge of link_clk after
       rst_n rises. Words before the first link_start are discarded without being counted. The first
       accepted cluster restarts the window at its own crossing.
   * -
     - SPI
     - A frame that starts 200 ns or more after rst_n rises, a write in its first frame included.
       Registers read their reset values.
   * -
     - output
     - Idle (out_start and out_data 0) until the first crossing closes.
   * - CORE_RESET
     - link
     - As after rst_n, counted from the end of the reset. The buffer is empty (STATUS reads 0x0100)
       and remembers no crossing, so the first cluster is accepted whatever its crossing, and the
       window follows the link from it.
   * -
     - SPI
     - Not reset. Frames are taken during and after the reset, the clearing write included.
   * -
     - output
     - Idle until the first crossing closes.
   * - LINK_RESET
     - link
     - As after rst_n, counted from the end of the reset. The ordered buffer keeps its state, so the
       first cluster is judged against the running window.
   * -
     - SPI, output
     - Not reset. Closed crossings already in the buffer are sent.
   * - SPI frame reset
     - SPI
     - The first rising edge of spi_clk after spi_cs_n falls samples bit 31, so every frame is taken
       whole.

Test pins
=========

scan_en, scan_in and scan_out act only in test mode (TEST_MODE bit 0). With scan_en high the chains
shift one bit every three core cycles (a 21.8 ns tester step), group 0 first. scan_in and scan_out
are timed with 9 ns against core_clk at its pin, within the step of the shift clock of their chain's
first or last group. The tester holds core_clk low for at least two core periods around each change of scan_en and
changes scan_en within 9 ns of the last rising edge before it. scan_en is held low in the func mode
and in capture, and rst_n is held high while shifting. scan_out is low in the func mode. In test mode
it shows the last register of its chain, so the first bit of an unload is read before the first shift
pulse.
