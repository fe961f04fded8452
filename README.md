# rockjumper

rockjumper is the overlapping-cluster splitter of a fibre-tracker module, built as a full IHP SG13G2
chip with its own pad ring. Clusters of up to 16 strips arrive on a 16-bit link at 100 MHz, are cut
at up to three valleys into at most four fragments, and leave as 32-bit fragment records, grouped by
bunch crossing and in crossing order, on a 16-bit output port with a 68.75 MHz forwarded clock. The
core runs at 137.5 MHz, with four centroid lanes, a two-port SRAM cluster FIFO and eight single-port
SRAM banks as the ordered buffer. Thresholds and counters are reached over SPI. The chip is signed
off flat as the level `rockjumper`, so the flat timing of the sign-off is the chip's timing.

![rockjumper after routing, run 024: SRAMs outlined, cells coloured by unit](runs/layout.png)

The picture shows run 024's final database (`make picture`, flow/picture.py): the FIFO at the
northwest, the eight banks along the east, the keep-out at the northeast, and the cells coloured by
unit (link receiver red, FIFO logic pink, assembler orange, valley scan yellow, splitter green,
lanes cyan, fragment commit blue, crossbar purple, reader magenta, serializer maroon, SPI brown,
control registers teal, clock control navy, clock tree black).

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the board and test view is in
[doc/integration.rst](doc/integration.rst), and the review findings with the test or run that covers
each are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**, because one item of the sign-off stays open as a fault of the
check itself. Run 024 is `make signoff THREADS=8` from a clean clone of 322b45b (release 1.0) with an
empty build folder. Its sign-off ended with

    SIGNOFF OPEN rockjumper (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

and every own check of `make final-checks` passed. The open item is `top_layer`, which counts the
bond-pad pins of the 56 signal ports on TopMetal2 as signal routing. No signal net has a wire or via
above Metal5, which `flow/check_targets.py` checks on the final database, and each bond pad abuts its
I/O pad without a wire (runs/021-top-layer.rst). It stands in signoff/pending with the reason 'tool:'.
The lock item is not applicable in a clone without the locked limits beside it; in the working tree
it passes.

**RTL freeze.** The RTL was frozen at ab2045c. One change followed, for the run 016 report's worst
path: the next read index of the ordered buffer is a register of its own (4f44c5f).

Figures come from run 024 (runs/024-release.rst, runs/signoff.csv) unless the row says otherwise.

| target (specification) | measured | source |
|---|---|---|
| setup at the slow corner, 5% OCV, 0.22 ns uncertainty, every mode | func +0.237 ns, capture +0.237 ns, shift +0.815 ns (slow); +1.67 / +1.67 / +2.53 ns typical; +2.19 / +2.19 / +2.96 ns fast | sign-off |
| hold in every mode at the slow and fast corners | +0.088 ns slow, +0.074 ns typical, +0.045 ns fast | sign-off |
| recovery and removal | recovery +1.586 ns, removal +0.246 ns (func, fast) | sign-off |
| skew 0.6 ns per domain and per shift group | slow corner: func and capture 0.513 ns, shift groups 0.452 / 0.163 / 0.428 ns; less at the fast corner. Sign-off port skew: capture 0.213 ns (0.5 allowed), shift_clk0 0.361 ns (0.655 allowed) | `make final-checks`, sign-off |
| hold buffers under 8% of cell area, both modes | 2.52% routed (1,400 delay cells, 22,861 of 907,120 um2) | `make check-hold-share` |
| slew, capacitance, fanout | met in every mode and corner | sign-off |
| about 31,000 cells (NUM_LANES 3 to 6, nearest) | 34,602 logic cells at synthesis (43,846 by the sign-off's count), cell area 907,120 um2 routed, NUM_LANES = 4 against 39,725 / 35,568 / 35,638 cells for 3 / 5 / 6 lanes | synthesis of 4f44c5f; first synthesis |
| core 1.5 times as tall as wide at 53% | core 1188.5 x 1784.2 um (aspect 1.501), 52.9% at the floorplan | `flow/check_targets.py` |
| 76 pads, sides as planned | die 1945 x 2505 um (4.872 mm2, goal met); west 23, east 22, south 15, north 16 | `flow/check_targets.py`, `make views` |
| link rate of the sustained workload at least 99% | 100% | sign-off bench |
| six chains within 5%, crossings through lockup latches | 1,309 to 1,310 cells; flush, capture and unload pass at 0 and 9 ns on the routed netlist; gate-level test=scan passes, 20 of 20 gatesim runs | `make scan-flush-final`, sign-off |
| static drop 1.6% per rail at each workload's own power | func workload 123.9 mW: 0.636% VDD (7.63 mV), 0.632% VSS (7.58 mV). Shift 103.3 mW, 50.4% of chain flops toggling per pulse: 0.351% VDD, 0.348% VSS | sign-off, `make ir-shift` |
| DRC and LVS clean, with seal ring and fill | both pass, density included | sign-off |
| signals on Metal1 to Metal5 | no signal wire or via above Metal5 on the final database; the sign-off counts the 56 port pins on the bond pads | `flow/check_targets.py`, run 021 |
| mutants 85% (control 70%), coverage 90% | 28 of 30 (17 of 20 control); coverage passes | sign-off |

What is closed:
- specification, interface, integration notes and review table; bit-exact Python reference model;
  Murphi models of the ordered buffer (`make model`, outside CI);
- RTL of every unit at full size; the self-checking testbench, coverage, mutants and the four-state
  check pass;
- placement, clock trees, global and detailed routing, the routed repair stage (two rounds of the
  three modes, then the core_clk and half_clk crossings one corner at a time), GDS with seal ring and
  fill;
- every timing, electrical, clock, power, drop, DRC and LVS item of the sign-off, and every own check
  on the final database (skew, hold share, floorplan and scan targets, chain flush, shift workload,
  four-state check);
- the hand-off views of run 024 (`make views`, 59 files; its last part was rerun by hand after an
  interruption, see the run's record).

What is open:
- `top_layer` of the sign-off, a fault of the item ('tool:', above);
- the capture and shift exceptions on rst_n and the strobes rest on the tester rules without an
  assertion. The rules on scan_en (in release 1.0) and on the functional inputs (added after it, a
  testbench change only, whose bench passed 15 of 15 runs in `signoff run --only bench`) are asserted
  in the testbench;
- the three-lane tests of the review table (M2, M5) cannot run, since NUM_LANES is a package constant;
- the flow reads the kit's standard-cell Liberty of libs.ref, while the sign-off reads the OpenROAD
  platform's copy; the flow's worst slacks read 0.02 to 0.14 ns below the sign-off's.

## Release 1.0

Release 1.0 is commit 322b45b, tagged `v1.0`. Its clean-checkout `make signoff` is run 024, which
produced the figures above. The commits after it add the run records, the picture, this README and
the testbench assertion on the functional inputs in test mode, which changes no design file.
The chip is not signed off, for this one row of signoff/pending:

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
(`make xcheck`). From a clean clone of c93e43e it took 6 minutes.

Flow stages: `make synth`, `floorplan`, `scan`, `pdn`, `global_place`, `place`, `cts`,
`global_route`, `detail_route`, `eco` (the routed repair), `final` and `gds`. Each saves a database
under build/flow/ and reruns only when the content of its inputs changes. `THREADS=N` pins the thread
count, which is part of every stage's key (run 024 used 8), so a target run with another count
rebuilds the stages. `make signoff` builds the GDS, runs the whole sign-off with `--record` and then
`make final-checks` (skew, hold share and the floorplan and scan targets on the final database, the
chain flush on the routed netlist, the shift workload's drop and the four-state check). `make views`
then writes the hand-off views under build/flow/views, and `make picture` the layout picture. Own
checks: `make check-skew` and `make check-hold-share` (on CHECK_DB), `make ir-shift` (the shift
workload's drop), `make scan-flush`, `make xcheck`. `make model` runs the Murphi models (rumur), and
`python3 -m unittest discover -s model` the reference model's tests.

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3, rumur for
`make model`, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' IHP platform in
`$FLOW_HOME` (bond pad view and RC values, read at run time).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rockjumper` is the padded top, `rockjumper_core` the core |
| tb/ | top-level testbench |
| model/ | Python reference model and its tests; Murphi models and their Makefile |
| tests/ | directed cases for the model (cases/), chain simulation (scan/), four-state check (xcheck/), shift-workload activity (power/) |
| constraints/ | SDC for the func, capture and shift modes |
| flow/ | synthesis, floorplan, pads, macros, scan, power grid, placement, clock tree, routing, repair, final and GDS scripts, stage settings, checks |
| mk/ | make targets of the own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, design review |
| runs/ | table of runs, a record of each run that decided something, and the sign-off figures |
