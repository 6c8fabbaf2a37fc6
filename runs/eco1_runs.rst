===========================================
Runs r11 to r15: the ECO of revision 2
===========================================

Revision 2 was made on release 1.0's routed database (layout of commit 782cf0d) by the scripted
stage ``flow/eco_rev2.tcl`` that ``make eco-layout`` runs, at ``THREADS=8``. The plan and its
amendment are in ``eco1_plan.rst``. Picture of the amended ECO, with the used spares in orange
and each rerouted net in a colour of its own:

.. image:: eco_r11.png
   :width: 640


r11, the ECO stage
==================

The stage ran first with the plan as committed in b8c7c63 and then, after r12, with the amended
edits of commit 1bb5513. Both took under a minute, most of it in reading the database and in
extraction. The amended run, from its log:

.. code-block:: text

   ECO: nets to route again 11: _1599_, eco_constrain_en_inverse, eco_constrain_en_next,
   eco_read_id_bit1, eco_read_id_bit1_inverse, net4771, spare_35_low, spare_36_low,
   u_ctrl_regs/_0045_, u_ctrl_regs/_0200_, u_ctrl_regs/_1138_
   ECO: 29 fill windows, 2757 fill shapes cleared
   [INFO LPN-0001] detailed_route: wall 3.08 s, cpu 12.15 s, peak 2757 MB
   ECO detailed route: 0 markers
   ECO: 2700 fill shapes drawn in the windows

The worst slack of each mode did not move (func and mbist +0.820 ns setup and +0.115 ns hold,
shift +8.946 ns and +0.115 ns, the flow's own timing with extracted wires). At the edited pins,
worst over all modes and corners:

=================================================  ===========  ==========  =========  ========
Pin                                                Setup, 1.0   Hold, 1.0   Setup      Hold
=================================================  ===========  ==========  =========  ========
``_2689_/A``                                       4.941        0.360       4.722      0.532
``u_ctrl_regs/cfg_constrain_en$_DFFE_PP1P_/D``     4.268        0.360       3.779      0.553
``spare_36_nor2_2/A``                              -            -           3.779      0.561
``spare_35_a21oi_2/A1`` (ID decode)                -            -           3.980      0.653
``spare_35_a21oi_2/A2`` (access load term)         -            -           2.536      0.746
``spare_35_a21oi_2/B1`` (old bit 1)                -            -           1.215      0.492
``u_ctrl_regs/_1348_/A1`` (read data bit 1)        1.814        0.372       1.215      0.492
``u_ctrl_regs/_1232_/B1`` (read data bit 0)        3.933        0.737       tied low   tied low
=================================================  ===========  ==========  =========  ========

Bit 1 of the read data lost 0.6 ns to the two spare gates and the wire of about 230 um to
spare_35, and keeps 1.2 ns. The stage repeats exactly at the same thread count: the clean run
r13 rebuilt the amended ECO layout with a DEF equal to the working tree's, byte for byte.


r12, sign-off runs in the working tree
======================================

The first whole run of ``signoff/pdc_eco1.toml`` (before the amendment) passed everything it
reached except two checks, and ``rebuilt``, whose committed views did not exist yet:

.. code-block:: text

   PASS  frozen       21 of 21 items passed, 548 s
   FAIL  equiv        5 of 6 items passed, 1264 s
           fail registers: 1 of 4940 registers' next states differ from the synthesised netlist: u_ctrl_regs.rdata[1]
   FAIL  rtl          5 of 6 items passed, 1411 s
           fail registers: 1 of 4940 registers' next states differ from the RTL: u_ctrl_regs.rdata[1]
   PASS  lvs          11 of 11 items passed, 1783 s

The bench and gate simulation had passed, since the difference lies in a state that the design
never reaches. The plan's amendment gives the cause and the fix. On the amended layout:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 82 s
   PASS  rtl          7 of 7 items passed, 471 s
   PASS  frozen       21 of 21 items passed, 251 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=13

The frozen check first failed there on ``layer/Metal2: 1 changes: net4210 (wire new at 700.32
896.7)``, the neighbour that the router moved, before it was excepted. The first frozen run of
the stage, before any sign-off run, had also shown that ``[frozen] layers`` names the layers
that are compared. We list every metal and via layer there, with the rerouted nets and the fill
excepted, so that the layers the ECO may touch are still compared for every other net.

==============================  ===============  ====================
Figure                          Plan             r12 (amended)
==============================  ===============  ====================
cells added, removed, moved     0, 0, 0          0, 0, 0
nets rerouted (with the fill)   12 (13)          13
router markers                  0                0
equivalence and RTL             pass             6 of 6, 7 of 7
==============================  ===============  ====================


Revision 2's views
==================

``make eco-views`` wrote the abstract and the timing models from the amended layout. The abstract
equals 1.0's apart from its first line, so no pin moved. The timing models differ from 1.0's in
a few thousand table values, all by less than a picosecond (``scripts/views_diff.py``):

.. code-block:: text

   views/rev2/pdc_slow_1p08V_125C.lib: 24551 of 120464 values differ, largest 0.11 ps, at tdi from tck
   views/rev2/pdc_typ_1p20V_25C.lib: 21415 of 120284 values differ, largest 0.07 ps, at tdi from tck
   views/rev2/pdc_fast_1p32V_m40C.lib: 13056 of 120282 values differ, largest 0.04 ps, at tdi from tck

The models agree with the ECO block within 3.2 ps at every port and corner, as 1.0's do
(``build/eco1/handoff/record.rst``).


r13, clean make signoff of both releases
========================================

A fresh clone of commit bf762b9, with ``build/`` linked to an empty folder under
``/var/cache``, an empty ``HOME``, and ``make signoff THREADS=8``. It rebuilt release 1.0 from
synthesis to the filled GDS and its views, signed it off and ran the own checks, then built
revision 2 (patched copy, its synthesis, the ECO stage on the rebuilt 1.0 database, GDS and
views), signed it off and ran the own checks on the ECO layout and the patched RTL.

The rebuilt 1.0 DEF equals that of commit 782cf0d byte for byte (SHA-256 d9c44dff...61ea81, as in
r08), and the rebuilt ECO DEF equals the working tree's of r11 and r12 (5777988...94b1e0).

.. code-block:: text

   SIGNOFF PASS pdc: 31 passed; not applicable: frozen, levels, faults
   Target check passed
   SCAN SHIFT PASS: 8 chains, 1612 cycles at 25 MHz
   rtl/files.f: RESET X PASS: 1070 samples of six control outputs, none unknown
   build/pnr/final.v: RESET X PASS: 1070 samples of six control outputs, none unknown
   SIGNOFF PASS pdc_eco1: 32 passed; not applicable: levels, faults
   PASS spare share: 404 spare gates in 68 groups, 1.03% of 39176 instances, about 1% asked
   Target check passed
   SCAN SHIFT PASS: 8 chains, 1612 cycles at 25 MHz
   build/eco1/src/rtl/files.f: RESET X PASS: 1070 samples of six control outputs, none unknown
   build/eco1/pnr/final.v: RESET X PASS: 1070 samples of six control outputs, none unknown

Revision 2's run in r13 passed every check it has, 32, with the frozen check at 21 of 21 and the
goals at 8 of 8. Its DRC, with the kit's extra rules and the density deck, passed at 4,223 s.

The whole make took 151 min 52 s. The record run r14, the release run r15 and a CI run went beside it in
the working tree and a second clone, so each was slower than alone.


r14, record run of revision 2
=============================

``signoff run signoff/pdc_eco1.toml --record`` on commit bf762b9 in the working tree gave
SIGNOFF PASS, 31 passed, in 73 min 33 s. DRC finished last, at 4,402 s (density and the kit's
extra rules included). The 17 figures it wrote equal those of the partial record of r12, so
``runs/signoff.csv`` did not change.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 232 s
   PASS  frozen       21 of 21 items passed, 469 s
   PASS  rtl          7 of 7 items passed, 1403 s
   PASS  lvs          11 of 11 items passed, 2085 s
   PASS  routing      6 of 6 items passed, 2869 s
   PASS  drc          3 of 3 items passed, 4402 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS pdc_eco1: 31 passed; not applicable: levels, faults, record


r15, release run of revision 2
==============================

``signoff run signoff/pdc_eco1.toml --release`` on commit eaa3482 in the working tree, the same
files as r13 and r14 apart from ``eco/README.rst``, gave SIGNOFF PASS with nothing open, in
50 min 27 s. Release 1.1 is commit eaa3482.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 381 s
   PASS  slack        63 of 63 items passed, 593 s
   PASS  coverage     3 of 3 items passed, 627 s
   PASS  frozen       21 of 21 items passed, 791 s
   PASS  mutants      2 of 2 items passed, 1048 s
   PASS  rtl          7 of 7 items passed, 1656 s
   PASS  ir           2 of 2 items passed, 1960 s
   PASS  lvs          11 of 11 items passed, 2149 s
   PASS  routing      6 of 6 items passed, 2788 s
   PASS  drc          3 of 3 items passed, 3016 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pdc_eco1: 32 passed; not applicable: levels, faults

A release counts the main bench alone, which catches 28 of 30 mutants (mutant 29 only falls to
the memory-BIST bench) and 17 of 20 in control logic, as for 1.0. The extra rules of the kit's
deck were left out by the release run, and they passed on the same GDS in r13 and r14.

=====================================  ===============================  ===============================
Figure                                 1.0 (r10)                        1.1 (r15)
=====================================  ===============================  ===============================
Setup, worst                           +0.790 ns, func, slow            +0.790 ns, func, slow
Hold, worst                            +0.126 ns, fast                  +0.126 ns, fast
Power at the workload                  54.78 mW                         54.78 mW
Static IR drop                         0.41% (4.90 mV)                  0.41% (4.90 mV)
Cells after synthesis                  30,836                           30,786 (patched RTL)
Wire length                            3.397 m                          3.398 m
Coverage, lines and branches           97.5%, 95.6%                     97.5%, 95.6%
Mutants at release, all and control    28 of 30, 17 of 20               28 of 30, 17 of 20
Cells added, removed, moved            -                                0, 0, 0
Nets rerouted                          -                                13 (12 and the fill)
=====================================  ===============================  ===============================
