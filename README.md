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
[doc/interface.rst](doc/interface.rst), and the review findings with the test or run that covers
each are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The chip has been taken from RTL through scan stitching, clock
tree, routing, fill and seal ring to a GDS, and the whole sign-off has run on it twice. The second
run (run 016, flow of commit bd5ca4e) passed 20 checks, among them LVS, equivalence, the drop on
each rail, the grid, crossings, power, coverage and mutants. Setup (-1.285 ns at the slow corner,
34 endpoints), small hold misses, slew and capacitance, two clock items, one gate-level bench run and
eight fill-density windows remain, each listed in signoff/pending with its figure and reason.
`SIGNOFF FAIL` stands because run 016 also found four pending rows of run 015 under which nothing
failed any more; they are removed, so the next run reads OPEN unless something new fails.

**RTL freeze.** The RTL is frozen at commit ab2045c. Later RTL changes need a reason from a report,
a review or a failing test, and coverage runs in CI.

Figures come from the runs named in each row (runs/runs.rst). Runs 013 to 016 used the RTL of
ab2045c. Run 016 used the flow of bd5ca4e, runs 013 to 015 that of ce1cf3d.

| target (specification) | measured | source |
|---|---|---|
| core clock 137.5 MHz, setup at the slow corner with 5% OCV and 0.22 ns uncertainty, every mode | sign-off, extracted: -1.285 ns (34 endpoints) in func and capture, -0.078 ns in shift. Flow: +0.228 ns after the tree, +0.060 ns after global route | run 016 |
| within 5% of the period at placement (-0.36 ns) | -0.012 ns placed, stitched chains and scan flops in | run 016 |
| hold in every mode at the slow and fast corners | func -0.020 ns (fast, bank 0 data inputs); capture and shift -0.097 ns (slow, one synchronizer input) | run 016 |
| skew 0.6 ns per domain and per shift group | func: met at both corners. Capture and shift at the slow corner: 0.799 ns (group 0: FIFO clock hung early, SPI registers behind their test mux) | `make check-skew`, run 013 |
| hold buffers under 8% of cell area, both modes | 1.39% | run 016 clock tree |
| about 31,000 cells (NUM_LANES 3 to 6, nearest) | 34,016 logic cells at synthesis (43,160 by the sign-off's count, buffers and ties included), NUM_LANES = 4 against 39,725 / 35,568 / 35,638 cells for 3 / 5 / 6 lanes | synthesis of ab2045c; run 016; first synthesis |
| core 1.5 times as tall as wide at 53% | core 1185.60 x 1780.38 um, 52.9% at the floorplan, 60.7% placed | `flow/check_targets.py`, run 016 |
| 76 pads, sides as planned | die 1945 x 2505 um (4.87 mm2); west 23, east 22, south 15, north 16 | `flow/check_targets.py` |
| link rate of the sustained workload at least 99% | 100% | `signoff run --only bench` |
| six chains within 5%, crossings later to earlier through lockup latches | 1,308 to 1,309 cells; chains 2 and 3 cross 1 to 0, chains 4 and 5 cross 2 to 1; flush, capture and unload pass at 0 and 9 ns | `make scan-flush`, run 012 and CI |
| static drop 1.6% per rail at the higher workload | func workload 120.3 mW: 0.816% (9.79 mV). Shift workload 35.9 mW: 0.131% VDD, 0.117% VSS at placement | run 016; `make ir-shift` on run 012 |
| DRC and LVS clean, with seal ring and fill | LVS passes. DRC: 5 windows under 25% Metal2 and 3 under 25% Metal3 | run 016 |
| signals on Metal1 to Metal5 | routed on Metal2 to Metal5, router clean, no antenna violation; the sign-off counts the 56 port nets' bond pads on TopMetal2 | run 016 |
| no control output unknown after reset | PASS, 6,515 checks | `make xcheck` |
| mutants 85% (control 70%), coverage 90% | 28 of 30 (17 of 20 control); lines 99.8%, branches 99.2% | `signoff run --only coverage,mutants` |

What is closed:
- specification, interface and review table; bit-exact Python reference model with 23 unit tests;
- Murphi models of the ordered buffer (messages, and the commit and reader pipeline), no error at
  4,987,540 and 1,129,993 states (`make model`, outside CI);
- RTL of every unit at full size, frozen at ab2045c; the self-checking testbench passes all ten runs,
  coverage and mutants meet their bars, and the four-state check passes;
- placement within 5% of the period on the designed floorplan; six stitched chains with their flush,
  capture and unload simulation; shift groups assigned from register counts (design review R9);
- clock trees with test-mode hold repair, global and detailed routing, GDS with seal ring and fill,
  and two whole sign-off runs, the second with its pending list.

What is open (signoff/pending):
- setup -1.285 ns at the slow corner on fragment_commit's read of the next fill counter, which
  global route still met (+0.060 ns); the routed repair stage (`make eco`) exists but stops in the
  detailed router (DRT-1010), so the misses of routed parasitics are not yet repaired;
- hold -0.020 ns at bank 0's data inputs and -0.097 ns into a synchronizer in the test modes; slew
  and capacitance misses at the slow corner;
- spi_miso's tri-state pad: 10 pF of board load and the bond pad's own 0.25 pF exceed its 10 pF
  table;
- port skew in the shift mode (half_clk divider) and one clock slew at the typical corner; skew in
  the capture and shift modes at the slow corner (own script);
- gate-level test=scan: the bench's chain check finds no chain in the final netlist, not yet
  diagnosed, while the chain flush simulation passes;
- eight 800 um windows of the core under 25% Metal2 or Metal3 density;
- the sign-off's `top_layer` item counts the bond pads' TopMetal2 of the 56 port nets, which carry
  no routed wire above Metal5 (listed with the reason 'tool:');
- three-lane tests of the review table (M2, M5) cannot run, since NUM_LANES is a package constant.

## Building and testing

The test command, which `.ci/run` calls, is

    make -j3 ci

It runs `signoff run signoff/rockjumper.toml --only lock,design,bench,coverage,mutants`, the flow
through detailed placement (`make ci-flow`), the constraint check of every mode on the placed
database, the early sign-off run on it (`signoff run --early`), the floorplan and scan target check
(`flow/check_targets.py`), the chain flush simulation (`make scan-flush`) and the four-state check
(`make xcheck`). From a clean clone it took 9 minutes.

Flow stages: `make synth`, `floorplan`, `scan`, `pdn`, `global_place`, `place`, `cts`,
`global_route`, `detail_route`, `final` and `gds`, and `make eco`, the routed repair, which is not yet
in the chain since it stops in the detailed router. Each saves a database under build/flow/
and reruns only when the content of its inputs changes; `THREADS=N` pins the thread count, which is
part of every stage's key (the runs above used 8). `make signoff` builds the GDS and runs the whole
sign-off. Own checks: `make check-skew` and `make check-hold-share` (on CHECK_DB), `make ir-shift`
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
