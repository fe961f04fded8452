Runs
====

All runs are at the slow corner (1.08 V, 125 C) with 5% derates, ideal clocks and placement parasitics.
WNS and TNS are for the func mode. Area is the standard cell area, utilization counts cells and
macros against the core. Hold, global route overflow and DRC are not measured at placement. Overflow
is the global placer's final density overflow.

=====  ==========  ==================================  ======================  =========  =========  ====  ========  ===  ===========  ===========
run    date        change                              stage reached           WNS (ns)   TNS (ns)   hold  overflow  DRC  area (um2)   utilization
=====  ==========  ==================================  ======================  =========  =========  ====  ========  ===  ===========  ===========
000    2026-12-22  ce280de, electrical repair only     place                   -14.91     -7,046     \-    0.0995    \-   776,191      60.4%
001    2026-12-22  setup repair at placement           place                   -2.32      -1,129     \-    0.0995    \-   780,172      60.6%
002    2026-12-22  fill counter read a cycle early     place, stopped          -1.76 [*]  \-         \-    0.0995    \-   \-           \-
003    2026-12-22  timing-driven global placement      place                   -0.335     -34.7      \-    0.0993    \-   792,345      61.1%
004    2026-12-22  one-hot read pointer (rejected)     place, stopped          -1.89 [*]  \-         \-    0.0990    \-   \-           \-
005    2026-12-22  rebuffer chains, test-mode nets,    place                   -0.179     -12.0      \-    0.0993    \-   792,475      61.1%
                   north and south pad straps
006    2026-12-22  run 005's flow on db3aa27           place                   +0.008     0          \-    0.0996    \-   785,102      60.7%
007    2026-12-22  clock tree, hold repair             cts                     +0.038     0          [+]   \-        \-   876,622      65.1%
008    2026-12-22  global route                        global route            -0.903     -198       [+]   0         \-   876,622      65.1%
ci     2026-12-23  8796532, CI placement               place                   -0.526     -143       \-    \-        \-   790,813      61.0%
009    2026-12-23  shift groups balanced (rejected)    place                   -0.810     -282       \-    \-        \-   790,496      60.8%
010    2026-12-23  registered count at read pointer    place                   +0.035     0          \-    \-        \-   791,539      60.8%
011    2026-12-23  window distances and record count   place                   +0.125     0          \-    \-        \-   793,129      60.8%
                   taken a cycle early
012    2026-12-23  scan chains stitched, scan_out      place                   +0.147     0          \-    \-        \-   787,139      60.6%
                   gated by test mode
013    2026-12-23  clock tree, test-mode hold repair   cts                     +0.221     0          [+]   \-        \-   871,444      \-
014    2026-12-23  global route with repair            global route            -0.005     -0.005     [+]   0         \-   \-           \-
015    2026-12-23  detailed route, GDS, full sign-off  sign-off (FAIL)         -0.396     \-         [+]   0         625  890,410      \-
016    2026-12-23  fixes of run 015, second sign-off   sign-off (FAIL)         -1.285     -9.95      [+]   0         8    890,300      \-
017    2026-12-23  layer RC fitted to the extraction,  final, sign-off part    +0.380     0          [+]   0         \-   \-           60.6% [#]
                   next read index registered
018    2026-12-23  clock trees for skew in every mode  global route            -0.086     \-         [+]   0         \-   \-           \-
019    2026-12-23  closure flow: trees, routed repair  sign-off (FAIL)         +0.279     0          [#]   0         0    906,600      60.6% [#]
                   in the chain, gap fill
023    2026-12-23  shallow trees behind the test       sign-off (FAIL [$])     +0.237     0          [#]   0         0    907,120      60.6% [#]
                   muxes, crossing repair sessions
024    2026-12-23  322b45b, clean checkout, release    sign-off (OPEN)         +0.237     0          [#]   0         0    907,120      60.6% [#]
025    2026-12-23  a992dcd, decaps, spares, platform   GDS, sign-off power     +0.101     0          [%]   0         0    900,625      60.6% [#]
                   Liberty, on a new machine           and drop
026    2026-12-24  3e9adba, clean clone, ungated       sign-off (OPEN)         +0.101     0          [%]   0         0    909,245      60.6% [#]
                   delay matched on the routed trees
027    2026-12-24  969dd10, clean clone, empty build,  sign-off (OPEN),        +0.086     0          [%]   0         0    910,890      60.6% [#]
                   rails beside the macros joined      own skew check fails
028    2026-12-24  3cce200, clean clone, empty build,  sign-off (FAIL),        +0.062     0          [&]   0         0    911,014      60.6% [#]
                   spi_miso's falling edge buffered    shift port skew
029    2026-12-24  f396a7b, run 028's placement, two   sign-off (OPEN),        +0.064     0          [&]   0         0    910,887      60.6% [#]
                   buffers ahead of spi_miso's clock   release 1.1
030    2026-12-25  f29301b, window, hand-over and      sign-off (FAIL),        +0.175     0          [@]   0         0    911,944      60.6% [#]
                   reset repair, empty build           antenna, own checks
031    2026-12-25  caf367f (a3da0e9 to detailed        sign-off (FAIL),        +0.117     0          [@]   0         0    919,362      61.1% [#]
                   route), reach L-1, restart wait,    faults; own skew
                   antenna cut, routed repair retries  check, release 1.2
032    2026-12-25  db2863f on run 031's stages to      sign-off (OPEN),        +0.098     0          [@]   0         0    919,037      61.1% [#]
                   detailed route, group trees         own checks pass,
                   matched on the routed extraction    release 1.3
033    2026-12-25  175a963, window verdict at the      sign-off (OPEN [%%]),   +0.123     0          [@]   0         0    941,075      61.2% [#]
                   issue, event stages ahead of the    current density
                   link counter mask, empty build      fails, release 1.4
034    2026-12-26  d65215f, area mapping outside       sign-off (FAIL [$$]),   +0.015     0          [$$]  0         0    928,720      61.4% [#]
                   fragment_commit, straps carried     electrical,
                   to the rings, empty build           constrained, faults;
                                                       own chain flush
035    2026-12-26  2f65be0, SRAM output buffers,       stopped at placement    \-         \-         \-    \-        \-   \-           \-
                   scan input bound, no strap across   (run 034's flush)
                   the keep-out
036    2026-12-26  4191f33 (ef2de1d for the routed     routed repair, stopped  -0.795     -3.775     [$$]  0         0    \-           61.4% [#]
                   repair), reset bypasses as
                   library muxes, empty build
037    2026-12-26  e161c16, idle comparison            GDS, partial            +0.026     0          [$$]  0         1    \-           61.3% [#]
                   registered, empty build             sign-off: exceptions,
                                                       drc (M4Fil.h)
038    2026-12-26  0170fe0 (GDS at 302b5c7), scan      sign-off (OPEN [$$]),   +0.026     0          [$$]  0         0    923,257      61.3% [#]
                   port timing from the chains,        routing; release 1.5
                   Metal4 gap fill
039    2026-12-27  e8bc7f4 (sign-off at 59e526a),      sign-off (OPEN [$$]),   +0.241     0          [$$]  0         0    924,587      61.3% [#]
                   TopMetal2 wide-line spacing of      routing; release 1.6
                   ring and pad straps, empty build
=====  ==========  ==================================  ======================  =========  =========  ====  ========  ===  ===========  ===========

Run 015's WNS and hold are the sign-off's, with extracted parasitics, and its DRC count is the kit
deck's markers outside the pads' black boxes (616 TV2.b, 1 TM1.b, and 5 and 3 density windows of
M2Fil.h and M3Fil.h). Its area is the sign-off's cell area. Run 016 likewise, with 8 density windows
left, TNS over the 34 failing endpoints, and hold -0.020 ns (func, fast) and -0.097 ns (test modes).

[*] Last value in ``repair_timing`` when the run was stopped.

Capture and shift modes were timed on runs 003, 005 and 006 only (capture -2.94, -1.08 and -2.28 ns,
shift +0.60, +0.60 and +0.33 ns). Runs 000 to 005 used the RTL of f75e676, run 006 that
of db3aa27, each with the fill counter change from run 002 on.

Runs 007 and 008 are on 93af791, with propagated clocks, placement parasitics in run 007 and
global-route parasitics in run 008. Their overflow is that of the global router.

[+] Func hold: run 013 +0.033 ns slow and +0.030 ns fast, run 014 +0.034 ns slow and +0.014 ns fast
(one corner a session). Run 015, sign-off with extracted parasitics: -0.043 ns slow, -0.060 ns fast. Run 007 +0.030 ns at the slow corner and -0.237 ns at the fast corner, run 008 -0.178 ns
at the slow corner. Run 007 added 890 hold buffers, 1.66% of the cell area.

Commit 545be16 holds rst_n high in the capture mode. On the database of run 006 the capture mode then
read WNS +0.01 ns, TNS 0 (slow corner, placement parasitics, ideal clocks), against -2.28 ns before.

[#] Runs 017 and 019 are timed by the sign-off with extracted parasitics and utilization is that
of placement. Run 017 is without the routed repair: setup +0.380 ns func, -0.632 ns capture, +0.910
ns shift at the slow corner; hold -0.152 ns (slow) and -0.069 ns (fast) at SRAM data inputs. Run 018
is on run 016's placement with the platform's layer RC. Run 019's WNS is the worst of the three modes
(capture); its hold is met in every mode, with two removal misses of up to -0.025 ns, and its
figures for every mode and corner are in its record (019-closure-flow.rst) and in signoff.csv. Runs 020 to
022 are checks on copies of run 016 (routed repair, the top-layer count, both workloads' power) and
are recorded without a row.

[$] Run 023's two failures are rows of the pending list under which nothing failed any more. Runs 023
and 024 read the same figures: setup +0.237 ns (func and capture) and +0.815 ns (shift) at the slow
corner, hold +0.045 ns at the fast corner, removal +0.246 ns. Their records are
023-test-taps-crossings.rst and 024-release.rst, and run 024's sign-off figures are in signoff.csv.

[%] Run 025's WNS and hold are the routed repair's own timing with the sign-off's Liberty and
extraction: setup +0.101 ns (func and capture) and +0.125 ns (shift) at the slow corner, hold +0.022
ns at the fast corner. Its area is the standard cell area without decap, filler and spare cells. Of
the sign-off only power and drop were run on it; its own skew check (0.682 ns) and current-density
check (Metal1 ratio 2.07) failed (025-base-layers.rst). Run 026 reuses the stages of its clone's
first build of a992dcd up to detailed routing, whose keys 3e9adba leaves unchanged. Its WNS is the
sign-off's (func and capture, slow corner), with hold +0.022 ns (test modes, fast) and area the
sign-off's cell area; its figures are in 026-release-1.1.rst. Run 027's WNS is the sign-off's (func and capture, slow
corner), with hold +0.027 ns (test modes, fast) and area the sign-off's cell area; its figures are in
027-channel-rails.rst and signoff.csv.

[&] Run 028's WNS is the sign-off's (func and capture, slow corner), with hold +0.026 ns (test modes,
fast) and area the sign-off's cell area. Its sign-off failed on shift_clk0's port skew (0.747 ns, 0.655
ns allowed) and its own checks passed (028-falling-edge-skew.rst). Run 029 reuses run 028's stages up to
placement, whose keys f396a7b leaves unchanged. Its routed repair, final stage and sign-off ran after
the clone was brought to b258886, which adds records, documents and the routed repair's new recipe
and changes no stage key. Its WNS is the sign-off's (func and
capture, slow corner), with hold +0.033 ns (every mode, fast) and area the sign-off's cell area. Its
sign-off is open on the top-layer item alone and its own checks passed, the capture-mode falling edge
at 0.386 ns (029-two-buffers.rst). Its figures are in signoff.csv.

[@] Run 030's WNS is the sign-off's (func and capture, slow corner), with hold +0.038 ns (func, typical)
and area the sign-off's cell area. Its sign-off failed on the clone's bench of f29301b, whose window run
still expected the old rule, and on one antenna net that diodes cannot clear. Its own skew (0.613 ns,
capture) and current-density (Metal1 ratio 1.310) checks failed (030-window-repair.rst). Run 031's WNS is the sign-off's (func and capture, slow corner), with hold
+0.007 ns (capture and shift, fast) and area the sign-off's cell area. Its sign-off failed only on the
planted skew fault, whose check fails on the design itself: its own skew check read 0.745 ns (func and
capture, slow). Every other own check passed (031-release-candidate.rst); its figures are in
signoff.csv. Run 032 reuses run 031's stages up to detailed routing, whose keys db2863f leaves
unchanged. Its WNS is the sign-off's (every mode, slow corner), with hold +0.034 ns (func, fast) and
area the sign-off's cell area. Its first sign-off failed only on the planted skew fault's pending
row, which had nothing left to hold, and every own check passed, core_clk's spread at 0.351 ns
(032-group-match.rst); its figures are in signoff.csv.


[%%] Run 033's WNS is the sign-off's (func and capture, slow corner), with hold +0.038 ns (func, fast)
and area the sign-off's cell area. Its first sign-off failed on 17 bench runs (at most 12), the
coverage build and the die area goal, and two later ones on memory. The sign-off at e3a0902 is OPEN
on top_layer and the die area goal, both in signoff/pending (033-window-issue.rst). Its own
current-density check failed (Metal1 ratio 1.184 on VSS above bank 7); every other own check passed,
the four-state check after its bench was brought to the new registers.

[$$] Run 034's WNS is the sign-off's (every mode, slow corner), with hold +0.040 ns (fast) and area the
sign-off's cell area. Its die, 1945 x 2505 um, meets the die area goal. Its sign-off failed on one SRAM
output over its capacitance limit, on a scan input that reached a link_clk register without a bound,
and on the own floorplan check, which a strap carried across the keep-out failed. Its own chain flush
failed in every chain, since entering test mode cleared the test-mode register through a hazard in its
reset bypass (034-area-mapping.rst). Run 035 took the first three fixes and was stopped during
placement once the hazard was found, to lay out all four in one run. Run 036's WNS, TNS and hold are
the routed repair's own (func, slow), with hold +0.031 ns (fast); it was stopped ahead of the final
stage and not signed off (036-reset-muxes.rst). Run 037's WNS is the routed repair's (func, slow),
with hold +0.008 ns (capture, fast); its DRC count is the sign-off's one density window. Its sign-off
was run in parts on the final database, and its shift setup read -3.529 ns against a chain list in
shift.sdc that no longer matched the chains (037-idle-compare.rst). Run 038's WNS is the sign-off's (func and
capture, slow corner), with hold +0.008 ns (capture and shift, fast) and area the sign-off's cell
area. Its sign-off is OPEN on top_layer alone and every own check passed (038-release.rst). Run 039's WNS is the sign-off's (func and capture, slow corner), with hold
+0.010 ns (capture and shift, fast) and area the sign-off's cell area. Its sign-off is OPEN on
top_layer alone (039-wide-spacing.rst); its figures are in signoff.csv.

