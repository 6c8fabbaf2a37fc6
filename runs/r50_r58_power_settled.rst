Runs r50 to r58: macro access power counted, droop in time, release 1.7
=======================================================================

Release 1.7 settles the two power figures that release 1.6 left open, on 1.5's layout, which it
keeps byte for byte. Every run below read the layout of the release runs r49 (commit 3f5ad4f)
unless it says otherwise.

r50: the macros' access power, counted
--------------------------------------

A probe in the kit's SRAM model and our simulator main counted every edge of each macro's two clock
pins by the state of its enables just before the edge, and every toggle of the other inputs with
the enable's state (``scripts/macro_power/``). The timer's rule applied to the same pin activity
reproduces sign-off's figure of every macro within 0.006%, so the gap is the independence rule. No
macro reads and writes in one cycle in any window::

    pdc           41275 to 620625           8.483      2.447      +6.036      +0.5783 / +0.2350
    pdc160        34565 to 517240           10.177     2.935      +7.242      +0.6937 / +0.2819
    pdc_mbist     140082.25 to 143674.75    20.578     19.567     +1.011      +0.1263 / 0.0000
    pdc160_mbist  119191.625 to 122185.375  24.749     23.514     +1.235      +0.1533 / +0.0014

The columns are the window, the counted and the timer's access power of the fourteen macros in
mW, their difference, and the mean difference per instance of the 256x48 and 256x64 types, which
``signoff/macro_power_*.toml`` give sign-off as ``[power] macro_mw``. Per macro on the workload:

=================================  ======  ======  ==============  ========  ======  ==============  ========  ======
Macro                              Reads   Writes  133 MHz count   timer     gap     160 MHz count   timer     gap
=================================  ======  ======  ==============  ========  ======  ==============  ========  ======
``u_map_store/pair[0].u_map0``     23,193  239     2.016           0.621     +1.395  2.419           0.746     +1.674
``u_map_store/pair[0].u_map1``     47      102     0.020           0.005     +0.015  0.024           0.006     +0.018
the other four map macros          0       0       0.003 to 0.005  the same  0.000   0.004 to 0.006  the same  0.000
``u_proj_store/g_pair[0].u_high``  5,586   4,669   0.899           0.248     +0.651  1.078           0.297     +0.781
``u_proj_store/g_pair[0].u_low``   4,511   3,200   0.705           0.203     +0.502  0.846           0.243     +0.603
``g_pair[1]`` to ``[3].u_high``    5,586   4,730   0.903 to 0.904  0.248     +0.655  1.083 to 1.084  0.298     +0.786
``g_pair[1]`` to ``[3].u_low``     4,510   3,200   0.705           0.202     +0.502  0.846           0.243     +0.603
=================================  ======  ======  ==============  ========  ======  ==============  ========  ======

Powers in mW.

Scan at 25 MHz hardly uses the macros, and the count equals the timer within 0.03 mW. In the BIST
windows the whole gap sits on the macro under test (P4: 6.55 against 5.52 mW at 133 MHz). Release
1.1's RTL (commit eaa3482) under its own bench gives the same reads and writes on its workload,
8.483 mW counted against 2.447 mW by the timer's rule, which is r16's split of its sign-off run
r15. So 1.1 draws 60.82 mW with the access power counted, and the goals follow as 48.65 mW at
133 MHz and 60.82 mW at 160 MHz (``doc/plan.rst``, section Power goals restated). The current RTL
and the final netlist meet the macros alike: every count and every input value before each of the
1,081,458 macro clock edges of the workload are equal.

r51 to r54: sign-off with the counted access power
--------------------------------------------------

r51 ran sign-off's power, IR and goal checks on pdc and pdc160 with the ``macro_mw`` keys (the
goal check failed only for the figures that a partial run does not measure). r52 ran our window
analysis with each macro's own gap instead of its type's mean. r54 is the record runs of the four
configurations, all SIGNOFF PASS with 30 checks::

    figures: ... power_mw=48.379 period_ns=7.5 setup_slack_ns=1.3098 hold_slack_ns=0.028648 ...
    SIGNOFF PASS pdc: 30 passed; not applicable: frozen, levels, faults, record
    figures: ... power_mw=57.912 period_ns=6.25 setup_slack_ns=0.097254 hold_slack_ns=0.028648 ...
    SIGNOFF PASS pdc160: 30 passed; not applicable: frozen, levels, faults, record

=======================  ==============  ==============  ==============  ==============
Figure                   pdc, 1.6 (r49)  pdc, 1.7 (r54)  pdc160, 1.6     pdc160, 1.7
=======================  ==============  ==============  ==============  ==============
Power on the workload    42.34 mW        48.38 mW        50.67 mW        57.91 mW
Of it, SRAM macros       2.45 mW         8.49 mW         2.94 mW         10.18 mW
Power goal               43.8 mW         48.65 mW        54.78 mW        60.82 mW
Static drop, VDD         0.74%           0.749%          0.88%           0.897%
Window analysis, VDD,    -               0.761%          -               0.912%
each macro's own (r52)
BIST window power        40.63 mW        41.64 mW        48.64 mW        49.87 mW
=======================  ==============  ==============  ==============  ==============

r53: the grid model's DC calibration
------------------------------------

The tolerance was fixed before the first solve (worst node of each rail within 5%, every 100 um
square within 5% or 0.2 mV). A first model of plain Metal1 rails read 18% (VDD) and 41% (VSS)
high and was not used. Sign-off's IR analysis meshes Metal1 with the cells' pin shapes and ties
each pin by 1 mOhm, which its own network, written out and solved by us, reproduces within 12 uV.
The model copies that mesh and passes on every configuration, on r49's folders and again on r54's
with the ``macro_mw`` keys::

    pdc VDD: worst drop sign-off 8.988 mV (decap_fill_41559), model 8.980 mV (rebuffer9800), -0.09%; ... 0 of 200 ... PASS
    pdc160 VSS: worst drop sign-off 8.418 mV (clkbuf_leaf_246_clk), model 8.422 mV (output8588), +0.04%; ... 0 of 198 ... PASS
    pdc160_mbist VSS: worst drop sign-off 8.220 mV (FILLER_379_1299), model 8.236 mV (input8435), +0.19%; ... 0 of 198 ... PASS

.. image:: r53_calibration_vdd_160.png
   :width: 90%

The model, sign-off and their difference per 100 um square at 160 MHz on VDD (r49's folder), from
0 to 10.6 mV, and the difference within 0.035 mV.

The review
----------

The method was reviewed before the first full measurement (``doc/design_review.rst``, section
Supply-droop review). On the first case folders the review's own solver gave 621 mV at 160 MHz and
715 mV in scan. It found the pulse shapes, the doubled switching charge and the margin stacked on
the peak cycles to set most of that, and showed that 1.6's 45 ohm is 1.9 to 2.4 ohm for the worst
square's own burst. The current waveforms were rewritten by its findings (charge on output
transitions with widths from ngspice, switching on rising outputs only, the Liberty clock-pin
energy, every cell's capacitance, the judged figure at 1.0) before r55.

r55: the droop in time
----------------------

All 295 windows (142 and 149 workload cycles, one BIST and two scan cycles, each with the cycle
before) on both rails at 1.0, 590 rail runs in 750 s at 8 processes::

    func160_c2290                VDD     247.532    1.680        2.683   1251  ...  FAIL
    shift_capture                VDD     278.350   43.440        0.871   8001  ...  FAIL
    590 rail runs, 590 over 32 mV, 0 failed to run, in 750.5 s

The families' worst figures, maps and the sensitivities stand in ``doc/power_grid.rst``, section
Supply droop. The worst window at 2 ps instead of 10 ps reads 247.8 against 247.5 mV. Every window
fails on both rails. The worst nodes are Metal1 rails far from their first stack, and the whole
block fails on the clock-edge burst.

r56: remedies tried
-------------------

Each remedy on the worst window of each family (``scripts/droop/variant.py``), against r55:

======================================  ===========  ===========  ===========  ===========  ===========
Remedy                                  160 VDD      160 VSS      BIST 160     Scan VDD     Squares over
                                                                  VDD                       160 VDD
======================================  ===========  ===========  ===========  ===========  ===========
None (r55)                              247.5 mV     188.1 mV     191.3 mV     278.3 mV     145
Decap in 4,162 filler sites, 132.9 pF   246.8 mV     187.2 mV     190.4 mV     277.5 mV     131
Stacks on rails far from one            166.6 mV     117.0 mV     164.8 mV     216.8 mV     119
Ideal clock schedule over 1 ns          225.5 mV     174.4 mV     77.0 mV      279.8 mV     117
All three                               127.4 mV     97.7 mV      72.9 mV      215.8 mV     103
======================================  ===========  ===========  ===========  ===========  ===========

.. image:: r56_droop_vdd_160_remedies.png
   :width: 48%

VDD at 160 MHz with all three, on the two worst windows of r55, from 0 to 127.4 mV. The west
channel is out of the worst, and the north edge and the middle of the west column remain.

None reaches 32 mV, so none was made in the layout, and the droop stays open with the best figure
of 127.4 mV. What was not run: the remedies as layout changes with their routing and checks, the
coupled two-rail solve, and the package.

r57 and r58: release runs
-------------------------

A fresh clone of commit 54d59c6 with ``build/`` linked to an empty folder ran ``make signoff
THREADS=8 SIGNOFF_ARGS=--release``. The final DEF equals 1.5's byte for byte (sha256 f6325db6...),
and all four configurations end SIGNOFF PASS with 31 checks, the lock and the record compared::

    SIGNOFF PASS pdc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc_mbist: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc160_mbist: 31 passed; not applicable: frozen, levels, faults

The figures equal r54's: 48.379 and 57.912 mW on the workload, 41.638 and 49.874 mW in the BIST
windows, setup +1.310 and +0.097 ns, hold +0.029 ns, static drop 0.749% and 0.897%. The own checks
of ``scripts/`` passed. ``make -k power-checks`` and ``make atpg`` followed on the same build.
The power checks stopped twice on our own scripts, each fixed in a commit of its own: the window
analysis asked for its new macro table where none was given (c4ee288), and the droop's ngspice
steps could not find their deck under make's relative build folder (d5e23c9). The checks then ran
again on r57's build with the scripts of d5e23c9, from the step that had stopped.

r58 is the release runs of the fixed line: a fresh clone of c4ee288 with ``build/`` linked to an
empty folder ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release``, with the same final DEF and the
same figures, all four SIGNOFF PASS with 31 checks. Commit d5e23c9 changes only two droop scripts,
which ``make signoff`` does not read, so release 1.7 is d5e23c9::

    SIGNOFF PASS pdc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc160_mbist: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc_mbist: 31 passed; not applicable: frozen, levels, faults

The power checks end as release 1.6's did, with the droop the one failing step. Signal
electromigration, the macros' count with its ``macro_mw`` keys as committed, the BIST windows and
scan pass, and the droop of all 295 windows, its sensitivities and the summary tables and maps equal
r55's file for file::

    pdc: macro_mw as committed
    MBIST WINDOWS PASS
    window scan: PASS in 103 s, 23.00 mW, VDD 0.208%, VSS 0.177%
    PASS: every rail within the calibration tolerance
    func160 VDD: 149 cases, worst 247.5 mV in func160_c2290 at Metal1 (7.9, 794.5), 145 of 198 squares over 32 mV
    FAIL: 10 family rails over 32 mV

Grid electromigration passes in all four configurations with the counted power, worst 66.39% on a
VSS Metal1 rail at 160 MHz, and the taps' currents at 1.25 times now ask two TopVia2 cuts at tap 6
as well as at taps 2 and 3::

    PASS VSS Metal1 wires: worst 66.39% of 0.440 mA at (978.245, 18.900), 0 over 100%
    6    TopMetal1  1517.360  1091.470  (1517.360, 1088.560)  8.633       10.791     2

``make atpg`` wrote the same STIL as release 1.6 byte for byte; its 1,264 patterns pass on the final
netlist (6,482,190 compares, and 33 through the scan ports), the planted fault fails them, and the
coverage of 96.78% misses the 98% target as before::

    PATTERNS PASS: 1264 patterns, 6482190 compares (parallel, 78 s)
    PATTERNS FAIL: 908 mismatches in 1264 patterns, 6482190 compares (parallel, 86 s)
    TARGET MISSED: test coverage 96.78% against 98%
