===============
Release figures
===============

Every release of ``pdc`` was signed off by its own record and release runs, and this page keeps
their figures beside the limits that held at the time. The README gives those of the latest
release. A column names the run that made its figures, and a cell that names another run takes its
figure from that run. The run records in ``runs/`` give the report lines behind each figure.

In every release the slow corner is 1.08 V and 125 C and the fast corner 1.32 V and -40 C, with 5%
derate. Releases 1.0 to 1.2 were timed with the specification's uncertainty, and from release 1.3
each grade has its own.


How the releases came about
===========================

Release 1.0 started from 53% utilization (cells and macros over the core) on 1917.00 x 1598.94 um,
and releases 1.1 to 1.3 kept that outline. Release 1.1 was a metal-only ECO on 1.0's routed
database (``runs/eco1_plan.rst``). The files that built it (``eco/``, its stage script, its
sign-off configuration and views) are in its commits and left the main line once revision 2 was
folded in. Releases 1.2 and 1.3 keep 1.0's outline, pins and macro places, so their abstracts' pins
equal those of 1.0 and 1.1. From release 1.3 one layout is signed off at both speed grades of the
converter: ``signoff/pdc.toml`` with the specification's limits at 133 MHz, and
``signoff/pdc160.toml`` with the core clock at 160 MHz (``doc/plan.rst``, section Speed grade of
160 MHz).

Release 1.4 puts release 1.3's netlist into the chip's smaller slot of at most 2.60 mm²
(``doc/plan.rst``, section Compact outline). Its outline is the slot, 15% smaller than 1.0's, at
62.5% utilization. Release 1.4 moves every pin with its outline (``doc/integration.rst``, section
Release 1.4), but every interface keeps its edge and 1.0's order of pins along it, so the chip
takes a new abstract and new timing models with the same constraints.

Release 1.5 adds production test on the same outline: stuck-at patterns from our own generator
(``atpg/``, ``make atpg``), a timed capture mode in both configurations, and a test loop in each
macro wrapper that returns the write data as read data in test mode (``doc/plan.rst``, section
Scan). Release 1.6 keeps 1.5's layout byte for byte and measures its power integrity:
electromigration of the grid and of the busiest nets, an estimate of the droop within a cycle, and
the power and drop of the memory BIST, which two more sign-off configurations judge, and of scan
(``doc/power_grid.rst``, section Power integrity of the release). Releases 1.5 (eea857a), 1.4
(319cc8c), 1.3 (7d2c3bc) and 1.2 (dae2102) stay buildable from their commits, as the README's
release table gives.


Releases 1.4 to 1.6
===================

The figures of 1.4 come from its record runs r38 on the layout of commit d57492f (the clean release
runs r39 gave the same, ``runs/r30_r39_compact_outline.rst``), those of 1.5 from the record runs r43
and ``make atpg`` on the layout of commit 37ac3bd, which the release runs r46 of commit eea857a gave
again with the Metal2 fill changed (``runs/r40_r46_production_test.rst``). Release 1.6 keeps that
layout, and the release runs r49 of commit 3f5ad4f gave the same figures. Its new rows, marked
(1.6), come from our power-integrity checks r47 on r46's sign-off runs, which r49 repeated
(``runs/r47_r49_power_integrity.rst``). They stand in the 1.5 columns because 1.6 measured them on
1.5's layout.

.. list-table::
   :header-rows: 1
   :widths: 22 18 15 15 15 15

   * - Target
     - Limit
     - 1.4 at 133 MHz (r38)
     - 1.4 at 160 MHz (r38)
     - 1.5 at 133 MHz (r43)
     - 1.5 at 160 MHz (r43)
   * - Power on the workload
     - 43.8 mW at 133 MHz, 54.78 mW at 160 MHz (goals)
     - 42.47 mW
     - 50.84 mW
     - 42.34 mW
     - 50.67 mW
   * - Setup, every mode and corner (slow corner binds)
     - 0
     - +1.203 ns
     - +0.179 ns
     - +1.310 ns
     - +0.097 ns
   * - Hold, every mode and corner (fast corner binds)
     - 0
     - +0.087 ns
     - +0.087 ns
     - +0.029 ns
     - +0.029 ns
   * - Region time
     - 617 cycles at 133 MHz, 740 at 160 MHz
     - 227 cycles
     - 226 cycles
     - 227 cycles
     - 226 cycles
   * - Constrainer latency
     - 9 cycles
     - 9 cycles
     - 9 cycles
     - 9 cycles
     - 9 cycles
   * - Size (sign-off's count of the synthesized netlist)
     - about 30,000 cells
     - 29,696 cells
     - the same netlist
     - 31,306 cells
     - the same netlist
   * - Die area
     - at most 3.066 mm² (limit), at most 2.60 mm² (goal of 1.4)
     - 2.598 mm² (1785.12 x 1455.30 um)
     - the same layout
     - 2.598 mm² (1785.12 x 1455.30 um)
     - the same layout
   * - Utilization at the floorplan (cells and macros over the core)
     - 53% at 1.0's start
     - 62.46%
     - the same layout
     - 63.15%
     - the same layout
   * - Pins
     - each interface on its edge, 1.0's order
     - new places, 1.0's order on every edge
     - the same layout
     - 1.4's places
     - the same layout
   * - Static IR drop at the workload
     - 1.6% (limit), 0.96% (the block's share from 1.6, a goal)
     - 0.69% (VDD), 0.59% (VSS)
     - 0.82% (VDD), 0.71% (VSS)
     - 0.74% (VDD), 0.57% (VSS)
     - 0.88% (VDD), 0.69% (VSS)
   * - Grid electromigration, 1.25 times the workload's currents (1.6)
     - the kit's DC limits, 100%
     - not measured
     - not measured
     - 55.1%, a Metal1 rail (r47)
     - 66.1%, a Metal1 rail (r47)
   * - Signal electromigration, rectified average (1.6)
     - the kit's DC limits, 100%
     - not measured
     - not measured
     - 33.4%, a clock net (r47)
     - 40.1%, a clock net (r47)
   * - Droop within a cycle, estimate per 100 um square (1.6)
     - 32 mV a rail (plan)
     - not measured
     - not measured
     - 675 mV, 174 of 198 squares over (r47), missed
     - 673 mV, 174 of 198 squares over (r47), missed
   * - Memory BIST, worst element of one macro's march (1.6)
     - 0.96% drop, below the power goal
     - not measured
     - not measured
     - 40.63 mW, 0.73% (VDD), 0.57% (VSS) by sign-off (r49)
     - 48.64 mW, 0.87% (VDD), 0.68% (VSS) by sign-off (r49)
   * - Scan at 25 MHz, patterns and every flop toggling (1.6, own check)
     - 0.96% drop
     - not measured
     - not measured
     - 23.0 and 35.0 mW, 0.208% and 0.316% (r47)
     - the same
   * - Decap per 100 um square of logic
     - 4% of cell area
     - at least 19.89%
     - the same layout
     - at least 17.36%
     - the same layout
   * - Spare cells
     - about 1%
     - 0.99%, 55 groups with a flip-flop each
     - the same layout
     - 0.96%, 55 groups with a flip-flop each
     - the same layout
   * - Scan chains, core balance
     - within 20%
     - 789 to 790 flops, all eight flushed
     - the same layout
     - 789 to 790 flops, all eight flushed
     - the same layout
   * - DRC, LVS, antenna, routing, density
     - clean
     - clean, the extra rules included
     - clean, the extra rules included
     - clean, the extra rules included (r46)
     - clean, the extra rules included (r46)
   * - Capture mode, setup and hold, every corner
     - 0
     - not a mode
     - not a mode
     - setup +9.924 ns, hold +0.106 ns
     - the same
   * - Stuck-at test coverage (collapsed faults)
     - 98% (target)
     - not graded
     - the same netlist
     - 96.78% (r43), missed
     - the same netlist
   * - Stuck-at fault coverage (collapsed faults)
     - reported
     - not graded
     - the same netlist
     - 89.54% (r43)
     - the same netlist
   * - Patterns and test time at 25 MHz
     - reported
     - none
     - none
     - 1,264 patterns, 40.0 ms (r43)
     - the same patterns

The shortest core clock period that 1.5's routed layout closes at is about 6.153 ns: 6.25 ns less
the slow corner's setup slack at 160 MHz, with the port budgets at their 160 MHz values. On 1.4's
layout it was about 6.071 ns. Both are read from the slack, not from a sign-off run at that period.

All four configurations end SIGNOFF PASS, 31 checks each with the lock compared, in the release
runs r49 (commit 3f5ad4f, release 1.6), which a clean ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` from a fresh clone made, with the own checks passing after them. Its final
DEF equals 1.5's byte for byte. The power checks and ``make atpg`` followed on the same layout
(``runs/r47_r49_power_integrity.rst``). Release 1.5's runs r46 (commit eea857a) did the same for
its two configurations. The record runs r43 had failed only the DRC deck's global Metal2 density
(34.78% against 35%), which the Metal2 fill at 0.42 um spacing mended.


Release 1.3
===========

Release 1.3 is revision 2 made again from synthesis with the core clock at 6.25 ns, so that one
layout is signed off at both speed grades. The RTL is release 1.2's. The speed comes from the
placement and the clock schedule, which clocks the 1,128 registers that capture the macros' read
data 0.35 ns late. Release 1.3 keeps 1.0's outline, pins and macro places, and adds the constraints
of the 160 MHz grade (``doc/integration.rst``, section Release 1.3).

The figures come from the record runs r27 of both configurations on the layout of commit acf15ca,
which the clean release runs r29 of commit 7d2c3bc made again byte for byte
(``runs/r26_r29_release13.rst``). The table is the one in the README of release 1.4's record
commit (319cc8c).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.3 at 133 MHz (r27)
     - 1.3 at 160 MHz (r27)
   * - Power on the workload
     - 43.8 mW at 133 MHz, 54.78 mW at 160 MHz (goals)
     - 42.70 mW
     - 51.08 mW
   * - Setup, every mode and corner (slow corner binds)
     - 0
     - +1.102 ns
     - +0.006 ns
   * - Hold, every mode and corner (fast corner binds)
     - 0
     - +0.086 ns
     - +0.086 ns
   * - Region time
     - 617 cycles at 133 MHz, 740 at 160 MHz
     - 227 cycles
     - 226 cycles
   * - Constrainer latency
     - 9 cycles
     - 9 cycles
     - 9 cycles
   * - Size (sign-off's count of the synthesized netlist)
     - about 30,000 cells
     - 29,696 cells
     - the same netlist
   * - Die area
     - at most 3.066 mm² (limit), at most 2.60 mm² (goal of 1.4)
     - 3.065 mm² (1917.00 x 1598.94 um)
     - the same layout
   * - Utilization at the floorplan (cells and macros over the core)
     - 53% at 1.0's start
     - 52.68%
     - the same layout
   * - Pins
     - each interface on its edge, 1.0's order
     - 1.0's places
     - the same layout
   * - Static IR drop at the workload
     - 1.6%
     - 0.31% (VDD), 0.29% (VSS)
     - 0.37% (VDD), 0.35% (VSS)
   * - Decap per 100 um square of logic
     - 4% of cell area
     - at least 12.08%
     - the same layout
   * - Spare cells
     - about 1%
     - 1.23%, 69 groups with a flip-flop each
     - the same layout
   * - Scan chains, core balance
     - within 20%
     - 789 to 790 flops, all eight flushed
     - the same layout
   * - DRC, LVS, antenna, routing, density
     - clean
     - clean, the extra rules included
     - clean, the extra rules included

The shortest core clock period that 1.3's routed layout closes at is about 6.244 ns: 6.25 ns less
the slow corner's setup slack of 0.006 ns at 160 MHz, with the port budgets at their 160 MHz
values. This is read from the slack, not from a sign-off run at that period.


Release 1.2
===========

Release 1.2 is revision 2 made again from synthesis with 53 more clock gates on register groups
that load in few cycles, at 42.02 mW on the workload against release 1.1's 54.78 mW
(``doc/plan.rst``, section Power recovery, and ``runs/r17_r19_release12.rst``). It is signed off at
its power target: SIGNOFF PASS in the clean run r20, the release run r21 and the record run r22, all
on commit dae2102 (``runs/r20_r22_release12.rst``). It keeps 1.0's outline, pins and macro places,
so only power and the timing models change for the chip (``doc/integration.rst``, section Release
1.2).

The figures come from the clean run r20 on commit dae2102, unless the row names another run. The
table is the one in the README of commit 45f3eca, which recorded release 1.2.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.2 (r20)
   * - Power on the workload
     - 43.8 mW (1.2's goal)
     - 42.02 mW
   * - Setup, every mode and corner
     - 0
     - +0.615 ns, ``u_luma_if`` to the A_MEN pin of macro P7
   * - Hold, every mode and corner
     - 0
     - +0.103 ns, scan path in the constrainer
   * - Region time
     - 617 cycles
     - 227 cycles
   * - Constrainer latency
     - 9 cycles
     - 9 cycles
   * - Size
     - about 30,000 cells
     - 28,657 cells after synthesis
   * - Outline
     - 3.050 to 3.066 mm²
     - the same, pins and macros of 1.0
   * - Utilization at the floorplan
     - 53%
     - 52.39% in 1.0's outline
   * - Static IR drop at the workload
     - 1.6%
     - 0.38%
   * - Decap per 100 um square of logic
     - 4% of cell area
     - at least 4.58%
   * - Spare cells
     - about 1%
     - 1.27%, 68 groups, each with a flip-flop
   * - Scan chains, core balance
     - within 20%
     - 789 to 790 flops, all eight flushed
   * - Activ density
     - at least 35%
     - passes the density deck
   * - DRC, LVS, antenna, routing
     - clean
     - clean, the extra rules included
   * - March test on the final netlist
     - passes
     - passes


Releases 1.0 and 1.1
====================

Release 1.0 (revision 1) is commit 7378527. ``make signoff`` from a clean checkout of commit
782cf0d built the layout, the views and the own checks and gave SIGNOFF PASS (run r08), and the
release run on that layout, ``signoff run --release`` (run r10), gave SIGNOFF PASS with nothing
open. Commit 7378527 differs from 782cf0d only in records, documents, the scripts that write
document tables, and a make rule for a smaller picture.

Release 1.1 (revision 2) is commit eaa3482. It resets CTRL.CONSTRAIN_EN to 0 and reads ID as
0x50444302, and was made as a metal-only ECO on 1.0's routed database, with spare gates and new
wires alone. No cell was added, moved, removed or resized (``doc/plan.rst``, section Metal-only
ECO, and ``runs/eco1_plan.rst``). ``make signoff`` from a clean checkout of commit bf762b9 rebuilt
both and gave SIGNOFF PASS for ``pdc`` and for ``pdc_eco1``, with the own checks passing on both
layouts (run r13). The record run gave SIGNOFF PASS (r14), and the release run of
``signoff/pdc_eco1.toml`` on commit eaa3482 gave SIGNOFF PASS with nothing open (r15).

The figures of 1.0 come from its release run r10 on the layout of commit 782cf0d, those of 1.1 from
its release run r15 on the ECO layout (rebuilt byte for byte from commit bf762b9 in r13), unless
the row names another run. The table is the one in the README of release 1.1's record commit
(5fbed29), which had no power row. Release 1.1 drew 54.78 mW on the workload in r15, as the
README of commit 45f3eca gives.

=====================================  ====================  =================================  ===============================
Target                                 Limit                 1.0 (r10)                          1.1 (r15)
=====================================  ====================  =================================  ===============================
Setup, every mode and corner           0                     +0.790 ns, ``u_spec_fetch`` to     +0.790 ns, the same path
                                                             a ``g_lane[4]`` accumulator
Hold, every mode and corner            0                     +0.126 ns, scan path in the        +0.126 ns, the same path
                                                             P3/P7 collar
Region time                            617 cycles            227 cycles                         227 cycles
Constrainer latency                    9 cycles              9 cycles                           9 cycles
Size                                   about 30,000 cells    30,836 cells after synthesis       30,786 cells after synthesis
                                                                                                of the patched RTL
Outline                                3.050 to 3.066 mm²    1917.00 x 1598.94 um, 3.065 mm²    the same
Utilization at the floorplan           53%                   53.00% (r08)                       the same placement
Static IR drop at the workload         1.6%                  0.41%                              0.41%
Decap per 100 um square of logic       4% of cell area       at least 12.6% (r08)               the same cells
Spare cells                            about 1%              1.04%, 68 groups (r08)             1.03%, 68 groups (r11)
Scan chains, core balance              within 20%            789 to 790 flops, all eight        the same chains, all eight
                                                             flushed (r08)                      flushed (r13)
Activ density                          at least 35%          37.06% (r08)                       the same base layers
DRC, LVS, antenna, routing             clean                 clean                              clean
Cells added, removed, moved by ECO     0                     -                                  0, 0, 0
Nets rerouted by the ECO               the plan's 13         -                                  13 (12 and the fill)
March test on the final netlist        passes                passes                             passes
=====================================  ====================  =================================  ===============================
