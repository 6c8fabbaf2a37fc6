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
spare_35, and keeps 1.2 ns. The stage repeats exactly at the same thread count: a second run
into a scratch folder wrote a DEF equal to the first, byte for byte.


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
