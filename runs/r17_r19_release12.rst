================================================
Runs r17 to r19: release 1.2, the gated layouts
================================================

Release 1.2 makes revision 2 again from synthesis with 53 new clock gates and three held pipeline
stages (``doc/plan.rst``, section Power recovery). Every layout below was built by ``make`` at
``THREADS=8`` and judged by partial sign-off runs, each with its own folder. The whole runs come
after, in r20 and r21.

.. image:: final_r19.png
   :width: 640


r17, the first gated layout
===========================

The first layout was made from the gated RTL as it stood before the spectrum row-start rewrite of
commit 44aa6e5 (the same logic), with the flow of commit cd003ed. Beside it, revision 2 was rebuilt
from synthesis without the new gates (RTL of 580f231), so that the gates can be judged against a
layout of the same flow. Sign-off's power check alone on each:

==========================  ============================  ===================
Group (mW)                  Revision 2 without new gates  First gated layout
==========================  ============================  ===================
Registers                   29.92                         20.70
Clock trees and gates       11.32                         8.90
Combinational               10.80                         11.11
SRAM macros                 2.45                          2.45
Total                       54.48                         43.16
==========================  ============================  ===================

So the gates took 11.3 mW off, as the plan's estimate said (11.33 mW), and the rebuilt revision 2
itself drew 0.3 mW less than release 1.1's ECO layout. The layout's timing held (setup +0.735 ns,
hold +0.098 ns), but the electrical check failed on one pin:

.. code-block:: text

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
        u_proj_store/g_pair[3].acc_capture[0]$_DFF_P_/Q 321.4 fF (at most 300)

The ECO stage had repaired loads on the global route's estimate, and sign-off times the slow
corner with 1.12 times the extracted capacitance, so this Q passed the flow and failed sign-off.
Load misses alone started no second round, since the macros' read data pins miss a limit that no
wire meets. Commit 105b1a7 makes a load miss at 1.12 times the extracted capacitance, outside the
macro pins, start another round. In r19 it did so once (``u_map_store/pair[2].cr_capture[59]``
at 0.347 pF), and the second round mended it.

The power review of the plan (``doc/design_review.rst``) timed the enables on this layout.


r18, spares, via stacks and the outline
=======================================

The second layout added a flip-flop to every spare group, the via stacks of finding I13 and the
load check. Thirteen checks of sign-off passed on it in two partial runs: slack 63 of 63,
electrical 28 of 28, clocks 33 of 33, constrained 26 of 26, sdc 34 of 34, exceptions, placement,
macros, grid, antenna, structure, crossings, and power 5 of 5. That run was stopped during its IR
check, so its power figure was not kept.

The third layout, of the committed RTL and flow, was handed off, and its abstract was compared
with release 1.0's. The outline had shrunk to 1905.96 x 1591.38 um (3.033 mm², below the locked
3.050 mm²) and 266 of the 519 signal pins had moved. The floorplan computed the outline from the
synthesized area, which the gates and the held stages had cut from 484,316 to 465,775 um², and
the pin placer follows the netlist. A fourth layout with the outline as a setting still moved the
pins. Commit c7f7123 takes the frozen outline as a setting and places every pin where 1.0's
abstract has it (``flow/pin_places.tcl``, written by ``scripts/frozen_pins.py``). A trial
floorplan then gave every pin of 1.0's floorplan in shape and place, and every macro in its place.
The floorplan check now compares the outline with the frozen one, and it fails on r17's layout
(``FAIL outline size: 1905.48 x 1587.60 um, frozen at 1917.00 x 1598.94 um``).


r19, the final layout
=====================

The final layout is that of commit c7f7123. It was judged by two partial runs with ``--record``,
which renewed all seventeen figures of ``pdc`` in ``signoff.csv``: bench, size, slack,
constrained, exceptions, sdc, clocks, power, ir, routing, parasitics and goals in the first, and
placement and macros in the second. The first passed eleven checks, and its goals check stopped
on ``die_area_um2``, which only the second measures (3.0652 mm², within 3.050 to 3.066). From
its report:

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   figures: synth_cells=28657 wire_length_um=3.1856e+06 power_mw=42.019 period_ns=7.5
            setup_slack_ns=0.61474 hold_slack_ns=0.10268

=====================================  ================  ================
Figure                                 1.1 (r15)         1.2 (r19)
=====================================  ================  ================
Power on the workload                  54.78 mW          42.02 mW
Registers                              29.91 mW          21.00 mW
Clock trees and gates                  11.13 mW          8.25 mW
Combinational                          11.28 mW          10.32 mW
Setup, worst of all modes and corners  +0.790 ns         +0.615 ns
Hold, worst of all modes and corners   +0.126 ns         +0.103 ns
Cells after synthesis                  30,786            28,657
Wire length                            3.397 m           3.186 m
Static drop, VDD and VSS               4.90 and 4.45 mV  4.57 and 3.60 mV
=====================================  ================  ================

The power by unit, from ``scripts/power_groups.py`` on the runs r16 and r19 (``r16_groups.csv``
and ``r19_groups.csv`` hold every group):

====================  ==========  ==========  ======
Unit                  1.1 (mW)    1.2 (mW)    Change
====================  ==========  ==========  ======
``u_proj_store``      8.34        4.17        -4.17
``u_peak_pick``       3.43        1.31        -2.12
``u_ctrl_regs``       2.32        0.42        -1.90
``u_map_store``       4.02        2.43        -1.59
``u_proj_acc``        2.09        1.11        -0.98
``u_luma_if``         1.50        0.71        -0.79
``u_ahb_if``          0.78        0.38        -0.41
``u_spec_fetch``      2.03        1.70        -0.33
six lanes             15.00       14.71       -0.28
``u_mbist``           0.67        0.46        -0.21
``u_pass_pipe``       5.33        5.24        -0.10
``u_jtag_tap``        0.15        0.12        -0.03
``u_constrainer``     9.04        9.18        +0.14
the rest              0.08        0.09        0.00
Total                 54.78       42.02       -12.76
====================  ==========  ==========  ======

The gated units fell by 12.5 mW, against the plan's 11.33 mW. The estimate counted the leaf
buffers only, while the tree above the gates also shrank (clock trees 8.25 mW against 11.13), and
the held stages also quietened the logic behind them (the peak picker's logic fell from 0.61 to
0.23 mW).

The gate enables on this layout, timed with the flow's extracted parasitics in the functional and
BIST modes (not a sign-off check, whose slack check covers them with its own parasitics): worst
setup of a new gate +1.933 ns (``u_ctrl_regs.u_replaced_gate``, slow corner), worst hold
+0.361 ns (``u_proj_store.g_pair[2].u_spec_capture_gate``, fast corner), and removal at the gated
reset flops +0.457 ns (fast corner).

The own checks (``make check-floorplan own-checks``) passed on this layout: floorplan, decap,
spares with a flop in each of the 68 groups, chains of 789 and 790 flops with 88 on ``hclk`` and
113 on ``tck``, the taps, the scan shift through all eight chains and the four-state reset of the
RTL and the final netlist.

Hand-off
--------

``make handoff`` wrote the views of this layout. The abstract's outline and all 521 pins, with
every shape, equal those of releases 1.0 and 1.1. The timing models agree with the routed block
within 2.2 ps at every group of ports and corner (``r19_handoff.rst``). Against 1.1, whose models
differ from 1.0's by at most 0.11 ps (``eco1_runs.rst``), the models changed as below at the slow
corner, because the netlist and the clock tree are new. At the typical and fast corners the
changes lie between -604 and +98 ps in the same pattern. Every figure meets the port budgets, which
sign-off's slack check holds.

.. code-block:: text

   Generated by scripts/record_diff.py from runs/r08_handoff.rst and build/handoff/record.rst.

========  ========================  ======  =======================  ==========  ==========  ===========
Corner    Ports                     Clock   Check                    Old (ns)    New (ns)    Change (ps)
========  ========================  ======  =======================  ==========  ==========  ===========
Slow      luma_*                    clk     setup time               0.665       1.040       +375
Slow      luma_*                    clk     hold time                1.230       1.365       +135
Slow      luma_*                    clk     clock to output, late    4.621       3.166       -1455
Slow      luma_*                    clk     clock to output, early   4.048       2.782       -1266
Slow      cand_*, vec_*             clk     setup time               0.688       0.460       -228
Slow      cand_*, vec_*             clk     hold time                1.153       1.204       +51
Slow      cand_*, vec_*             clk     clock to output, late    2.753       2.980       +227
Slow      cand_*, vec_*             clk     clock to output, early   2.169       2.335       +166
Slow      pass_*                    clk     setup time               -0.663      -0.727      -64
Slow      pass_*                    clk     hold time                1.119       1.209       +90
Slow      pass_*                    clk     clock to output, late    2.901       2.904       +3
Slow      pass_*                    clk     clock to output, early   2.402       2.468       +66
Slow      hsel, haddr* and 8 more   hclk    setup time               1.002       1.128       +126
Slow      hsel, haddr* and 8 more   hclk    hold time                -0.268      -0.004      +264
Slow      hsel, haddr* and 8 more   hclk    clock to output, late    1.744       2.265       +521
Slow      hsel, haddr* and 8 more   hclk    clock to output, early   1.119       1.096       -23
Slow      every other port          clk     setup time               0.356       -0.086      -442
Slow      every other port          clk     hold time                1.072       1.308       +236
Slow      every other port          clk     clock to output, late    4.348       4.426       +78
Slow      every other port          clk     clock to output, early   2.426       2.585       +159
Slow      every other port          hclk    setup time               0.732       1.210       +478
Slow      every other port          hclk    hold time                -0.083      0.005       +88
Slow      every other port          hclk    clock to output, late    1.546       1.214       -332
Slow      every other port          hclk    clock to output, early   1.315       1.078       -237
Slow      every other port          tck     setup time               25.326      24.888      -438
Slow      every other port          tck     hold time                -0.885      -0.557      +328
Slow      every other port          tck     clock to output, late    26.679      26.875      +196
Slow      every other port          tck     clock to output, early   1.527       1.739       +212
========  ========================  ======  =======================  ==========  ==========  ===========

The largest changes are at the luma port, whose outputs come 1.3 to 1.5 ns earlier, and at the
bus and TAP inputs, which need up to 0.5 ns more or less setup. Their paths were not traced
further, since each still meets its budget.

Not checked in these runs
-------------------------

DRC, LVS, gate simulation, equivalence, coverage, mutants, the frozen comparison and the rebuilt
views were not run on r19. The clean run r20 runs every check.
