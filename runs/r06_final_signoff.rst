=================================
r06: final layout, whole sign-off
=================================

The flow of commit 39f5748 (the clock tree bound of ``tools/tools.mk`` given on the make line),
eight threads, from the six-lane placement. Compared with r05 the repair now also buffers the
nets behind ``scan_en`` and ``test_mode`` (287 nets, 50 before), which raised the global-route
overflow from 167 to 1,005 tracks, and the detailed route still closed to 0 markers. The ECO
removes cells that drive nothing (one inverter that repair had left), and every 100 um square of
rows gets at least one decap cell. Each stage took seconds to a minute; the clock tree and its
repair were the longest at 71 s.

The whole ``signoff run`` (about 45 minutes, most of it DRC) passed 28 checks and failed DRC and the record, which no run had written yet:

::

    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    PASS  clocks       33 of 33 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 4 items passed
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'

================================  ===========  ===========
Figure                            r05          r06
================================  ===========  ===========
Setup, worst mode and corner      +0.175 ns    +0.290 ns
Hold, worst mode and corner       +0.112 ns    +0.095 ns
Clock skew                        0.283 ns     0.326 ns
Power on the workload             54.3 mW      54.1 mW
Static IR drop                    0.37%        0.37%
Placed cells                      38,317       39,194
Utilization after routing         57.9%        57.9%
Wire length                       3.26 m       3.43 m
================================  ===========  ===========

The own checks passed on this layout: ``scripts/check_targets.tcl`` (decap at least 4.06% in every
100 um square of logic, 390 spare gates in 65 groups, 1.00% of instances, chains of 789 and 790
flops, one clock each, six taps a rail), the scan shift through all eight chains in 1,612 cycles,
and the four-state reset run on the RTL and on the final netlist.

The Activ density stays open. The kit's Activ filler needs squares of 3.4 um at least 1.0 um from
every NWell edge, which fit in no 3.78 um row; the fill cells carry 28% Activ and the decap 38%;
and the free area outside the rows is 4.9% of the die. Two attempts remain to be tried: leave the
open rows of the south-east core without filler cells so that Activ filler fits there, or shrink
the die, which 35% would need by about 6.5%, against the specification's starting utilization of
53%.

.. image:: final_r06.png
   :width: 600
