# rockjumper

rockjumper is the overlapping-cluster splitter of a fibre-tracker module, built as a full IHP SG13G2
chip with its own pad ring. Clusters of up to 16 strips arrive on a 16-bit link at 100 MHz, are cut
at up to three valleys into at most four fragments, and leave as 32-bit fragment records, grouped by
bunch crossing and in crossing order, on a 16-bit output port with a 68.75 MHz forwarded clock. The
core runs at 137.5 MHz, with four centroid lanes, a two-port SRAM cluster FIFO and eight single-port
SRAM banks as the ordered buffer. Thresholds and counters are reached over SPI. The chip is signed
off flat as the level `rockjumper`, so the flat timing of the sign-off is the chip's timing.

![rockjumper after routing, run 033: SRAMs outlined, cells coloured by unit, spare groups black](runs/layout.png)

The picture shows run 033's final database (`make picture`, flow/picture.py): the FIFO at the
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

The design is **not signed off**. Release 1.4 is run 033, built by `make gds THREADS=8` from an
empty build folder in a clean clone of 175a963 (with the link receiver that 5dcec80 commits), with
the locked limits beside it, and signed off at e3a0902 (runs/033-window-issue.rst). It repairs four
faults of release 1.3:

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

Each of the new bench phases failed on release 1.3's RTL and passes on 1.4's. The link rules and the
plan's throughput section give the bound that the window of 64 crossings and the FIFO of 256 entries
set: traffic that makes clusters wait is taken without a drop exactly while the FIFO holds fewer than
232 entries. For the sustained workload at L = 63 that is a crossing sent up to 12 crossings early;
13 drops two clusters at the window (test=late).

The sign-off of release 1.4, at e3a0902, ended with

    SIGNOFF OPEN rockjumper (not signed off): 28 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, record

Every timing, electrical, power, drop, DRC, LVS, crossing, clock, antenna, function and fault item
passed: bench (12 runs), coverage (lines and branches 100%), mutants 27 of 30 (17 of 20 control) and
the gate-level runs. Three earlier sign-offs of the same database did not count: at d2d6a93 the
design check counted 17 bench runs (at most 12) and the coverage build failed in the assembler, and
at 1558293 and aeaa43a out-of-memory kills stopped the routing check and the bench builds, since the
bench's main initial block had grown to one coroutine of 243 MB of C++; a04d749 and e3a0902 mend
both (runs/033-window-issue.rst).

The window repair's queue adds 16.7k um2 of logic, so the core at 53% grows to 1199.0 x 1799.3 um
and the die to 1945 x 2520 um, 0.6% above the die area goal frozen with the RTL;
for release 1.4 that goal stood in signoff/pending with its cause, next to `top_layer`, which counts the bond-pad
pins of the 56 signal ports on TopMetal2 as signal routing ('tool:'; no signal net has a wire or via
above Metal5, which `flow/check_targets.py` checks, runs/021-top-layer.rst). `make final-checks`
on run 033 passed skew, hold share, floorplan and scan targets, chain flush and the shift workload.
Its four-state check could not compile a bench that named a register the repair removed; after
1755934 `make xcheck` passes. It failed the current-density check: 0.33 mA on a 0.28 um piece of
Metal1 on VSS in the row above bank 7, ratio 1.184 at 1.25 times the functional workload's power.
`make views` on run 033 wrote the timing, chain, pad, Liberty, LEF, SDC, SPEF, netlist, GDS, IR,
spare and current-density views and then stopped on the current-density check's failure, so its
manifest was not written. doc/integration.rst takes its figures from these views, the own checks and
the sign-off of run 033.

**Since release 1.4.** Run 034 (d65215f, runs/034-area-mapping.rst) maps the logic outside
fragment_commit's register cones with ABC's area mapper and carries the TopMetal2 straps that ended
short of the east or west ring on to it. Synthesis then gives 631,339 um2 of standard cells, the core
1189.0 x 1784.2 um and the die 1945 x 2505 um (4.872 mm2), which meets the die area goal; its row left
signoff/pending at c154b7e. Run 034's sign-off ended

    SIGNOFF FAIL rockjumper (not signed off): 26 passed; failed: electrical, constrained, faults; open: routing; not applicable: frozen, rebuilt, levels, record

on an SRAM output at 66.85 fF against 64 fF, on scan_in[0] reaching a link_clk register (the head of
chain 0) with no bound, and on a carried strap across the north-east keep-out. Its chain flush failed
in every chain: the test-mode bypass of control_rst_n had been mapped to gates with a static hazard,
so the write that set the test-mode register cleared it again (review table, G5). The fixes are
57a2dc9 (a buffer beside each SRAM output over 57.6 fF in the routed repair; the scan inputs bounded
by the shift period into link_clk and spi_clk registers), 2f65be0 (no strap across a keep-out),
d06e671 and 4191f33 (each test-mode reset bypass a library mux, and the reset-crossing check reading
it as the ternary it stands for) and ef2de1d (the routed repair without buffer removal, which crashed
OpenROAD in run 036's second round). Run 036 (4191f33, with ef2de1d for the routed repair;
runs/036-reset-muxes.rst) was built from an empty build folder and stopped after the routed repair,
since setup there read -0.795 ns (func and capture, slow) on the idle-close path from IDLE_LIMIT's
register to closed_count; it was not signed off. CI passed from a clean clone of b4a0014 with the
new RTL, its chain flush included.

Release 1.1 added decap cells (25,462 in release 1.4, 297k um2) and 40 spare groups (600 cells) to
the base layers, a current-density check of the grid (`make check-em`), the own checks as planted
faults of the sign-off, and implementation with the standard-cell Liberty that the sign-off reads.

**RTL freeze.** The RTL was frozen at ab2045c. Later changes are the repairs of releases 1.2 and 1.4
(2e3f4fa, a3da0e9; eabf766, 175a963, e8aff16), the next read index of the ordered buffer as a
register of its own (4f44c5f) and the test-mode reset bypasses as library muxes (d06e671).

Figures come from run 033 (runs/033-window-issue.rst, runs/signoff.csv) where the row says so, and
otherwise from run 024, release 1.0 (runs/024-release.rst).

| target (specification) | measured | source |
|---|---|---|
| setup at the slow corner, 5% OCV, 0.22 ns uncertainty, every mode | run 033: func +0.123 ns, capture +0.123 ns, shift +0.599 ns (slow); +1.40 / +1.40 / +2.55 ns typical; +2.00 / +2.00 / +2.97 ns fast | sign-off |
| hold in every mode at the slow and fast corners | run 033: +0.079 ns slow, +0.059 ns typical, +0.038 ns fast (worst of the three modes) | sign-off |
| recovery and removal | run 033: met in every mode and corner (the sign-off's slack group) | sign-off |
| skew 0.6 ns per domain and per shift group | run 033, slow corner: core_clk 0.514 ns (func), group trees 0.137 to 0.401 ns. Sign-off port skew: shift_clk2 0.475 ns, shift_clk0 0.437 ns (0.655 allowed), capture 0.221 ns (0.5 allowed) | `make final-checks`, sign-off |
| hold buffers under 8% of cell area, both modes | run 033: 2.05% routed (1,170 delay cells, 19,106 of 932,438 um2) | `make check-hold-share` |
| slew, capacitance, fanout | run 033: met in every mode and corner | sign-off |
| about 31,000 cells (NUM_LANES 3 to 6, nearest) | run 033: 45,886 synthesized cells by the sign-off's count (43,853 in release 1.3), cell area 941,075 um2 routed; NUM_LANES = 4 against 39,725 / 35,568 / 35,638 cells for 3 / 5 / 6 lanes at the first synthesis | sign-off; first synthesis |
| core 1.5 times as tall as wide at 53% | run 033: core 1199.0 x 1799.3 um at the floorplan | `flow/check_targets.py` |
| 76 pads, sides as planned | run 033: die 1945 x 2520 um (4.901 mm2, 0.6% over the goal of 4.873 mm2); west 23, east 22, south 15, north 16 | `flow/check_targets.py`, sign-off |
| link rate of the sustained workload at least 99% | run 033: 100% | sign-off bench |
| six chains within 5%, crossings through lockup latches | run 033: 1,335 to 1,336 cells; flush, capture and unload pass at 0 and 9 ns on the routed netlist | `make scan-flush-final` |
| static drop 1.6% per rail at each workload's own power | run 033: func workload 126.5 mW, worst 0.468% (5.61 mV); shift 104.7 mW, 50.4% of chain flops toggling per pulse, 0.298% VDD, 0.296% VSS | sign-off, `make ir-shift` |
| DRC and LVS clean, with seal ring and fill | run 033: both pass, density included | sign-off |
| grid current density at 1.25 times the power (no target of the specification; the kit's limits at 105 C) | run 033: Metal1 on VSS ratio 1.184 (functional workload, fails), 0.780 (shift) | `make check-em` |
| signals on Metal1 to Metal5 | no signal wire or via above Metal5 on the final database; the sign-off counts the 56 port pins on the bond pads | `flow/check_targets.py`, run 021 |
| mutants 85% (control 70%), coverage 90% | run 033: 27 of 30 (17 of 20 control); lines 100%, branches 100% | sign-off |

What is closed:
- specification, interface, integration notes and review table; bit-exact Python reference model;
  Murphi models of the ordered buffer (`make model`, outside CI);
- RTL of every unit at full size with the repairs of releases 1.2 and 1.4; the self-checking
  testbench (12 runs), the four-state check and the reset-crossing check pass;
- placement, clock trees, global and detailed routing, the routed repair stage, the final stage's
  antenna step, GDS with seal ring and fill; every timing, electrical, power, drop, DRC, LVS,
  crossing, clock, function and fault item of the sign-off of run 033;
- decap cells placed ahead of detailed routing and 40 spare groups kept out of the chains and the
  repair.

What is open:
- no release since 1.4 is signed off: run 034 meets the die area goal (4.872 mm2 against 4.873 mm2)
  and the current-density limit in the functional workload (worst ratio 0.942, VDD Metal1 near the
  keep-out), and fails the sign-off and the chain flush as described above; the fixes that followed
  are laid out in run 036, which misses setup by 0.795 ns on the idle-close path after the routed
  repair and was stopped there;
- the grid's current density near the north-east keep-out depends on the placement (ratio 1.184 in
  run 033, 0.942 in run 034 with the straps carried to the rings); the rows between the keep-out and
  the top bank are fed from the ends of straps that the keep-out cuts;
- doc/integration.rst still takes its figures from run 033's views and sign-off;
- six drawn mutants survive the bench in the sign-off at e3a0902 (and at d2d6a93). Five change no port by the
  following reasoning, which the sign-off's proof did not settle: mutant 0 sticks bit 14 of the
  first partial sum of a moment prefix, which is at most 15,300 for 8-bit strips; mutant 7 drops the
  reset of the FIFO's read-ahead slots, each written before the count of stored entries lets it be
  read; mutant 19 drops the reset of t2_share, which loads only with t2_valid; mutant 99 lets
  fragment_commit's free queue entries take lowest-crossing updates, which the push of an entry
  overwrites; mutant 108 inverts frame_write's output, so the register toggles on each spi_clk edge
  after bit 7 and reads its loaded value again at bit 31. Mutant 96 moves group 1's shift pulse from
  phase 1 to phase 0; the RTL has no scan chains and no port of it shows the phase. Mutant 102 (free
  entries never updated) survived the bench of 7717d74 and is caught by its in-flight phase
  (d2d6a93);
- `top_layer` of the sign-off, a fault of the item ('tool:', above);
- the capture and shift exceptions on rst_n and the strobes rest on the tester rules without an
  assertion. The rules on scan_en and on the functional inputs are asserted in the testbench;
- the three-lane tests of the review table (M2, M5) cannot run, since NUM_LANES is a package constant;
- the global route's antenna repair inserts jumpers only, since this OpenROAD version aborts its
  reroute after diodes (GRT-0183); the diodes come from the rounds after detailed routing, and a net
  that they cannot clear is cut by a buffer in the final stage;
- the clock tree stage still balances the group trees on placement estimates; the routed repair can
  only take balance buffers out, so a group that came out late with no buffer to spare would stay
  late;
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
that 5dcec80 commits (a comment differs from e8aff16), and later commits change no stage key. The
views of 1.0, of 1.1 at b258886, of 1.3 and of 1.4 came from `make views` on their builds.

| release | commit | sign-off run | last line of the sign-off | what changed |
|---|---|---|---|---|
| 1.0 | 322b45b | run 024, 2026-12-23 | SIGNOFF OPEN rockjumper (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record | first full release |
| 1.1, first build | 3e9adba | run 026, 2026-12-24 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | decap cells and spare groups in the base layers, the grid's current-density check, own checks as sign-off faults, the flow on the sign-off's standard-cell Liberty, the row under the keep-out, the ungated registers' delay matched on the routed trees; the current-density check failed |
| 1.1, second build | 969dd10 | run 027, 2026-12-24 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | every rail beside a bank or the FIFO joined to the grid; the current-density check passes, the skew check fails on core_clk's falling edge in the capture mode |
| 1.1 | b258886 | run 029, 2026-12-25 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | two buffers ahead of the SPI output register's clock inverter (f396a7b); every own check passes |
| 1.2 | caf367f | run 031, 2026-12-25 | SIGNOFF FAIL rockjumper (not signed off): 28 passed; failed: faults; open: routing; not applicable: frozen, rebuilt, levels, record | the five repairs (window, late crossings, hand-over, reset masks, SPI window), the final stage's antenna step, the routed repair's retries; own skew check fails (0.745 ns) |
| 1.3 | 23bba80 | run 032, 2026-12-25 | SIGNOFF OPEN rockjumper (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, levels, record | the group trees matched on the routed extraction (db2863f); every own check passes |
| 1.4 | e3a0902 | run 033, 2026-12-26 | SIGNOFF OPEN rockjumper (not signed off): 28 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, record | the window verdict at the issue with the reader's wait at a crossing with a store to come and the ahead wait up to the FIFO bound, the event stages ahead of the link counter mask (eabf766, 175a963, e8aff16); die area goal in pending; own current-density check fails |

The chip is not signed off. signoff/pending holds one row; release 1.4's sign-off also listed the die area goal (4.9014e6 um2 in run 033 against 4.873e6), which run 034 meets and whose row c154b7e removed:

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
an empty HOME, `.ci/run` passed from a clean clone of b4a0014 in 8 minutes.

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
