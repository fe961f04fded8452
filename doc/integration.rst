======================
rockjumper integration
======================

rockjumper is a flat IHP SG13G2 chip of |die| with 76 pads: 56 signal pads, 12 core supply pads
and 8 I/O supply pads. The core runs at 1.2 V and the pad ring at 3.3 V. The chip takes clusters on
a 16-bit link with a forwarded 100 MHz clock, sends fragment records on a 16-bit port with a
forwarded 68.75 MHz clock, and is set up and read over SPI. Its own core clock of 137.5 MHz comes
from a pad. Scan runs through six chains, which are reached once test mode has been set over SPI.

The ports, frames and registers are specified in the interface document, which this document does
not repeat. Measured figures name the run that made them. They come from the sign-off of run 038,
release 1.5, or from the hand-off views (``make views``) of run 038's final database, and where a
figure has not been measured, that is stated.

Pinout
======

Pads are numbered counterclockwise from the southwest corner, as seen from above onto the die, so
the south side runs west to east, the east side south to north, the north side east to west and the
west side north to south. Every bond pad is 70 x 70 um on TopMetal2, with its centre |bond_inset|
from the die edge. The bond pad centres of all 76 pads are in the pad file of the views
(``pads/rockjumper_pads.csv``), which also gives each pad's side, cell, net and supply.

Inputs are sg13g2_IOPadIn, outputs sg13g2_IOPadOut16mA and spi_miso is sg13g2_IOPadTriOut16mA. Every
signal pad switches at the I/O supply, IOVDD against IOVSS, and is fed from the I/O rails that run
through the whole ring by abutment, so the north side, which has no I/O supply pad, draws its I/O
supply through the ring.

.. list-table:: South side, west to east
   :header-rows: 1
   :widths: 10 22 26 42

   * - pads
     - pad
     - cell
     - function
   * - 1 to 4
     - IOVDD, VDD, VSS, IOVSS
     - supply pads
     - I/O and core supply
   * - 5
     - spi_clk
     - sg13g2_IOPadIn
     - SPI clock, mode 0, up to 10 MHz, low between frames
   * - 6
     - spi_cs_n
     - sg13g2_IOPadIn
     - SPI select, active low
   * - 7
     - spi_mosi
     - sg13g2_IOPadIn
     - SPI data into the chip
   * - 8
     - core_clk
     - sg13g2_IOPadIn
     - core clock, 137.5 MHz
   * - 9
     - spi_miso
     - sg13g2_IOPadTriOut16mA
     - SPI data out, driven only while spi_cs_n is low
   * - 10
     - rst_n
     - sg13g2_IOPadIn
     - chip reset, active low, asynchronous
   * - 11
     - scan_en
     - sg13g2_IOPadIn
     - scan shift enable, held low outside scan shift
   * - 12 to 15
     - IOVDD, VDD, VSS, IOVSS
     - supply pads
     - I/O and core supply

.. list-table:: East side, south to north
   :header-rows: 1
   :widths: 10 22 26 42

   * - pads
     - pad
     - cell
     - function
   * - 16 to 23
     - out_data[0] to out_data[7]
     - sg13g2_IOPadOut16mA
     - record half, low byte
   * - 24
     - out_clk
     - sg13g2_IOPadOut16mA
     - forwarded output clock, core_clk divided by 2
   * - 25
     - out_start
     - sg13g2_IOPadOut16mA
     - high with the high half of a record
   * - 26 to 33
     - out_data[8] to out_data[15]
     - sg13g2_IOPadOut16mA
     - record half, high byte
   * - 34 to 37
     - VDD, VSS, IOVDD, IOVSS
     - supply pads
     - core and I/O supply

.. list-table:: North side, east to west
   :header-rows: 1
   :widths: 10 22 26 42

   * - pads
     - pad
     - cell
     - function
   * - 38 to 41
     - VSS, VDD, VSS, VDD
     - supply pads
     - core supply
   * - 42 to 47
     - scan_out[5] to scan_out[0]
     - sg13g2_IOPadOut16mA
     - scan chain outputs, low unless shifting in test mode
   * - 48 to 53
     - scan_in[5] to scan_in[0]
     - sg13g2_IOPadIn
     - scan chain inputs

.. list-table:: West side, north to south
   :header-rows: 1
   :widths: 10 22 26 42

   * - pads
     - pad
     - cell
     - function
   * - 54 to 61
     - link_data[15] to link_data[8]
     - sg13g2_IOPadIn
     - link word, high byte
   * - 62
     - link_start
     - sg13g2_IOPadIn
     - high with header word 0 of a cluster or marker
   * - 63
     - link_clk
     - sg13g2_IOPadIn
     - forwarded link clock, 100 MHz
   * - 64
     - link_valid
     - sg13g2_IOPadIn
     - the word on link_data counts
   * - 65 to 72
     - link_data[7] to link_data[0]
     - sg13g2_IOPadIn
     - link word, low byte
   * - 73 to 76
     - IOVSS, IOVDD, VSS, VDD
     - supply pads
     - I/O and core supply

The northeast corner of the core is kept clear for a process monitor and its ESD clamp. The north
side's scan pads sit west of it, and its supply pads at its east end.

Supplies
========

.. list-table::
   :header-rows: 1

   * - supply
     - pads
     - cells
     - sides
     - voltage (typical, range of the timing corners)
   * - VDD, core
     - 6
     - sg13g2_IOPadVdd
     - south 2, north 2, east 1, west 1
     - 1.2 V, 1.08 to 1.32 V
   * - VSS, core ground
     - 6
     - sg13g2_IOPadVss
     - south 2, north 2, east 1, west 1
     - 0 V
   * - IOVDD, pad ring
     - 4
     - sg13g2_IOPadIOVdd
     - south 2, east 1, west 1
     - 3.3 V, 3.0 to 3.6 V
   * - IOVSS, pad ring ground
     - 4
     - sg13g2_IOPadIOVss
     - south 2, east 1, west 1
     - 0 V

Each supply net is a port of the chip on the bond pads of its supply pads. The core supply enters a
core ring on TopMetal1 and TopMetal2, and the static drop figures below take every core supply pad
as bonded and fed.

Power is given at the typical corner for the two workloads of the specification. The functional
workload is the sustained link-rate run of wide three-fragment clusters. The shift workload is scan
shift with random data through all six chains. The current drawn from VDD is the core's share of the
power divided by 1.2 V. The pads' share is given by the Liberty as one figure for both of their
supplies, so the IOVDD current is not separated from it and is not given.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - workload
     - power
     - of it in the pads
     - VDD current
     - worst static drop (limit 1.6%)
   * - functional
     - |func_power|
     - |func_pad_power|
     - |func_current|
     - |func_drop|
   * - scan shift
     - |shift_power|
     - |shift_pad_power|
     - |shift_current|
     - |shift_drop|

The functional workload is the higher one, and the core supply is sized for it. The drop
limit of the specification is 2% of the supply at 1.25 times the higher workload, which is 1.6% at
its own power. The functional figures are the sign-off's, which feeds each rail at the bond pads of
its six supply pads. The shift figures and the pads' share come from the project's own power and
drop script on the same database, which feeds each rail at the supply pins of every pad, through the
ring's supply bus taken as ideal. On the functional workload that script reads |func_own_drop|. The
shift workload is 300 shift steps of random data at the 21.8182 ns step. The functional workload's
worst drop lies |drop_place|, in the charge splitter at a buffer of group 1's clock tree
(clkbuf_6_57_0), and on VSS near (1044, 1819) um, in the fragment_commit logic beside bank 7, at a
buffer of centroid lane 2's clock tree (clkbuf_6_56_0). The shift workload's worst drop is about two
thirds as large, near (657, 1286) um on VDD and (632, 1328) um on VSS (run 038).

Decoupling capacitance
----------------------

Decap cells (sg13g2_decap_8 and sg13g2_decap_4) fill about half of the free sites of the core. They are
placed after the last legalization and ahead of detailed routing, first where the placed design's
static drop is highest, so that they sit beside the clock roots and trunk buffers, along the SRAM
supply pins and in the dense splitter and lane logic. The detailed router routes around them, and the
rest of the free sites take plain fillers.

A decap cell is a pair of thin-oxide gates between the rails, the nmos gate on VDD and the pmos gate
on VSS. Its capacitance is the gate area times the oxide capacitance from the electrical oxide
thickness of the SG13G2 Process Specification, section 2.16 (2.65 nm nmos, 2.45 nm pmos, so 13.0 and
14.1 fF/um2). Overlap and junction capacitance are left out.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - cell
     - gate area (nmos + pmos)
     - capacitance
     - placed
   * - sg13g2_decap_8
     - 0.84 + 2.0 um2
     - 39.1 fF
     - 20,507
   * - sg13g2_decap_4
     - 0.42 + 1.0 um2
     - 19.6 fF
     - 5,008

The decaps add |decap_total| between VDD and VSS, in |decap_area| of cell area, 21% of the rows.
The functional workload switches |switched_cap| a cycle (its core power over V^2 f at the typical
corner, 1.2 V and 137.5 MHz). If the decaps alone gave the charge of one cycle, the rail would sag by the
ratio of the two, |droop| of the supply, so they cannot hold the droop within a cycle on their own.
The cells' own non-switching gate and junction capacitance, the grid and the package must supply most
of that charge. No dynamic drop analysis is available on this machine, so the droop within a cycle
is not analysed.

Spare cells
-----------

|spare_groups| groups of spare cells lie on a 160 um grid over the standard-cell area, outside the
keep-out, the SRAM halos and the bank column with its channels. Each group holds two NAND2, two NOR2,
two inverters (drive 2), a MUX2, an AOI21, an OAI21, a buffer (drive 2) and two flip-flops with reset,
which can make a small logic or register change, with three tie-low cells for their inputs. Their
outputs are open. In all they are |spare_cells|, |spare_share|, in |spare_area|.

The gates and ties are dont_touch, so the repair never sizes or removes them, and none is in a scan
chain. Each spare flip-flop takes the shift group clock of the registers around it from the clock tree,
so that it is clocked in every mode and no timing check reads an unclocked register. Its data and
reset inputs are held low. A metal-only change finds them in
``spares/rockjumper_spares.csv`` of the hand-off views (instance, master, group, place, clock net).

Grid current density
--------------------

``make check-em`` judges every segment of the supply grid against the DCCURRENTDENSITY of the
technology LEF (mA per um of width on each metal, mA per cut on each via layer) at 1.25 times the
power of each workload: the sign-off's solved currents for the functional workload, and the own drop
script's for the shift workload. The LEF's limits are those of the SG13G2 Process Specification,
section 2.15, for 11 years at 105 C. The kit gives no limit at 125 C, so the figures below do not
cover operation at the slow corner's temperature.

.. list-table:: Worst ratio of current to limit on each layer, over both rails (run 038, 1.25 times the power)
   :header-rows: 1
   :widths: 22 39 39

   * - layer
     - functional workload (101.0 mW in the core)
     - shift workload (66.9 mW in the core)
   * - Metal1
     - 0.924
     - 0.594
   * - Via1 to Via4
     - 0.032
     - 0.021
   * - Metal2
     - 0.063
     - 0.038
   * - Metal3 to Metal5
     - 0.085
     - 0.057
   * - TopVia1
     - 0.046
     - 0.031
   * - TopMetal1
     - 0.063
     - 0.041
   * - TopVia2
     - 0.036
     - 0.024
   * - TopMetal2
     - 0.076
     - 0.050

Run 038 passes the check. Its worst segment is a piece of VDD rail on Metal1, 0.26 um wide, at
(1565.7, 1898.8) um, at the east end of a row between the keep-out and bank 7. At 1.25 times the
functional power it carries 0.240 mA against a limit of 0.26 mA, a ratio of 0.924. The shift
workload reads 0.594 on the same piece, and the worst VSS reading on Metal1 is 0.814, at the east end
of the row below. The rows between the keep-out and the top bank draw their current from the ends of
straps that the keep-out cuts, so this reading follows the placement there (1.184 in run 033, 0.942
in run 034). Every rail beside a bank or the FIFO has a via stack at each TopMetal1 strap that it
crosses.

At 1.25 times the functional power the six VDD pads carry 4.0 to 25.5 mA (105.1 mA in all) and the
six VSS pads 5.4 to 23.7 mA; at the shift workload 2.7 to 17.2 mA and 3.6 to 15.4 mA (69.7 mA in
all), run 038. The kit documents no current rating for sg13g2_IOPadVdd and sg13g2_IOPadVss, so the
pad currents are reported and not judged. Electromigration of signal nets (AC) is not analysed.

Board loads and drive
=====================

The port budgets below hold for these board conditions, which the constraints of every mode state.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - pins
     - board condition
     - note
   * - out_clk, out_start, out_data, scan_out
     - 10 pF load
     - The output pads' Liberty limit is about 2.1 pF, while their delay tables reach 15 pF, so the
       pad pins are listed as exceptions to the pads' limits in the sign-off configuration.
   * - spi_miso
     - 8 pF load
     - A short trace to one SPI controller input. The tri-state pad's tables end at 10 pF, and its
       bond pad adds 0.25 pF.
   * - every input
     - 0.5 ns transition
     - The inputs are given a transition at the pad, not a driving cell. A slower edge at a pad adds
       to the input's delay and is not covered by the margins below.

The sign-off's limits take 8 pF on every other port. A board load above these figures, or a slower
input edge, needs the timing to be checked again with the Liberty model or the timing reports of the
views.

At these loads an output pad's edge takes |out_edge| from 10% to 90% at the slow, typical and fast
corners, and spi_miso's |miso_edge|. Both exceed the pads' Liberty limit of 1.2 ns, and the
sign-off holds these pad pins to the range of their delay tables instead.

Clocks and timing at the pins
=============================

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - clock
     - period
     - pin
     - use
   * - core_clk
     - 7.2727 ns
     - input, south
     - The core clock. It runs in every mode, and the shift clocks of the scan mode are taken from it.
   * - link_clk
     - 10 ns
     - input, west
     - Forwarded by the link sender with its data. Asynchronous to core_clk.
   * - out_clk
     - 14.5455 ns
     - output, east
     - core_clk divided by 2, forwarded with the output port. In the func mode it runs whenever
       core_clk runs and rst_n is high. In test mode it is group clock 2 (core_clk in capture, one
       pulse in three in shift).
   * - spi_clk
     - 100 ns (10 MHz at most)
     - input, south
     - Runs only inside a frame and is low between frames. Asynchronous to core_clk.

The chip's pins have the following windows. Each window is the budget that the constraints and the
sign-off hold the chip to. The margin is the worst slack at those pins in the func mode over the
three corners, so that a margin is the time by which the board may exceed the window before the chip
fails.

.. list-table::
   :header-rows: 1
   :widths: 18 44 19 19

   * - pins
     - window at the pins
     - setup margin
     - hold margin
   * - link_valid, link_start, link_data
     - The sender changes them from 1.0 ns to 4.5 ns after a rising edge of link_clk, and the chip
       samples them on the next rising edge.
     - |link_setup|
     - |link_hold|
   * - out_start, out_data
     - Launched by the rising edge of out_clk and valid from at most 8.0 ns after it (6.5 ns before
       the next rising edge) until at least that next rising edge, where the receiver captures.
     - |out_setup|
     - |out_hold|
   * - spi_cs_n, spi_mosi
     - The master changes them at most 40 ns after a falling edge of spi_clk (90 ns after the rising
       edge at 10 MHz), and the chip samples spi_mosi on the rising edge.
     - |spi_setup|
     - |spi_hold|
   * - spi_miso
     - Driven low from at most 10 ns after spi_cs_n falls, then changed after each falling edge of
       spi_clk and valid at most 40 ns after it.
     - |miso_setup|
     - |miso_hold|

The output window holds with a receiver hold time of 0, so a receiver that needs hold time must take
it from the hold margin. The margins come from the timing reports of run 038's views, with spi_miso
loaded with 8 pF as in the sign-off.

Reset
=====

rst_n resets the whole chip. It is asserted asynchronously and must be held low for at least
100 ns. Its release is taken through a synchronizer in each clock domain, and the path from the pin
is bounded to 7.0 ns, which it meets with |rst_setup| to spare. After rst_n rises:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - port
     - first access
   * - link
     - The first cluster whose link_start comes at the 8th or a later rising edge of link_clk after
       rst_n rises. Words before the first link_start are discarded without being counted.
   * - SPI
     - A frame that starts 200 ns or more after rst_n rises. Every register reads its reset value.
   * - output
     - Idle, with out_start and out_data low, until the first crossing closes.

The two reset bits of CONTROL reset the core datapath and the link receiver alone. They are levels,
set and cleared by SPI writes, and a reset acts 8 core cycles after the write that sets its bit takes
effect, so core_clk must run for it to act. Their effect, and the counters that they keep, are
specified in the interface document.

SPI access
==========

SPI runs in mode 0. A frame is 32 bits, most significant first, while spi_cs_n is low: bit 31 is 1
for a write and 0 for a read, bits 30 to 24 hold the register address, and bits 15 to 0 hold the
write data or, in a read, return the register's value. spi_cs_n falls at least half a spi_clk period
before the first rising edge, rises at least half a period after the last, and stays high for at
least 200 ns between frames. A write takes effect within 8 core cycles of its 32nd rising edge, so
core_clk must run for a write to take effect. The register map, the counters and the outcome of
requests that meet are specified in the interface document.

Test mode and scan
==================

Entering test mode
------------------

Test mode is set by an SPI write of 1 to TEST_MODE (address 0x0F), the frame 0x8F000001. The chip
then switches the link, SPI and output registers onto the group clocks, every internal reset comes
from rst_n alone, and the SPI logic takes no further frame. Test mode is left only through rst_n,
which also returns every register to its reset value.

1. Hold rst_n low for at least 100 ns with core_clk running, and raise it.
2. At least 200 ns later, send the frame 0x8F000001 on SPI.
3. Keep core_clk running for at least 8 further core cycles, then stop it low.

rst_n is held high from here to the end of the test.

Chains
------

.. list-table::
   :header-rows: 1
   :widths: 8 12 12 10 34 24

   * - chain
     - scan_in
     - scan_out
     - length
     - shift clocks, first to last cell
     - lockup latch
   * - 0
     - scan_in[0]
     - scan_out[0]
     - |chain0|
     - shift_clk0
     - none
   * - 1
     - scan_in[1]
     - scan_out[1]
     - |chain1|
     - shift_clk0
     - none
   * - 2
     - scan_in[2]
     - scan_out[2]
     - |chain2|
     - shift_clk1, then shift_clk0
     - u_scan_lockup_2
   * - 3
     - scan_in[3]
     - scan_out[3]
     - |chain3|
     - shift_clk1, then shift_clk0
     - u_scan_lockup_3
   * - 4
     - scan_in[4]
     - scan_out[4]
     - |chain4|
     - shift_clk2, then shift_clk1
     - u_scan_lockup_4
   * - 5
     - scan_in[5]
     - scan_out[5]
     - |chain5|
     - shift_clk2
     - none

The chain file of the views (``chains/rockjumper_chains.txt``) lists each chain's cells in shift
order, the first cell next to scan_in, by their names in the netlist. A lockup latch holds a bit
across a change of shift clock and adds no shift step.

Shift
-----

In shift core_clk runs free at 7.2727 ns, and one tester step of 21.8182 ns (45.8 MHz) is three core
pulses. The first pulse of a step clocks group 0 (shift_clk0), the second group 1 and the third
group 2. The chip's phase counter is held at 0 while scan_en is low, so the first core pulse after
scan_en rises is always group 0's.

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - pin
     - tester timing in each step
     - setup margin
     - hold margin
   * - scan_in[c]
     - Applied from 0 to 9 ns after the core_clk rising edge of its chain's first group, and held
       until the same group's edge of the next step.
     - |scan_in_setup|
     - |scan_in_hold|
   * - scan_out[c]
     - Valid from 9 ns before the next edge of its chain's last group until that edge. The chain
       flush simulation strobes it 12.8 ns after the group's edge.
     - |scan_out_setup|
     - |scan_out_hold|
   * - functional inputs
     - Held steady. They are not sampled while shifting.
     -
     -
   * - functional outputs
     - Not strobed.
     -
     -

The margins are the worst slack of the shift mode over the three corners, with the edges taken at
core_clk's pin.

The first group is group c/2 (0, 0, 1, 1, 2, 2 for chains 0 to 5), and the last group is 0 for
chains 0 to 3, 1 for chain 4 and 2 for chain 5 (run 038). The last groups follow the chain table,
since a chain crosses into the next lower group only where the balance of the chains needs it. A load takes |longest_chain| steps, the length of the
longest chain, which is |load_time| at the 21.8182 ns step. In a shorter chain the first bits of each
load pass through to its scan_out.

scan_out shows its chain's last cell whenever test mode is set, so the first bit of an unload is
strobed before the first shift pulse. Outside test mode scan_out is held low.

Changing scan_en and capture
----------------------------

The tester holds core_clk low for at least two core periods before and after every change of
scan_en, and changes scan_en within 9 ns of the last rising edge before the change. scan_en then
has |scan_en_setup| of setup and |scan_en_hold| of hold margin. A pattern
runs as follows:

1. Shift the pattern in with scan_en high, strobing the unload of the previous pattern on scan_out.
2. Stop core_clk low, and after two core periods lower scan_en.
3. After two further core periods, give two core_clk pulses at 7.2727 ns, the launch and the
   capture pulse, which clock every register at core speed.
4. Stop core_clk low, and after two core periods raise scan_en.
5. After two further core periods, strobe the first unload bit on scan_out and start the next
   shift.

The functional inputs are applied before the launch pulse and held through the capture pulse, and
only changed while shifting. The functional outputs are not strobed in capture, and the captured
state is read through scan_out only. The bench run test=scan and the chain flush simulation
(``make scan-flush``) follow this sequence.

Hand-off views
==============

``make views``, run after ``make gds``, writes the views of the final database into
``build/flow/views``:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``rockjumper.gds``
     - the GDS with seal ring and fill that the sign-off judges
   * - ``netlist/rockjumper.v``, ``netlist/rockjumper_power.v``
     - the final netlist, without and with supply connections
   * - ``spef/rockjumper_{slow,typ,fast}.spef``
     - parasitics of each corner, the sign-off's extraction with its capacitance factor
   * - ``sdc/rockjumper_{func,capture,shift}.sdc``
     - the constraints of each mode with propagated clocks, as the sign-off reads them
   * - ``liberty/rockjumper_{slow,typ,fast}.lib``
     - a timing model of the chip in the func mode, one corner at a time
   * - ``lef/rockjumper.lef``
     - abstract with the die outline, the bond pads as pins on TopMetal2 and obstructions
   * - ``pads/rockjumper_pads.csv``
     - every pad in ring order with side, cell, bond pad centre, net and supply
   * - ``chains/rockjumper_chains.txt``
     - the six chains with their ports, clocks, lengths, lockup latches and cells in shift order
   * - ``timing/MODE/CORNER/``
     - setup, hold, recovery and removal summaries, margins at the pins, worst paths and
       electrical checks
   * - ``ir/{func,shift}/``
     - power and static drop on each rail with the place of the worst drop, for each workload

The Liberty model has no arcs to out_start and out_data, which are launched by the divided clock
(half_clk), and its out_clk arcs refer to out_clk itself. The output port's timing is therefore
taken from the timing reports.

Open items
==========

The chip is not signed off. The sign-off of run 038, release 1.5, passes every group but routing.
Routing's ``top_layer`` item counts the 56 signal ports' bond pads on TopMetal2 as signal routing.
The signal nets are routed on Metal2 to Metal5 only, and the bond pad of each port abuts its I/O pad
without a wire, so the item has no effect on integration. It stands in the pending list with the
reason 'tool:'.

The die of run 038, 1945 x 2505 um, is within the die area goal of the outline frozen with the RTL.
Every own check of run 038's final database passes: skew, hold share, the floorplan and scan targets,
the chain flush, the shift workload, the current density (worst ratio 0.924) and the four-state
check.

The capture and shift mode exceptions on rst_n and the strobes rest on the tester rules of the scan
section without an assertion. The rules on scan_en and the functional inputs are asserted in the
testbench.

.. |decap_total| replace:: 900 pF (20,507 x 39.1 fF and 5,008 x 19.6 fF, run 038)
.. |decap_area| replace:: 296,801 um2 (run 038)
.. |switched_cap| replace:: 510 pF (the 101 mW that the sign-off's drop solve draws from the core grid, run 038)
.. |droop| replace:: 57% (run 038)
.. |spare_groups| replace:: 40 (run 038)
.. |spare_cells| replace:: 600 cells, 120 of them tie cells (run 038)
.. |spare_share| replace:: 1.5% of the 38,895 standard cells of the global placement (run 038)
.. |spare_area| replace:: 8,637 um2 (run 038)
.. |die| replace:: 1945 x 2505 um (run 038)
.. |bond_inset| replace:: 105 um (run 038)
.. |func_power| replace:: 128.5 mW (run 038)
.. |func_pad_power| replace:: 27.6 mW (run 038)
.. |func_current| replace:: 84 mA (run 038)
.. |func_drop| replace:: VSS 0.454% (5.44 mV), VDD 0.468% (5.61 mV) (run 038)
.. |shift_power| replace:: 105.6 mW (run 038)
.. |shift_pad_power| replace:: 38.7 mW (run 038)
.. |shift_current| replace:: 56 mA (run 038)
.. |shift_drop| replace:: VSS 0.277% (3.33 mV), VDD 0.300% (3.60 mV) (run 038)
.. |link_setup| replace:: 4.11 ns (run 038)
.. |link_hold| replace:: 0.16 ns (run 038)
.. |out_setup| replace:: 4.26 ns (run 038)
.. |out_hold| replace:: 0.22 ns (run 038)
.. |spi_setup| replace:: 4.15 ns (run 038)
.. |spi_hold| replace:: 0.09 ns (run 038)
.. |miso_setup| replace:: 2.75 ns (run 038)
.. |miso_hold| replace:: 0.87 ns (run 038)
.. |rst_setup| replace:: 4.55 ns (run 038)
.. |chain0| replace:: 1,336 (run 038)
.. |chain1| replace:: 1,336 (run 038)
.. |chain2| replace:: 1,336 (run 038)
.. |chain3| replace:: 1,335 (run 038)
.. |chain4| replace:: 1,336 (run 038)
.. |chain5| replace:: 1,336 (run 038)
.. |longest_chain| replace:: 1,336 (run 038)
.. |scan_in_setup| replace:: 7.77 ns (run 038)
.. |scan_in_hold| replace:: 0.55 ns (run 038)
.. |scan_out_setup| replace:: 2.72 ns (run 038)
.. |scan_out_hold| replace:: 2.61 ns (run 038)
.. |scan_en_setup| replace:: 3.78 ns (run 038)
.. |scan_en_hold| replace:: 0.74 ns (run 038)
.. |load_time| replace:: 29.15 us (run 038)
.. |out_edge| replace:: 3.75, 2.45 and 1.73 ns (run 038)
.. |miso_edge| replace:: 3.16, 2.06 and 1.46 ns (run 038)
.. |func_own_drop| replace:: 101.6 mW in the core and VDD 0.471% (5.65 mV) (run 038)
.. |drop_place| replace:: near (768, 1346) um (run 038)
