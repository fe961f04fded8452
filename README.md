# rockjumper

rockjumper is the overlapping-cluster splitter of a fibre-tracker module, built as a full IHP SG13G2
chip with its own pad ring. Clusters of up to 16 strips arrive on a 16-bit link at 100 MHz, are cut
at up to three valleys into at most four fragments, and leave as 32-bit fragment records, grouped by
bunch crossing and in crossing order, on a 16-bit output port with a 68.75 MHz forwarded clock. The
core runs at 137.5 MHz, with four centroid lanes, a two-port SRAM cluster FIFO and eight single-port
SRAM banks as the ordered buffer. Thresholds and counters are reached over SPI. The chip is signed
off flat as the level `rockjumper`, so the flat timing of the sign-off is the chip's timing.

![rockjumper after routing, run 039: SRAMs outlined, cells coloured by unit, spare groups black](runs/layout.png)

The picture shows run 039's final database (`make picture`, flow/picture.py): the FIFO at the
northwest, the eight banks along the east, the keep-out at the northeast, and the cells coloured by
unit (link receiver red, FIFO logic pink, assembler orange, valley scan yellow, splitter green,
lanes cyan, fragment commit blue, crossbar purple, reader magenta, serializer maroon, SPI brown,
control registers teal, clock control navy, clock tree grey). Decap cells are pale tan and the 40
spare groups black squares on their 160 um grid.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the board and test view is in
[doc/integration.rst](doc/integration.rst), and the review findings with the test or run that covers
each are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**, and only `top_layer`, a fault of that item, stands between it and
a pass. Release 1.6 is run 039, built by `make gds THREADS=8` in the working checkout from an empty
build folder at the content of e8bc7f4 and signed off by `make signoff THREADS=8` at 59e526a, which
changes only the plan (runs/039-wide-spacing.rst). Its sign-off ended with

    SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record

Every timing, electrical, power, drop, DRC, LVS, crossing, clock, antenna, function, goal and fault
item passed: bench (12 runs), coverage (lines and branches 100%), mutants 27 of 30 (16 of 20
control), the gate-level runs and the die area goal. The open item is listed in signoff/pending with
its cause. `make final-checks` passed every check on the same database (core_clk skew 0.506 ns, hold share
2.29%, current-density ratio 0.913; runs/039-wide-spacing.rst); the table's rows for those checks
still give run 038's figures.

Release 1.6 repairs the power grid's TopMetal2 spacing. The core ring's two TopMetal2 sides were 4 um
apart over 1,220 um on the north and south, and four pad straps beside the ring's corners 2.0 to
2.34 um from a neighbour over about 62 um, against the 5 um of the kit's rule TM2.bR (SG13G2 layout
rules, 5.25 TopMetal2) beside a line wider than 5 um over a run of more than 50 um. The ring's spacing
is now 5 um and the pad straps and carried straps keep the rule (e8bc7f4). The sign-off's DRC does
not report this rule, and neither does the kit's deck, which runs it with shielding; `make
check-wide-spacing` (flow/check_wide_spacing.py, in `make final-checks`) runs the kit's derivation
without shielding on the GDS and found none in run 039, against six on the grid before the repair.

Release 1.4 repaired four faults of release 1.3, and release 1.5 is their first layout to pass every
item but `top_layer`:

- above L = 32 a cluster ahead of the window was dropped while the reader was sending a crossing,
  since a closed crossing R was taken for an overrun of the port. A cluster ahead of the window now
  waits whatever the state of R and raises N at once, and goes on to be dropped only while the
  cluster FIFO holds 232 or more entries, so an overrun still drops at the window and never in the
  FIFO (eabf766; test=overload runs the jumps of the fault report and test=late the bound);
- at large L, crossings that follow each other closely were held one by one, each passing the
  pipeline twice. Every cluster is now judged at its issue, closing follows N in the cycle of its
  raise, and the reader waits at a crossing into which an accepted cluster is still to be stored
  (eabf766, 175a963; test=overrun runs 1000 crossings at L = 63 and markers alone at L = 63, 62, 58
  and 56, test=directed a late cluster on its way when its crossing closes);
- a run of stale clusters was taken at one cluster per pass through the pipeline. The verdict at the
  issue drops a stale cluster and judges the next one two cycles later (eabf766; test=window);
- a reset bit could step a kept link counter when link_clk started just before the reset acted. The
  repair and drop events now pass two kept link_clk stages before the mask (e8aff16; `make
  check-reset-crossings`, in CI, fails on release 1.3's RTL with 3 paths).

Each of these bench phases failed on release 1.3's RTL and passes on 1.4's and 1.5's. The link rules
and the plan's throughput section give the bound that the window of 64 crossings and the FIFO of 256
entries set: traffic that makes clusters wait is taken without a drop exactly while the FIFO holds
fewer than 232 entries. For the sustained workload at L = 63 that is a crossing sent up to 12
crossings early; 13 drops two clusters at the window (test=late).

Release 1.4 (run 033) missed the die area goal by 0.6% and failed the own current-density check.
Release 1.5 carries these changes, found on runs 034 to 037:

- synthesis maps the logic outside fragment_commit's register cones with ABC's area mapper
  (d65215f), so the standard cells take 630,515 um2 and the die 1945 x 2505 um (4.872 mm2 against
  the 4.873 mm2 goal);
- the TopMetal2 straps that ended short of the east or west ring are carried on to it, except
  across the keep-out (d65215f, 2f65be0);
- each test-mode reset bypass is a library mux (d06e671, review table G5). The synthesized bypass had
  a static hazard, so the write that set the test-mode register cleared it again and the chain flush
  failed in every chain (run 034). The reset-crossing check reads the mux as its ternary (4191f33);
- the routed repair buffers each SRAM output over 57.6 fF next to its pin (57a2dc9) and leaves out
  buffer removal, which crashed OpenROAD (ef2de1d);
- the idle comparison of fragment_commit is registered, and IDLE_LIMIT is stored a cycle ahead of
  the other registers, so that a write still acts in the same cycle (05a14d0, e161c16). Run 036
  missed setup by 0.795 ns on that path;
- shift.sdc times each scan_out against the group in which its chain ends, found from the chain's
  lockup latch (09ff4de, with flow/check_targets.py in fdea130), and func.sdc bounds every scan input
  path by the shift period (0170fe0);
- Metal4 takes the gap fill of Metal2 and Metal3 (159d57d), since a window of run 037 held 24.8% of
  Metal4 and fill against 25%.

Release 1.1 added decap cells (25,515 in release 1.5, 297k um2) and 40 spare groups (600 cells) to
the base layers, a current-density check of the grid (`make check-em`), the own checks as planted
faults of the sign-off, and implementation with the standard-cell Liberty that the sign-off reads.

**RTL freeze.** The RTL was frozen at ab2045c. Later changes are the repairs of releases 1.2 and 1.4
(2e3f4fa, a3da0e9; eabf766, 175a963, e8aff16), the next read index of the ordered buffer as a
register of its own (4f44c5f), the test-mode reset bypasses as library muxes (d06e671) and the
registered idle comparison (05a14d0, e161c16).

Figures come from run 039 at 59e526a (runs/039-wide-spacing.rst, runs/signoff.csv) or run 038 at 302b5c7
(runs/038-release.rst) where the row says so,
and otherwise from run 024, release 1.0 (runs/024-release.rst).

| target (specification) | measured | source |
|---|---|---|
| setup at the slow corner, 5% OCV, 0.22 ns uncertainty, every mode | run 039: func +0.241 ns, capture +0.241 ns, shift +0.307 ns (slow); +1.58 / +1.58 / +2.54 ns typical; +2.15 / +2.15 / +2.96 ns fast | sign-off |
| hold in every mode at the slow and fast corners | run 039: +0.127 ns slow, +0.094 ns typical, +0.010 ns fast (worst of the three modes) | sign-off |
| recovery and removal | run 039: met in every mode and corner (the sign-off's slack group) | sign-off |
| skew 0.6 ns per domain and per shift group | run 038, slow corner: core_clk 0.584 ns (func and capture), group trees 0.178 to 0.418 ns. Sign-off port skew: shift_clk0 0.614 ns, shift_clk2 0.570 ns (0.655 allowed), capture 0.065 ns (0.5 allowed) | `make final-checks`, sign-off |
| hold buffers under 8% of cell area, both modes | run 038: 2.19% routed (1,224 delay cells, 19,987 of 914,621 um2) | `make check-hold-share` |
| slew, capacitance, fanout | run 039: met in every mode and corner | sign-off |
| about 31,000 cells (NUM_LANES 3 to 6, nearest) | run 039: 42,624 synthesized cells by the sign-off's count (45,886 in release 1.4, 43,853 in release 1.3), cell area 924,587 um2 routed; NUM_LANES = 4 against 39,725 / 35,568 / 35,638 cells for 3 / 5 / 6 lanes at the first synthesis | sign-off; first synthesis |
| core 1.5 times as tall as wide at 53% | run 038: core 1188.5 x 1784.2 um at the floorplan | `flow/check_targets.py` |
| 76 pads, sides as planned | run 038: die 1945 x 2505 um (4.872 mm2, goal 4.873 mm2); west 23, east 22, south 15, north 16 | `flow/check_targets.py`, sign-off |
| link rate of the sustained workload at least 99% | run 039: 100% | sign-off bench |
| six chains within 5%, crossings through lockup latches | run 038: 1,335 to 1,336 cells, chain 5 within group 2; flush, capture and unload pass at 0 and 9 ns on the routed netlist | `make scan-flush-final` |
| static drop 1.6% per rail at each workload's own power | run 039: func workload 128.5 mW, worst 0.468% (5.61 mV, VDD), 0.455% (5.46 mV, VSS); run 038: shift 105.6 mW, 50.4% of chain flops toggling per pulse, 0.300% VDD, 0.277% VSS | sign-off, `make ir-shift` |
| DRC and LVS clean, with seal ring and fill | run 039: both pass, density included; TopMetal2 wide-line spacing (TM2.bR) 0 findings | sign-off, `make check-wide-spacing` |
| grid current density at 1.25 times the power (no target of the specification; the kit's limits at 105 C) | run 038: worst ratio 0.924 on VDD Metal1 next to the keep-out (functional workload), 0.594 (shift); passes | `make check-em` |
| signals on Metal1 to Metal5 | no signal wire or via above Metal5 on the final database; the sign-off counts the 56 port pins on the bond pads | `flow/check_targets.py`, run 021 |
| mutants 85% (control 70%), coverage 90% | run 039: 27 of 30 (16 of 20 control); lines 100%, branches 100% | sign-off |

What is closed:
- specification, interface, integration notes and review table; bit-exact Python reference model;
  Murphi models of the ordered buffer (`make model`, outside CI);
- RTL of every unit at full size with the repairs of releases 1.2 and 1.4; the self-checking
  testbench (12 runs), the four-state check and the reset-crossing check pass;
- placement, clock trees, global and detailed routing, the routed repair stage, the final stage's
  antenna step, GDS with seal ring and fill; every item of the sign-off of run 039 but `top_layer`; the
  TopMetal2 wide-line spacing of the kit's rule TM2.bR on the final GDS;
- decap cells placed ahead of detailed routing and 40 spare groups kept out of the chains and the
  repair.

What is open:
- `top_layer` of the sign-off, a fault of the item: it counts the bond-pad pins of the 56 signal
  ports on TopMetal2 as signal routing ('tool:'; no signal net has a wire or via above Metal5, which
  `flow/check_targets.py` checks, runs/021-top-layer.rst);
- the grid's current density next to the north-east keep-out depends on the placement: ratio 0.924
  in run 038 on VDD Metal1 at (1565.7, 1899.6) um, 1.184 in run 033. The rows between the keep-out
  and the top bank are fed from the ends of straps that the keep-out cuts;
- seven drawn mutants survive the bench in the sign-off of run 039, on the RTL of release 1.5: 0, 7,
  20, 91, 96, 100 and 109. Mutant 91 survives for the first time: it sticks '~empty' at 1 in the
  logic of fragment_commit's emptying (rtl/fragment_commit.sv line 376). Run 038's control
  draw caught 17 of 20 and its survivors did not include mutant 91; run 039's set mutant 90 aside and
  caught 16 of 20. Why the two differ on the same RTL, and whether mutant 91 changes a port, has not been examined, and no test has been added
  for it. Of the other six, five change no port by the
  following reasoning, which the sign-off's proof did not settle: mutant 0 sticks bit 14 of the
  first partial sum of a moment prefix, which is at most 15,300 for 8-bit strips; mutant 7 drops the
  reset of the FIFO's read-ahead slots, each written before the count of stored entries lets it be
  read; mutant 20 drops the reset of t2_share, which loads only with t2_valid; mutant 100 makes every
  entry of fragment_commit's pending queue live, so free entries take lowest-crossing updates, which
  the push of an entry overwrites; mutant 109 inverts frame_write's output, so the register toggles
  on each spi_clk edge after bit 7 and reads its loaded value again at bit 31. Mutant 96 moves group
  1's shift pulse from phase 1 to phase 0; the RTL has no scan chains and no port of it shows the
  phase. The draw follows the RTL, so these numbers differ from release 1.4's (0, 7, 19, 99, 108
  and 96);
- the capture and shift exceptions on rst_n and the strobes rest on the tester rules without an
  assertion. The rules on scan_en and on the functional inputs are asserted in the testbench;
- the three-lane tests of the review table (M2, M5) cannot run, since NUM_LANES is a package constant;
- the global route's antenna repair inserts jumpers only, since this OpenROAD version aborts its
  reroute after diodes (GRT-0183); the diodes come from the rounds after detailed routing, and a net
  that they cannot clear is cut by a buffer in the final stage;
- the clock tree stage still balances the group trees on placement estimates; the routed repair can
  only take balance buffers out, so a group that came out late with no buffer to spare would stay
  late. core_clk's spread is 0.584 ns in run 038 against 0.6 ns;
- the kit's deck with its recommended rules marks 933 places at the bond pads under its pad exit-length
  rules Pad.fR_M2 to Pad.fR_TM2 on the pdn stage's layout (runs/039-wide-spacing.rst); the sign-off's
  DRC passes, and these markers have not been examined;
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
same way. Release 1.4 was built from an empty build folder at 175a963 with the link receiver
that 5dcec80 commits (a comment differs from e8aff16), and later commits change no stage key. Release 1.5
was built from an empty build folder in a clone of 09ff4de, which was stopped during detailed
routing; 0170fe0 changed func.sdc, and the stages from global placement on were built again at that
commit on the same stages up to the grid, whose keys are unchanged. The GDS stage was stopped during
fill, and `make signoff` at 302b5c7 built it again with the Metal4 gap fill of 159d57d. Later
commits change no stage key. The views of 1.0, of 1.1 at b258886, of 1.3, of 1.4 and of 1.5 came
from `make views` on their builds. Release 1.6 was built in the working checkout from an empty build
folder at the content of e8bc7f4 and signed off at 59e526a; no views were written for it.

| release | commit | sign-off run | last line of the sign-off | what changed |
|---|---|---|---|---|
| 1.0 | 322b45b | run 024, 2026-12-23 | SIGNOFF OPEN rockjumper (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record | first full release |
| 1.1, first build | 3e9adba | run 026, 2026-12-24 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | decap cells and spare groups in the base layers, the grid's current-density check, own checks as sign-off faults, the flow on the sign-off's standard-cell Liberty, the row under the keep-out, the ungated registers' delay matched on the routed trees; the current-density check failed |
| 1.1, second build | 969dd10 | run 027, 2026-12-24 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | every rail beside a bank or the FIFO joined to the grid; the current-density check passes, the skew check fails on core_clk's falling edge in the capture mode |
| 1.1 | b258886 | run 029, 2026-12-25 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | two buffers ahead of the SPI output register's clock inverter (f396a7b); every own check passes |
| 1.2 | caf367f | run 031, 2026-12-25 | SIGNOFF FAIL rockjumper (not signed off): 28 passed; failed: faults; open: routing; not applicable: frozen, rebuilt, levels, record | the five repairs (window, late crossings, hand-over, reset masks, SPI window), the final stage's antenna step, the routed repair's retries; own skew check fails (0.745 ns) |
| 1.3 | 23bba80 | run 032, 2026-12-25 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | the group trees matched on the routed extraction (db2863f); every own check passes |
| 1.4 | e3a0902 | run 033, 2026-12-26 | SIGNOFF OPEN rockjumper (not signed off): 28 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, record | the window verdict at the issue with the reader's wait at a crossing with a store to come and the ahead wait up to the FIFO bound, the event stages ahead of the link counter mask (eabf766, 175a963, e8aff16); die area goal in pending; own current-density check fails |
| 1.5 | 302b5c7 | run 038, 2026-12-26 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | ABC's area mapper outside fragment_commit (die area goal met), straps carried to the rings, test-mode reset bypasses as library muxes, SRAM outputs buffered in the routed repair, the registered idle comparison, scan port timing from the stitched chains, Metal4 gap fill; every own check passes |
| 1.6 | 59e526a | run 039, 2026-12-27 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | the core ring 5 um apart and the pad straps keeping the kit's TopMetal2 wide-line spacing (TM2.bR), with its own check on the GDS |

The chip is not signed off. signoff/pending holds one row, the only item open in release 1.6's sign-off:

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
(`make xcheck`), the reset-crossing check of the kept counters (`make check-reset-crossings`) and the
TopMetal2 wide-line spacing check on its hand-written cases (`make check-wide-spacing-case`). With an
empty HOME, `.ci/run` passed from a clean clone of 59e526a in 1,556 s, run beside a sign-off.

Flow stages: `make synth`, `floorplan`, `scan`, `pdn`, `global_place`, `place`, `cts`,
`global_route`, `detail_route`, `eco` (the routed repair), `final` and `gds`. Each saves a database
under build/flow/ and reruns only when the content of its inputs changes. `THREADS=N` pins the thread
count, which is part of every stage's key. It is 8 unless given, as in the release runs. `make
signoff` builds the GDS, runs the whole sign-off with `--record` and then `make final-checks` (skew,
hold share and the floorplan and scan targets on the final database, the chain flush on the routed
netlist, the shift workload's drop, the grid's current density, the TopMetal2 wide-line spacing on the
GDS and the four-state check). `make
views` then writes the hand-off views under build/flow/views, and `make picture` the layout picture.
These targets, and each own check of the final database, read the thread count that the final stage
was built with and never rebuild a stage; asked for another count, they stop with a message. Own
checks: `make check-skew` and `make check-hold-share` (on CHECK_DB), `make check-targets-final`,
`make ir-shift` (the shift workload's drop), `make check-em` (current density, after the sign-off),
`make check-em-case` (the current-density check on its hand-written cases), `make check-wide-spacing`
(the kit's rule TM2.bR on the final GDS, which the kit's deck does not report) and `make
check-wide-spacing-case` (its hand-written cases), `make scan-flush`, `make xcheck`. `make timing-kit-liberty` times the final database with the kit's newer standard-cell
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
| tests/ | directed cases for the model, the current-density check and the wide-line spacing check (cases/), chain simulation (scan/), four-state check (xcheck/), shift-workload activity (power/), planted faults of the sign-off's fault group (faults/) |
| constraints/ | SDC for the func, capture and shift modes |
| flow/ | synthesis, floorplan, pads, macros, scan, power grid, placement, clock tree, routing, repair, final and GDS scripts, stage settings, checks |
| mk/ | make targets of the own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | table of runs, a record of each run that decided something, and the sign-off figures |
