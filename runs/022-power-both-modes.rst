Run 022: power and drop of both workloads on the routed chip
============================================================

Run 022 measures the shift workload on the routed database of run 016, beside the func workload that
the sign-off judges. Until now ``make ir-shift`` had read only the placed database of run 012, with
placement parasitics, no clock tree and the grid fed at every pad's core-side supply pins, and gave
35.9 mW and a drop of 0.131% (VDD) and 0.117% (VSS). The sign-off's func figure of run 016 was
120.27 mW, 27.62 mW of it in the pads, with a drop of 0.816% (9.79 mV).

``make ir-shift`` and ``make ir-func`` now read the final stage's database and its SPEF by default
and fail when either is missing. The final stage extracts at nominal capacitance (C_UNIT 1 PF), which
is the typical corner's extraction at which the power is judged. It equals the sign-off's typical
SPEF except for its date line, while the sign-off's slow and fast files scale it by 1.12 and 0.88.
The grid is now fed at the supply ports that the final stage puts on the bond pads, as in the
sign-off. Given the sign-off's own func power table, the drop script then reads the sign-off's
figures at the same cells::

   VDD fed at 6 ports on u_bond_vdd_0, u_bond_vdd_1, u_bond_vdd_2, u_bond_vdd_3, u_bond_vdd_4, u_bond_vdd_5
   drop VDD: 9.41 mV, 0.785% of 1.20 V, limit 1.60%, worst at clkbuf_5_8_0_u_core.g_lane[2].u_centroid_lane.clk (1336.56, 902.07 um): pass
   drop VSS: 9.79 mV, 0.816% of 1.20 V, limit 1.60%, worst at FILLER_143_2010 (1344.96, 906.36 um): pass

The old feed at every pad's supply pins took the ring's core supply bus as ideal, and read the shift
workload at 3.54 and 3.56 mV where the bond-pad ports give 4.88 and 5.07 mV.

The shift run is ``make ir-shift THREADS=2`` on copies of run 016's ``final/`` and
``global_place/scan_chains.txt``. The chain flush passes on the final netlist at both scan input
delays. The testbench fills the chains with random data and dumps 300 shift steps, in which the new
count of register pulses and output changes finds::

   flops       count  clocked    pulses  Q changes   share
   group 0      2827     2827    848100     431084   50.8%
   group 1      2545     2545    763500     376144   49.3%
   group 2      2478     2478    743400     380080   51.1%
   off chain       3        3      2100       1200   57.1%
   shift toggles: 50.4% of chain flops change Q per pulse of their group, 7853 of 7853 flops clocked, 300 shift steps
   power: 64.16 mW on the core grid, 38.23 mW in the pads, 102.39 mW in all, typical corner
   drop VDD: 4.88 mV, 0.407% of 1.20 V, limit 1.60%, worst at FILLER_142_1928 (1305.36, 902.58 um): pass
   drop VSS: 5.07 mV, 0.423% of 1.20 V, limit 1.60%, worst at FILLER_143_2010 (1344.96, 906.36 um): pass

The routed shift power is 1.8 times the placed figure, since the clock tree and the extracted wires
were missing at placement. The pads draw more in shift than in func, from the scan outputs that
toggle into their 10 pF loads, but their current stays off the core grid.

The func run is ``make ir-func THREADS=2`` on the same copies. The bench's workload run on the RTL
passes (``FIGURE link_rate_pct 100.00``), and its pin stimulus replayed on the final netlist gives
the same 2,080 records over 115,349 ns::

   activity: 154149 of 155080 pins annotated from build/func/func/func.vcd (99.4%)
   power: 94.08 mW on the core grid, 27.63 mW in the pads, 121.71 mW in all, typical corner
   drop VDD: 9.58 mV, 0.798% of 1.20 V, limit 1.60%, worst at clkbuf_5_8_0_u_core.g_lane[2].u_centroid_lane.clk (1336.56, 902.07 um): pass
   drop VSS: 9.96 mV, 0.830% of 1.20 V, limit 1.60%, worst at FILLER_143_2010 (1344.96, 906.36 um): pass

The replay reads 1.5% more core power than the sign-off's own simulation of the same workload.

=====================  ==========  ==========  =====  ================  ================
workload               core grid   pads        all    VDD drop          VSS drop
                       (mW)        (mW)        (mW)
=====================  ==========  ==========  =====  ================  ================
shift, placed (012)    35.9        \-          \-     0.131%            0.117%
shift, routed (016)    64.16       38.23       102.4  4.88 mV, 0.407%   5.07 mV, 0.423%
func, routed (016)     94.08       27.63       121.7  9.58 mV, 0.798%   9.96 mV, 0.830%
func, sign-off (016)   92.65       27.62       120.3  9.41 mV, 0.785%   9.79 mV, 0.816%
=====================  ==========  ==========  =====  ================  ================

The func workload stays the higher one, on the core grid and in all, so the sign-off's power and
drop checks keep running it. Both workloads have their worst drop in the channel between banks 2
and 3, beside bank 2's pin edge.

Each check was seen to fail once. The shift VCD of the first attempt opened its dump on a group 0
edge, so the count found 299 pulses in 300 steps for 2,826 flops of group 0 and failed; the
testbench now opens the dump in the last fill step's low phase. With the currents scaled by 5
(``IR_CURRENT_SCALE=5``) the drop check failed at 2.035% and 2.113%. A wrong scope
(``SHIFT_SCOPE=shift_tb/u_missing``) annotated 0.0% of the pins and stopped the power report. A
missing database, an empty ``IR_SPEF`` and a missing VCD each stopped the targets before any tool
ran, and the detailed route's database, which has no supply ports, stopped the drop script with
``IR FAIL: VDD has 0 supply port shapes``.

Current density was not judged, and both workloads were measured at the typical corner only, as the
sign-off measures power. The func run took about three hours on two shared cores, most of it in
compiling the bench, whose C++ lands in one 43 MB file with two output groups.
