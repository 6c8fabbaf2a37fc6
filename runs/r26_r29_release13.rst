=======================================================================
r26 to r29: release 1.3, one layout signed off at both grades
=======================================================================

The layout
==========

Commits 0d29a87 to 47d3668: 1.2's RTL synthesized at 6.25 ns, the capture registers started beside
their macros' pins and clocked 0.35 ns late (``doc/plan.rst``, section Speed grade of 160 MHz), and
the ECO stage's slew limit and capture clock trim. ``make build/pnr/final.gds THREADS=8``::

    [FLOW-040] 29710 cells, 4940 of them registers, area 1600097.2; the clock of 6.25 ns is missed by 0.16 ns, by an estimate of the layout
    Capture registers beside their macros' pins: 1128
    Capture registers on the schedule: 1128, 0.35 ns late
    Clock arrival: macros 1.378 to 1.821 ns, capture registers 2.121 to 2.191 ns
    Timing after repair (tree)                         func_slow setup +0.035  hold 0.183   all tns 0.000
    Timing after repair on global routes, overflow 11  func_slow setup -0.128  hold 0.225   all tns -3.589
    Detailed route: 0 markers
    Capture clock trim: u_proj_store/g_pair[0].u_acc_capture_gate/u_cell, setup 0.038 ns in, 0.335 ns out
    Capture clock trim: u_proj_store/g_pair[0].u_collar/u_capture_gate/u_cell, setup 0.078 ns in, 2.143 ns out
    Capture clock trim: u_proj_store/g_pair[0].u_spec_capture_gate/u_cell, setup 0.023 ns in, 2.104 ns out
    Timing after ECO round 1                           func_slow setup +0.071  hold 0.182   all tns 0.000

Two layouts before it decided the ECO stage. Without the slew limit, sign-off at 160 MHz missed by
0.055 ns (9 endpoints) on ``u_proj_acc/stage2_line[2]`` to ``column_write_data[23]``, where an
``a22oi_1`` drove 157 fF with a 2.03 ns edge (1.63 ns of delay). With the limit and without the
trim it missed by 0.041 ns (9 endpoints, all P0's reads into ``acc_capture``), since the tree had
clocked those registers only 0.09 ns after their macro: the read took 5.60 ns and the register's
setup 0.354 ns. With both, sign-off's timing passes at both grades.

r26: sign-off of both configurations, density fails
===================================================

``signoff run signoff/pdc160.toml --record`` and ``signoff run signoff/pdc.toml --record`` side by
side, on the working tree of commit 47d3668, whose files they equal (the views, the benches and the
configurations were committed during the runs). Both end SIGNOFF FAIL on one item of the density
deck, with the other 29 checks passed::

    FAIL  drc          3 of 4 items passed, 1767 s
          fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (800.00, 800.00) in pdc

A fresh clone of 47d3668 with ``build`` linked to an empty folder built the same layout
(``make handoff THREADS=8``): its ``final.def`` is byte-identical to the working tree's.

The deck's windows step by 400 um and it reports a window by its centre. A count on the deck's
input GDS gives the window from (400, 400) to (1200, 1200) um 15.8% of Metal2 wires and 8.0% of
fill, 23.8% in all, where 1.2's final GDS had 15.0% and 10.1%. The repairs of the 160 MHz layout
left fewer gaps of 3 um, which fill 1 um from wires needs. Commit acf15ca keeps Metal2 fill 0.6 um
from wires, and the same count then gives the lowest window of each layer, Metal1 to Metal5,
40.6%, 28.1%, 26.5%, 30.0% and 39.4%. Sign-off's timing of the new GDS is unchanged
(+0.006 ns at 160 MHz, +1.102 ns at 133 MHz); the models, whose parasitics count the fill, changed
in the last digits and were written again.

r27: sign-off of both configurations with --record
=================================================

The same two runs on commit acf15ca, side by side. Both end SIGNOFF PASS, each with 30 checks
passed (frozen, levels, faults and record not applicable; record wrote ``runs/signoff.csv``)::

    SIGNOFF PASS pdc160: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS pdc: 30 passed; not applicable: frozen, levels, faults, record
    PASS  drc          3 of 3 items passed, 1858 s
    PASS  lvs          11 of 11 items passed, 951 s
    PASS  goals        5 of 5 items passed
    coverage 97.7% of lines and 95.5% of branches with all benches (97.5% and 95.3% by the main
    bench alone); mutants 29 of 30 and 19 of 20 in control logic (28 and 17 by the main bench
    alone), survivors 24 and 98

Figures::

    pdc    (133 MHz)  setup +1.1023 ns  hold +0.0862 ns  power 42.697 mW (goal 43.8)
    pdc160 (160 MHz)  setup +0.0063 ns  hold +0.0862 ns  power 51.08 mW (goal 54.78)
    IR drop, static at the workload: 133 MHz VDD 3.73 mV (0.31%), VSS 3.53 mV (0.29%);
                                     160 MHz VDD 4.46 mV (0.37%), VSS 4.22 mV (0.35%)
    bench: region 227 cycles at 7.5 ns, 226 at 6.25 ns; constrainer latency 9 cycles at both

The own checks on the same layout (``make signoff SIGNOFF=echo``, which skips the sign-off command
and runs the rest)::

    PASS decap: 0 of 222 squares of 100 um under 4%, lowest 12.08% at (1904, 304) um
    PASS spare share: 483 spare gates in 69 groups, 1.23% of 39300 instances, about 1% asked
    PASS spare flops: 69 spare flip-flops, 0 of 69 groups without one
    PASS core chain balance: 789 to 790 flops, shortest 99.9% of longest, at least 80%
    PASS chain ends: no chain ends on the first stage of a synchronizer
    PASS taps of VDD: 6 points on its TopMetal1 wires in a 3 x 2 array
    SCAN SHIFT PASS: 8 chains, 1612 cycles at 25 MHz
    rtl/files.f: RESET X PASS: 1070 samples of six control outputs, none unknown
    build/pnr/final.v: RESET X PASS: 1070 samples of six control outputs, none unknown
    PASS utilization: 52.68% of a 1908.96 x 1591.38 um core, target 53%
    PASS outline size: 1917.00 x 1598.94 um, frozen at 1917.00 x 1598.94 um

Hand-off: the abstract's outline and all 519 signal pins and 2 supplies equal 1.0's; the models
agree with the routed block within 4.2 ps (``r26_handoff.rst``, from the layout of acf15ca).
Against release 1.2's models (``r19_handoff.rst``), the worst port of each group moves as follows
at the slow corner (ns, 1.3 minus 1.2)::

    luma_*          clk   setup +0.332  hold -0.315  clock to output late -0.175  early -0.165
    cand_*, vec_*   clk   setup +0.094  hold +0.043  clock to output late +0.012  early +0.019
    pass_*          clk   setup +0.148  hold +0.049  clock to output late +0.067  early -0.028
    AHB ports       hclk  setup -0.362  hold +0.160  clock to output late -0.484  early +0.139
    other ports     clk   setup +0.032  hold -0.116  clock to output late -0.124  early -0.179
    other ports     hclk  setup -0.976  hold +0.177  clock to output late +0.179  early +0.156
    other ports     tck   setup -0.033  hold +0.038  clock to output late -0.009  early +0.200

Each still meets the port budgets of both grades; the chip must read the new models.

r28: the clean release runs, without the lock
=============================================

A fresh clone of commit 7d2c3bc, ``build`` linked to an empty folder under ``/var/cache``, on a
replaced machine, then ``make signoff THREADS=8 SIGNOFF_ARGS=--release``: synthesis, the layout,
the hand-off views, both release runs side by side and the own checks. The layout's report lines
equal those of r26 and r27 (above), and the views it wrote equal the committed ones (the sign-off
command's ``rebuilt``, 4 of 4 items in each run)::

    Capture registers on the schedule: 1128, 0.35 ns late
    Clock arrival: macros 1.378 to 1.821 ns, capture registers 2.121 to 2.191 ns
    Timing after repair on global routes, overflow 11  func_slow setup -0.128  hold 0.225
    Detailed route: 0 markers
    Capture gates trimmed: 3
    Timing after ECO round 1                           func_slow setup +0.071  hold 0.182
    SIGNOFF PASS pdc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS pdc160: 30 passed; not applicable: lock, frozen, levels, faults
    pdc    setup_slack_ns=1.1023 hold_slack_ns=0.086248 power_mw=42.697 bench_region_cycles=227
    pdc160 setup_slack_ns=0.006291 hold_slack_ns=0.086248 power_mw=51.08 bench_region_cycles=226

The own checks after them all passed, with the figures of r27 (decap lowest 12.08%, 483 spare
gates in 69 groups with 69 spare flip-flops, chains of 789 to 790, 88 and 113 flops, scan shift of
8 chains, four-state reset of the RTL and of the final netlist).

The clone stood where the sign-off command found no lock to compare, so in both runs the lock
check was not applicable, where a release run must compare it. ``signoff run --only lock`` of both
configurations, each with its own ``--out``, in the checkout of the same commit passed (3 of 3
items each), but that is not the release run. The release runs were made again as r29.

r29: the clean release runs of release 1.3
==========================================

The same, from another fresh clone of commit 7d2c3bc that stood where the sign-off command
compares the lock, ``build`` linked to an empty folder under ``/var/cache``:
``make signoff THREADS=8 SIGNOFF_ARGS=--release``. It built the layout once (4 minutes on this
machine), wrote the views, ran both release runs side by side (about 20 minutes, the density deck
the longest at 1141 s) and the own checks. Its ``final.def`` is byte-identical to r28's. Both end
SIGNOFF PASS with 31 checks passed, the lock's among them::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      4 of 4 items passed
    SIGNOFF PASS pdc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc160: 31 passed; not applicable: frozen, levels, faults

Figures (the same as r27's)::

    pdc    (133 MHz)  setup +1.1023 ns  hold +0.0862 ns  power 42.697 mW (goal 43.8)
    pdc160 (160 MHz)  setup +0.0063 ns  hold +0.0862 ns  power 51.08 mW (goal 54.78)
    bench: region 227 cycles at 7.5 ns, 226 at 6.25 ns; constrainer latency 9 cycles at both
    synth_cells 29696, cell area 639,480 um2, wire length 3.18 m, 36,700 timed endpoints

A release run counts mutants with the main bench alone. Its survivors are 24 and 28 of all 30, and
96, 98 and 108 of the 20 in control logic (mutant 97 set aside by the command's rule and redrawn);
with the extra benches of the record runs, only 24 and 98 survive (r27).

The own checks after them::

    PASS decap: 0 of 222 squares of 100 um under 4%, lowest 12.08% at (1904, 304) um
    PASS spare share: 483 spare gates in 69 groups, 1.23% of 39300 instances, about 1% asked
    PASS spare flops: 69 spare flip-flops, 0 of 69 groups without one
    PASS core chain balance: 789 to 790 flops, shortest 99.9% of longest, at least 80%
    PASS chain ends: no chain ends on the first stage of a synchronizer
    PASS taps of VDD: 6 points on its TopMetal1 wires in a 3 x 2 array
    Target check passed
    SCAN SHIFT PASS: 8 chains, 1612 cycles at 25 MHz
    rtl/files.f: RESET X PASS: 1070 samples of six control outputs, none unknown
    build/pnr/final.v: RESET X PASS: 1070 samples of six control outputs, none unknown

``make check-floorplan THREADS=8`` in the same clone afterwards::

    PASS utilization: 52.68% of a 1908.96 x 1591.38 um core, target 53%
    PASS outline size: 1917.00 x 1598.94 um, frozen at 1917.00 x 1598.94 um

Release 1.3 is commit 7d2c3bc, the commit of these runs.
