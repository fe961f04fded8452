# rockjumper

rockjumper is the overlapping-cluster splitter of a fibre-tracker module, built as a full IHP SG13G2
chip with its own pad ring. Clusters of up to 16 strips arrive on a 16-bit link at 100 MHz, are cut
at up to three valleys into at most four fragments, and leave as 32-bit fragment records, grouped by
bunch crossing and in crossing order, on a 16-bit output port with a 68.75 MHz forwarded clock. The
core runs at 137.5 MHz, with four centroid lanes, a two-port SRAM cluster FIFO and eight single-port
SRAM banks as the ordered buffer. Thresholds and counters are reached over SPI. The chip is signed
off flat as the level `rockjumper`, so the flat timing of the sign-off is the chip's timing.

![rockjumper after routing, run 032: SRAMs outlined, cells coloured by unit, spare groups black](runs/layout.png)

The picture shows run 032's final database (`make picture`, flow/picture.py): the FIFO at the
northwest, the eight banks along the east, the keep-out at the northeast, and the cells coloured by
unit (link receiver red, FIFO logic pink, assembler orange, valley scan yellow, splitter green,
lanes cyan, fragment commit blue, crossbar purple, reader magenta, serializer maroon, SPI brown,
control registers teal, clock control navy, clock tree grey). Decap cells are pale tan and the 40
spare groups black squares on their 160 um grid. The pale strip through the splitter is the global
placer's routability mode spreading the cells under the splitter's prefix-sum bus
(runs/025-base-layers.rst).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the board and test view is in
[doc/integration.rst](doc/integration.rst), and the review findings with the test or run that covers
each are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Release 1.3 is run 032, the sign-off of 23bba80 on a layout whose
routed repair, final stage and GDS were built at db2863f, in a clean clone with the locked limits
beside it. The clone's stages up to detailed routing are run 031's, built from an empty build folder
at a3da0e9; no later commit changes their keys (runs/032-group-match.rst). The release carries the
repairs of five faults of release 1.1:

- a sustained overrun with IDLE_LIMIT 0 froze the ordered buffer's window and stored clusters of
  crossing n + 256 in crossing n. The window now follows the newest crossing N, dropped ones
  included, and closes crossings R to min(H, N - L) (2e3f4fa; test=overrun);
- above L = 32 late crossings pushed the newest crossing out of the window, and at L = 63 one late
  crossing stopped the buffer. A cluster ahead of the window while crossing R is open now waits at
  the assembler until the window has followed it, a restart places R L - 1 below the new crossing
  for every L, and while the buffer is empty a cluster waits for the clusters before it (2e3f4fa,
  a3da0e9; test=late, reference model and Murphi models);
- the RTL handed records to half_clk one out_clk period earlier than the netlist. crossing_reader now
  publishes its record pointer only where half_clk falls (2e3f4fa; test=directed expects the first
  record 448 core cycles after a known close, and passed on the RTL and both netlists);
- CORE_RESET and LINK_RESET could step the counters that they keep. The reset bits now act 8 core
  cycles after they are set, behind masks of every kept counter (2e3f4fa; `make
  check-reset-crossings`, in CI);
- the SPI inputs were constrained 40 ns after the rising edge of spi_clk instead of 90 ns, and the
  locked limits now require [0, 90] ns. func.sdc times them so, bounds spi_cs_n to spi_miso by the
  frame rule (10 ns) and checks the frame reset's release at the first falling edge (2e3f4fa,
  f29301b; the bench asserts the frame rule).

Release 1.2 (run 031) laid these out, but its group trees drifted apart after routing and core_clk
spread 0.745 ns (0.6 ns allowed). Each round of the routed repair now starts from the routed
extraction and takes balance buffers out of the later group trees (db2863f). In run 032 the three
group means read 3.226, 3.129 and 3.170 ns on the final database, and core_clk spreads 0.351 ns.

The sign-off of release 1.3 ended with

    SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

Every timing, electrical, power, drop, DRC, LVS, crossing, clock, function and fault item passed,
mutants 28 of 30 (18 of 20 control). The open item is `top_layer`, which counts the bond-pad pins of
the 56 signal ports on TopMetal2 as signal routing. No signal net has a wire or via above Metal5,
which `flow/check_targets.py` checks on the final database, and each bond pad abuts its I/O pad
without a wire (runs/021-top-layer.rst). It stands in signoff/pending with the reason 'tool:'. `make
final-checks` passed every check on run 032's final database: skew, hold share, floorplan and scan
targets, chain flush, shift workload, current density and the four-state check. `make views` then
wrote the 61 hand-off views of run 032's build, from which doc/integration.rst takes its port
margins, power, drop, chain and pad figures.

Release 1.1 adds decap cells (25,496, 900 pF) and 40 spare groups (600 cells) to the base layers,
a current-density check of the grid (`make check-em`), the own checks as planted faults of the
sign-off, and implementation with the standard-cell Liberty that the sign-off reads (runs/027 to 029).

**RTL freeze.** The RTL was frozen at ab2045c. One change followed, for the run 016 report's worst
path: the next read index of the ordered buffer is a register of its own (4f44c5f). Release 1.2
changes fragment_commit, cluster_assembler, crossing_reader, clock_control, link_receiver,
control_registers and rockjumper_core for the five faults above (2e3f4fa, a3da0e9), and release 1.3
changes no RTL.

Figures come from run 032 (runs/032-group-match.rst, runs/signoff.csv) where the row says so, and
otherwise from run 024, release 1.0 (runs/024-release.rst).

| target (specification) | measured | source |
|---|---|---|
| setup at the slow corner, 5% OCV, 0.22 ns uncertainty, every mode | run 032: func +0.098 ns, capture +0.098 ns, shift +0.098 ns (slow); +1.56 / +1.56 / +2.60 ns typical; +2.08 / +2.08 / +2.99 ns fast | sign-off |
| hold in every mode at the slow and fast corners | run 032: +0.097 ns slow, +0.052 ns typical, +0.034 ns fast (worst of the three modes) | sign-off |
| recovery and removal | run 032: met in every mode and corner (the sign-off's slack group) | sign-off |
| skew 0.6 ns per domain and per shift group | run 032, slow corner: core_clk 0.351 ns (func and capture), shift groups 0.131 to 0.249 ns; fast corner 0.224 ns at most. Sign-off port skew: shift_clk0 0.570 ns (0.655 allowed), capture 0.084 ns (0.5 allowed) | `make final-checks`, sign-off |
| hold buffers under 8% of cell area, both modes | run 032: 2.35% routed (1,310 delay cells, 21,392 of 910,401 um2; decap, filler and spare cells left out of the area) | `make check-hold-share` |
| slew, capacitance, fanout | run 032: met in every mode and corner | sign-off |
| about 31,000 cells (NUM_LANES 3 to 6, nearest) | run 032: 34,595 logic cells and 43,853 synthesized cells by the sign-off's counts, cell area 919,037 um2 routed; NUM_LANES = 4 against 39,725 / 35,568 / 35,638 cells for 3 / 5 / 6 lanes at the first synthesis | sign-off; first synthesis |
| core 1.5 times as tall as wide at 53% | core 1189.4 x 1784.2 um (aspect 1.500), 53.0% at the floorplan (ce647f3) | `flow/check_targets.py` |
| 76 pads, sides as planned | die 1945 x 2505 um (4.872 mm2, goal met); west 23, east 22, south 15, north 16 | `flow/check_targets.py`, `make views` |
| link rate of the sustained workload at least 99% | run 032: 100% | sign-off bench |
| six chains within 5%, crossings through lockup latches | run 032: 1,315 to 1,316 cells; flush, capture and unload pass at 0 and 9 ns on the routed netlist; gate-level runs 24 of 24 | `make scan-flush-final`, sign-off |
| static drop 1.6% per rail at each workload's own power | run 032: func workload 125.1 mW, worst 0.487% (5.85 mV); shift 104.3 mW, 50.4% of chain flops toggling per pulse, 0.319% VDD, 0.279% VSS | sign-off, `make ir-shift` |
| DRC and LVS clean, with seal ring and fill | run 032: both pass, density included, with the decap and spare cells | sign-off |
| grid current density at 1.25 times the power (no target of the specification; the kit's limits at 105 C) | run 032: Metal1 ratio 0.650 (functional workload), 0.404 (shift) | `make check-em` |
| signals on Metal1 to Metal5 | no signal wire or via above Metal5 on the final database; the sign-off counts the 56 port pins on the bond pads | `flow/check_targets.py`, run 021 |
| mutants 85% (control 70%), coverage 90% | run 032: 28 of 30 (18 of 20 control); lines 100%, branches 99.7% | sign-off |

What is closed:
- specification, interface, integration notes and review table; bit-exact Python reference model;
  Murphi models of the ordered buffer (`make model`, outside CI);
- RTL of every unit at full size with the five repairs above; the self-checking testbench (12 runs),
  coverage, mutants, the four-state check and the reset-crossing check pass. The directed run gained
  full-scale clusters of 12 to 15 strips after release 1.3; bench, coverage and mutants passed on
  5a3bb19 (`signoff run --only bench,coverage,mutants`, 28 of 30 and 18 of 20);
- placement, clock trees, global and detailed routing, the routed repair stage with the group trees
  matched after routing, the final stage's antenna step, GDS with seal ring and fill; every sign-off
  item in run 032 but `top_layer`;
- decap cells placed ahead of detailed routing (25,487, 296,756 um2), which routed with no DRC
  marker, and 40 spare groups kept out of the chains and the repair;
- every own check of `make final-checks` on run 032's final database: skew, hold share, floorplan
  and scan targets, chain flush, shift workload (0.319% VDD, 0.279% VSS at 104.3 mW), current
  density and the four-state check.

What is open:
- a kept link-domain counter can still miss or take one event when link_clk starts within the 8
  core cycles between a reset bit's write and its action, before the mask's synchronizer has seen
  a link_clk edge;
- the check of mutant 108 (a restart as the reader passes) meets the one cycle that tells it apart
  on the bench's seed only; other clock phases may miss it;
- four drawn mutants survive the bench (run 032 and later runs of the same draw). Three change no
  port by the following reasoning, which the sign-off's proof did not settle within its time: mutant
  0 sticks bit 14 of the first partial sum of a moment prefix, block[i] + block[3], which is at most
  13,770 + 1,530 = 15,300 for 8-bit strips; mutant 19 drops the reset of t2_share, which loads only
  with t2_valid; mutant 109 inverts frame_write's output, so the register toggles on each spi_clk
  edge after bit 7 and reads its loaded value again at bit 31, 23 edges later. Mutant 96 moves group
  1's shift pulse from phase 1 to phase 0; the RTL has no scan chains and no port of it shows the
  phase, so the bench cannot tell it apart;
- `top_layer` of the sign-off, a fault of the item ('tool:', above);
- the capture and shift exceptions on rst_n and the strobes rest on the tester rules without an
  assertion. The rules on scan_en and on the functional inputs are asserted in the testbench;
- the three-lane tests of the review table (M2, M5) cannot run, since NUM_LANES is a package constant;
- the global route's antenna repair inserts jumpers only, since this OpenROAD version aborts its
  reroute after diodes (GRT-0183); the diodes come from the rounds after detailed routing, and a net
  that they cannot clear is cut by a buffer in the final stage;
- the clock tree stage still balances the group trees on placement estimates, with group 1's gate
  driving the long wire to its tree's root; the routed repair can only take balance buffers out, so
  a group that came out late with no buffer to spare would stay late;
- dynamic drop and signal-net electromigration are not analysed; the kit's current-density limits
  hold for 105 C, not 125 C, and it gives no rating for the supply pads.

## Releases

Releases are named by commit. Each was built by `make signoff THREADS=8` in a clean clone. The
builds of 1.0, of 1.1 at 969dd10 and of 1.2 started from an empty build folder; release 1.2's clone
was brought from a3da0e9 to caf367f after detailed routing, which changed no key of the stages built.
Release 1.3 was built by `make gds` at db2863f on release 1.2's stages up to detailed routing, whose
keys db2863f leaves unchanged, and signed off at 23bba80, which changes only the replay bench and the
pending list; `make final-checks` passed at db2863f and again at d5b7b3d on the same final database. The first build of 1.1, at
3e9adba, reused the stages up to detailed routing that its clone had built for the previous commit,
whose keys are unchanged, and release 1.1 at b258886 reused run 028's stages up to placement in the
same way. The views of 1.0, of 1.1 at b258886 and of 1.3 came from `make views` on their builds.

| release | commit | sign-off run | last line of the sign-off | what changed |
|---|---|---|---|---|
| 1.0 | 322b45b | run 024, 2026-12-23 | SIGNOFF OPEN rockjumper (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record | first full release |
| 1.1, first build | 3e9adba | run 026, 2026-12-24 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | decap cells and spare groups in the base layers, the grid's current-density check, own checks as sign-off faults, the flow on the sign-off's standard-cell Liberty, the row under the keep-out, the ungated registers' delay matched on the routed trees; the current-density check failed |
| 1.1, second build | 969dd10 | run 027, 2026-12-24 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | every rail beside a bank or the FIFO joined to the grid; the current-density check passes, the skew check fails on core_clk's falling edge in the capture mode |
| 1.1 | b258886 | run 029, 2026-12-25 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | two buffers ahead of the SPI output register's clock inverter (f396a7b); every own check passes |
| 1.2 | caf367f | run 031, 2026-12-25 | SIGNOFF FAIL rockjumper (not signed off): 28 passed; failed: faults; open: routing; not applicable: frozen, rebuilt, levels, record | the five repairs (window, late crossings, hand-over, reset masks, SPI window), the final stage's antenna step, the routed repair's retries; own skew check fails (0.745 ns) |
| 1.3 | 23bba80 | run 032, 2026-12-25 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | the group trees matched on the routed extraction (db2863f); every own check passes |

The chip is not signed off, for this row of signoff/pending:

| row | figure | cause |
|---|---|---|
| rockjumper:routing:top_layer | 56 nets above Metal5, each the port pin on its bond pad on TopMetal2 | 'tool:': the item counts the bond-pad pins as routing; no signal wire or via lies above Metal5 |

## Building and testing

The test command, which `.ci/run` calls, is

    make -j3 ci

It runs `signoff run signoff/rockjumper.toml --only lock,design,bench,coverage,mutants`, the flow
through detailed placement (`make ci-flow`), the constraint check of every mode on the placed
database, the early sign-off run on it (`signoff run --early`), the floorplan and scan target check
(`flow/check_targets.py`), the chain flush simulation (`make scan-flush`) and the four-state check
(`make xcheck`), and the reset-crossing check of the kept counters (`make check-reset-crossings`). With
an empty HOME, `.ci/run` passed from a clean clone of f804b42 in 6 minutes.

Flow stages: `make synth`, `floorplan`, `scan`, `pdn`, `global_place`, `place`, `cts`,
`global_route`, `detail_route`, `eco` (the routed repair), `final` and `gds`. Each saves a database
under build/flow/ and reruns only when the content of its inputs changes. `THREADS=N` pins the thread
count, which is part of every stage's key. It is 8 unless given, as in the release runs. `make
signoff` builds the GDS, runs the whole sign-off with `--record` and then `make final-checks` (skew,
hold share and the floorplan and scan targets on the final database, the chain flush on the routed
netlist, the shift workload's drop, the grid's current density and the four-state check). `make
views` then writes the hand-off views under build/flow/views, and `make picture` the layout picture.
These targets, and each own check of the final database, read the thread count that the final stage
was built with and never rebuild a stage; asked for another count, they stop with a message. Own
checks: `make check-skew` and `make check-hold-share` (on CHECK_DB), `make check-targets-final`,
`make ir-shift` (the shift workload's drop), `make check-em` (current density, after the sign-off),
`make check-em-case` (the current-density check on its hand-written cases), `make scan-flush`, `make
xcheck`. `make timing-kit-liberty` times the final database with the kit's newer standard-cell
Liberty as a what-if. `make model` runs the Murphi models (rumur), and `python3 -m unittest discover
-s model` the reference model's tests.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, rumur for
`make model`, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' IHP platform in
`$FLOW_HOME` (bond pad view, RC values and the standard-cell Liberty that the sign-off reads, all read
at run time).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rockjumper` is the padded top, `rockjumper_core` the core |
| tb/ | top-level testbench |
| model/ | Python reference model and its tests; Murphi models and their Makefile |
| tests/ | directed cases for the model and the current-density check (cases/), chain simulation (scan/), four-state check (xcheck/), shift-workload activity (power/), planted faults of the sign-off's fault group (faults/) |
| constraints/ | SDC for the func, capture and shift modes |
| flow/ | synthesis, floorplan, pads, macros, scan, power grid, placement, clock tree, routing, repair, final and GDS scripts, stage settings, checks |
| mk/ | make targets of the own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | table of runs, a record of each run that decided something, and the sign-off figures |
