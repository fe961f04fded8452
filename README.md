# rockjumper

rockjumper is the overlapping-cluster splitter of a fibre-tracker module, built as a full IHP SG13G2
chip with its own pad ring. Clusters of up to 16 strips arrive on a 16-bit link at 100 MHz, are cut
at up to three valleys into at most four fragments, and leave as 32-bit fragment records, grouped by
bunch crossing and in crossing order, on a 16-bit output port with a 68.75 MHz forwarded clock. The
core runs at 137.5 MHz, with four centroid lanes, a two-port SRAM cluster FIFO and eight single-port
SRAM banks as the ordered buffer. Thresholds and counters are reached over SPI. The chip is signed
off flat as the level `rockjumper`.

![placed rockjumper, run 006](runs/place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review findings with the test or run that covers
each are in [doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. It is placed on its designed floorplan with scan flops. Setup at
placement was met on the RTL of run 006, but the current RTL places at -0.526 ns, outside the 5%
target of -0.36 ns, on the same fragment_commit loop; a first clock tree and global route exist
(runs 007 and 008). Scan chains, detailed routing, GDS and the sign-off run are still to come.

Figures come from the runs named in each row (runs/runs.rst). Runs 006 to 008 used the RTL of
commit 93af791. The current RTL (commit 8796532 and later, with the strip write of cluster_assembler
changed) was placed by the CI run recorded as row "ci".

| target (specification) | measured | source |
|---|---|---|
| core clock 137.5 MHz, setup at the slow corner with 5% derates and 0.22 ns uncertainty, func mode | current RTL: -0.526 ns placed (ideal clocks). RTL of 93af791: +0.008 ns placed, +0.038 ns after the clock tree, -0.903 ns after global route | CI run of 8796532; runs 006, 007, 008 |
| setup closed in capture and shift modes | capture +0.01 ns, shift +0.33 ns (placed, ideal clocks) | run 006 database; capture after commit 545be16 |
| hold closed in every mode, slow and fast corners | func: +0.030 ns slow, -0.237 ns fast after the tree; -0.178 ns slow after global route | runs 007, 008 |
| skew 0.6 ns per domain and per shift group | 0.433 ns worst (core_clk, group 2) at the slow corner, the two phase-counter flops ahead of the gates left out | run 007 |
| hold buffers under 8% of cell area, both modes | 1.66% (func repair only) | run 007 |
| about 31,000 cells (NUM_LANES 3 to 6, nearest count) | 33,927 at synthesis with NUM_LANES = 4, against 39,725 (3 lanes), 35,568 (5) and 35,638 (6), buffers and ties aside | flow synthesis of commit f75e676 |
| core 1.5 times as tall as wide at 53% starting utilization | core 1183.68 x 1776.60 um from 53%; 60.7% after placement, 65.1% after the tree | runs 006, 007 |
| 76 pads, sides as planned | die 1945 x 2505 um; west 23, east 22, south 15, north 16 pads | flow floorplan, flow/check_targets.py |
| link rate of the sustained workload at least 99% | 100% (bench_link_rate_pct) | `signoff run --only bench` |
| six scan chains balanced within 5%, lockup latches | not stitched yet; 7,752 scan flops, 3 registers kept off the chains | flow scan stage |
| static IR drop 1.6% per rail at the workload's power | not measured | |
| signals on Metal1 to Metal5, power on TopMetal1/2 with Metal5 over the SRAMs | signals on Metal2 to Metal5 in global route, 0 overflow; not detail-routed | run 008 |

What is closed:
- specification, interface and review table; bit-exact Python reference model with 23 unit tests;
- Murphi models of the ordered buffer (messages, and the commit and reader pipeline), no error at
  4,987,540 and 1,129,993 states (`make model`, outside CI);
- RTL of every unit at full size, and the self-checking top-level testbench: all ten runs pass in
  `signoff run signoff/rockjumper.toml --only lock,design,bench`;
- placed database on the designed floorplan, with setup met in every mode on the RTL of run 006.

What is open:
- mutants: 25 of 30 caught over all modules against the bar of 26 (control logic passes); the
  survivors are listed in signoff/pending;
- shift groups are not yet balanced by register count (design review R9): group 1 holds 3,963 of
  7,738 registers; moving three lanes to group 2 and one to group 0 balanced them but cost 0.8 ns of
  setup at placement on the fragment_commit read-pointer loop (run 009), which must be shortened first;
- coverage, not yet run against the 90% bars;
- fragment_commit does not hold latency closing while a second slice is pending, which the Murphi
  pipeline model requires with NUM_LANES = 3 (finding M2 in doc/design_review.rst); the built design
  uses four lanes, where a cluster never takes two slices;
- setup on the fragment_commit read-pointer loop: -0.526 ns placed on the current RTL, -0.903 ns
  after global route on the RTL of run 006; the loop must be shortened in the RTL; fast-corner hold,
  half_clk insertion delay (2.3 ns after core_clk) and output hold against out_clk (run 008 record);
- scan chain stitching, detailed routing, GDS, fill and seal ring, and the whole sign-off run in
  every mode with its pending list;
- the project's own scripts for chain flush, four-state reset check, skew, hold buffer share and the
  second workload's drop.

## Building and testing

The test command, which `.ci/run` calls, is

    make ci

It runs `signoff run signoff/rockjumper.toml --only lock,design,bench,mutants`, the flow through
detailed placement (`make ci-flow`), the constraint check of every mode on the placed database, the
early sign-off run on it (`signoff run --early`), and the floorplan and scan target check
(flow/check_targets.py).

Other targets: `make synth`, `floorplan`, `scan`, `pdn`, `global_place`, `place`, `cts`, `global_route` (each stage saves a
database under build/flow/ and reruns only when the content of its inputs changes; `THREADS=N` pins
the thread count), `make model` (the Murphi models, with rumur), and
`python3 -m unittest discover -s model` (the reference model's tests).

Tools needed: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD, Yosys with read_slang, Verilator, Python 3, rumur for `make model`, and the IHP SG13G2 kit
in `$PDK_ROOT` with the OpenROAD flow scripts' IHP platform in `$FLOW_HOME` (bond pad view and RC
values, read at run time).

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; `rockjumper` is the padded top, `rockjumper_core` the core |
| tb/ | top-level testbench |
| model/ | Python reference model and its tests; Murphi models and their Makefile |
| tests/cases/ | directed cases for the reference model |
| constraints/ | SDC for the func, capture and shift modes |
| flow/ | synthesis, floorplan, pads, macros, scan, power grid and placement scripts, stage settings, checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface, design review |
| runs/ | table of runs and a record of each run that decided something |
