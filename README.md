# rockjumper

rockjumper is the overlapping-cluster splitter of a fibre-tracker module, built as a full IHP SG13G2
chip with its own pad ring. Clusters of up to 16 strips arrive on a 16-bit link at 100 MHz, are cut
at up to three valleys into at most four fragments, and leave as 32-bit fragment records, grouped by
bunch crossing and in crossing order, on a 16-bit output port with a 68.75 MHz forwarded clock. The
core runs at 137.5 MHz, with four centroid lanes, a two-port SRAM cluster FIFO and eight single-port
SRAM banks as the ordered buffer. Thresholds and counters are reached over SPI. The chip is signed
off flat as the level `rockjumper`, so the flat timing of the sign-off is the chip's timing.

![routed rockjumper, run 016](runs/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the board and test view is in
[doc/integration.rst](doc/integration.rst), and the review findings with the test or run that covers
each are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. Run 019 took the RTL of 4f44c5f through the whole flow with the
routed repair stage in the chain, and the sign-off ran on its GDS (flow of a4842b2, sign-off
configuration and pending list of the commit that records it). Setup and hold are met in all three
modes at the slow, typical and fast corners. Open are two removal misses of 25 ps at the half_clk
reset synchronizer, one port-skew item in the shift mode, the project's own skew check in the
capture mode, and the sign-off's `top_layer` count of the bond pads, listed with the reason 'tool:'.
Each stands in signoff/pending with its figure and cause. The sign-off of run 019 ended with

    SIGNOFF FAIL rockjumper (not signed off): 25 passed; failed: slack, clocks, electrical; open: routing

where the electrical failure and one slack failure are rows of the earlier pending list under which
nothing failed any more; the list of this commit replaces them. DRC, LVS, equivalence, gatesim, the
drop, the grid, crossings, coverage and mutants pass.

**RTL freeze.** The RTL was frozen at ab2045c. One change followed, for the run 016 report's worst
path: the next read index of the ordered buffer is a register of its own (4f44c5f).

Figures come from the runs named in each row (runs/runs.rst and the records in runs/).

| target (specification) | measured | source |
|---|---|---|
| setup at the slow corner, 5% OCV, 0.22 ns uncertainty, every mode | func +0.293 ns, capture +0.279 ns, shift +0.873 ns (slow); +1.76 / +1.37 / +2.82 ns typical; +2.24 / +1.98 / +3.16 ns fast | sign-off, run 019 |
| hold in every mode at the slow and fast corners | +0.049 ns slow, +0.042 ns typical, +0.036 ns fast, in each mode | sign-off, run 019 |
| recovery and removal | removal -0.025 ns (fast) and -0.009 ns (typical) into the half_clk reset synchronizer, 2 endpoints, func mode | sign-off, run 019 |
| skew 0.6 ns per domain and per shift group | func met at both corners, capture and shift at the fast corner; at the slow corner capture 0.721 ns and shift group 0 0.684 ns (link test tap late after routing). Sign-off port skew: shift_clk0 0.743 ns against 0.655 ns at spi_miso's register | `make final-checks`, sign-off, run 019 |
| hold buffers under 8% of cell area, both modes | 2.45% routed (1,360 delay cells, 22,208 of 906,603 um2) | `make check-hold-share`, run 019 |
| slew, capacitance, fanout | met in every mode and corner | sign-off, run 019 |
| about 31,000 cells (NUM_LANES 3 to 6, nearest) | 34,602 logic cells at synthesis (43,846 by the sign-off's count), cell area 906,600 um2 routed, NUM_LANES = 4 against 39,725 / 35,568 / 35,638 cells for 3 / 5 / 6 lanes | synthesis of 4f44c5f; first synthesis |
| core 1.5 times as tall as wide at 53% | core 1188.48 x 1784.16 um, 60.6% placed | run 019 |
| 76 pads, sides as planned | die 1945 x 2505 um (4.872 mm2, goal met); west 23, east 22, south 15, north 16 | `flow/check_targets.py`, `make views` |
| link rate of the sustained workload at least 99% | 100% | sign-off bench, run 019 |
| six chains within 5%, crossings through lockup latches | 1,307 to 1,309 cells; flush, capture and unload pass at 0 and 9 ns on the placed and the routed netlist; gate-level test=scan passes, 20 of 20 gatesim runs | `make scan-flush-final` on run 016, sign-off run 019 |
| static drop 1.6% per rail at each workload's own power | func workload: 0.64% VDD (7.66 mV), 0.63% VSS (7.62 mV) at sign-off. Shift 103.3 mW (typical corner, routed, extracted), 50.4% of chain flops toggling per pulse: 0.355% VDD, 0.315% VSS | sign-off and `make ir-shift`, run 019 |
| DRC and LVS clean, with seal ring and fill | both pass, density included (gap fill: Metal2 51.2%, Metal3 55.0% over the die) | sign-off, run 019 |
| signals on Metal1 to Metal5 | no signal wire or via above Metal5; the sign-off counts the 56 port pins on the bond pads | run 021 |
| mutants 85% (control 70%), coverage 90% | 28 of 30 (17 of 20 control); coverage passes | sign-off, run 019 |

What is closed:
- specification, interface, integration notes and review table; bit-exact Python reference model;
  Murphi models of the ordered buffer (`make model`, outside CI);
- RTL of every unit at full size; the self-checking testbench, coverage, mutants and the four-state
  check pass;
- placement, clock trees with skew within 0.6 ns in the func and shift modes, global and detailed
  routing, the routed repair stage in the chain (two rounds, three modes), GDS with seal ring and gap
  fill, and the hand-off views (`make views`);
- setup and hold in every mode at every corner, slew, capacitance and fanout, at sign-off.

What is open (signoff/pending):
- removal -0.025 ns at the half_clk reset synchronizer (func, fast corner): the routed repair leaves
  core_clk to half_clk crossings out of its two-corner sessions; a repair of them one corner at a time
  is the next step;
- port skew in the shift mode at spi_miso's register (0.743 ns against 0.655 ns), and the own skew
  check at the slow corner in the capture mode (0.721 ns) and the shift mode (0.684 ns), both from
  test-clock taps that routing made late;
- the `top_layer` item, which counts the 56 signal ports' bond pads on TopMetal2 ('tool:', run 021);
- the capture and shift multicycle and false paths on the functional inputs and scan_en rest on the
  tester rule, applied by the bench's stimulus but not checked by an assertion;
- `flow/check_targets.py` stops on a routed database (wire bounding boxes), so the target check runs
  on the placed database only;
- three-lane tests of the review table (M2, M5) cannot run, since NUM_LANES is a package constant;
- the layout picture is still run 016's, and `make views` has run on run 016's final database only
  (175 minutes on two threads, most of it compiling the func workload's bench);
- release 1.0 is not cut, since the chip is not signed off.

## Building and testing

The test command, which `.ci/run` calls, is

    make -j3 ci

It runs `signoff run signoff/rockjumper.toml --only lock,design,bench,coverage,mutants`, the flow
through detailed placement (`make ci-flow`), the constraint check of every mode on the placed
database, the early sign-off run on it (`signoff run --early`), the floorplan and scan target check
(`flow/check_targets.py`), the chain flush simulation (`make scan-flush`) and the four-state check
(`make xcheck`). From a clean clone of 7eb8342 it took 8 minutes.

Flow stages: `make synth`, `floorplan`, `scan`, `pdn`, `global_place`, `place`, `cts`,
`global_route`, `detail_route`, `eco` (the routed repair), `final` and `gds`. Each saves a database under build/flow/
and reruns only when the content of its inputs changes; `THREADS=N` pins the thread count, which is
part of every stage's key (run 019 used 6). `make signoff` builds the GDS, runs the whole sign-off
with `--record` and then `make final-checks` (skew and hold share on the final database, the chain
flush on the routed netlist, the shift workload's drop and the four-state check). `make views` then
writes the hand-off views under build/flow/views. Own checks: `make check-skew` and `make check-hold-share` (on CHECK_DB), `make ir-shift`
(the shift workload's drop), `make scan-flush`, `make xcheck`. `make model` runs the Murphi models
(rumur), and `python3 -m unittest discover -s model` the reference model's tests.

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
