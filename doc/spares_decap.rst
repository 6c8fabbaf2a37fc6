=====================
Spare cells and decap
=====================

Two kinds of cells in ``pdc`` take no part in its function. Spare gates wait
for a fix that must be made in the metal layers alone, and decap cells hold
the supply steady where the logic switches. Both are placed by
``flow/decap_spares.tcl`` into the free sites of the design after the clock
trees and before routing. The specification asks for spare cells of about 1%
of the instances, tied off, with at least one group in every 200 um square,
and for decap of at least 4% of the standard-cell area in every 100 um square
of logic.


Spare groups
============

The flow cuts the core into 200 um squares from its lower left corner and puts
one group near the middle of every square that holds logic. A group is one
tie-low cell and six gates: a NAND, a NOR, an inverter, a buffer, an
AND-OR-invert and a 2:1 mux. All their inputs hang on the tie cell's net
(``spare_N_low`` for group N), their outputs are left open, and they are
marked do-not-touch, so that repair and the router leave them alone.

The tables count spares as ``scripts/check_targets.tcl`` does. A gate is a
spare when its outputs drive nothing and its inputs hang on a tie cell, which
names its group. A group stands in the 200 um square that holds the mean
centre of its gates. The share is of all placed standard cells other than
decap and fill.

.. begin table spare-summary

Run r08, layout of commit 782cf0d.

=================================  ===================
Figure                             Value
=================================  ===================
Spare groups                       68
Spare gates                        408
Tie cells of the groups            68 ``sg13g2_tielo``
Standard cells (no decap or fill)  39,176
Share of spare gates               1.04%
200 um squares that hold logic     68
Of these, without a group          0
=================================  ===================

.. end table spare-summary

.. begin table spare-cells

Run r08, layout of commit 782cf0d.

==================  ======  ==========  =============
Cell                Inputs  Width (um)  In the layout
==================  ======  ==========  =============
``sg13g2_a21oi_2``  3       3.84        68
``sg13g2_buf_2``    1       2.40        68
``sg13g2_inv_2``    1       1.92        68
``sg13g2_mux2_1``   3       4.80        68
``sg13g2_nand2_2``  2       2.88        68
``sg13g2_nor2_2``   2       2.88        68
==================  ======  ==========  =============

.. end table spare-cells

In the group table the square is named by its lower left corner, and the
centre is the mean of the group's gates.

.. begin table spare-groups

Run r08, layout of commit 782cf0d. Every group holds one of each cell of the usual set.

============  ================  =============  =====  ===========
Tie cell      Centre (um)       200 um square  Gates  Inputs tied
============  ================  =============  =====  ===========
spare_0_tie   (105.6, 141.1)    (4, 4)         6      12
spare_1_tie   (303.4, 143.0)    (204, 4)       6      12
spare_2_tie   (501.7, 141.8)    (404, 4)       6      12
spare_3_tie   (703.6, 105.2)    (604, 4)       6      12
spare_4_tie   (903.9, 105.2)    (804, 4)       6      12
spare_5_tie   (1103.5, 105.2)   (1004, 4)      6      12
spare_6_tie   (704.4, 304.3)    (604, 204)     6      12
spare_7_tie   (903.1, 309.3)    (804, 204)     6      12
spare_8_tie   (1104.0, 306.2)   (1004, 204)    6      12
spare_9_tie   (1503.3, 306.2)   (1404, 204)    6      12
spare_10_tie  (1707.7, 304.3)   (1604, 204)    6      12
spare_11_tie  (1857.4, 303.0)   (1804, 204)    6      12
spare_12_tie  (104.6, 507.1)    (4, 404)       6      12
spare_13_tie  (302.4, 504.0)    (204, 404)     6      12
spare_14_tie  (503.4, 507.8)    (404, 404)     6      12
spare_15_tie  (704.5, 506.5)    (604, 404)     6      12
spare_16_tie  (904.0, 511.6)    (804, 404)     6      12
spare_17_tie  (1106.0, 504.6)   (1004, 404)    6      12
spare_18_tie  (1303.4, 505.3)   (1204, 404)    6      12
spare_19_tie  (1500.1, 504.0)   (1404, 404)    6      12
spare_20_tie  (1702.4, 507.8)   (1604, 404)    6      12
spare_21_tie  (1857.1, 504.0)   (1804, 404)    6      12
spare_22_tie  (103.6, 705.6)    (4, 604)       6      12
spare_23_tie  (305.6, 706.9)    (204, 604)     6      12
spare_24_tie  (502.1, 702.5)    (404, 604)     6      12
spare_25_tie  (706.1, 703.7)    (604, 604)     6      12
spare_26_tie  (903.2, 705.6)    (804, 604)     6      12
spare_27_tie  (1103.6, 702.5)   (1004, 604)    6      12
spare_28_tie  (1304.0, 718.8)   (1204, 604)    6      12
spare_29_tie  (1503.4, 721.4)   (1404, 604)    6      12
spare_30_tie  (1703.6, 720.1)   (1604, 604)    6      12
spare_31_tie  (1859.2, 717.6)   (1804, 604)    6      12
spare_32_tie  (105.2, 905.9)    (4, 804)       6      12
spare_33_tie  (303.8, 910.4)    (204, 804)     6      12
spare_34_tie  (504.5, 904.7)    (404, 804)     6      12
spare_35_tie  (705.3, 896.5)    (604, 804)     6      12
spare_36_tie  (901.2, 905.9)    (804, 804)     6      12
spare_37_tie  (1106.7, 904.0)   (1004, 804)    6      12
spare_38_tie  (103.2, 1106.9)   (4, 1004)      6      12
spare_39_tie  (303.7, 1105.0)   (204, 1004)    6      12
spare_40_tie  (504.8, 1104.4)   (404, 1004)    6      12
spare_41_tie  (703.6, 1105.7)   (604, 1004)    6      12
spare_42_tie  (903.2, 1103.8)   (804, 1004)    6      12
spare_43_tie  (1106.7, 1105.7)  (1004, 1004)   6      12
spare_44_tie  (1303.1, 1105.0)  (1204, 1004)   6      12
spare_45_tie  (1504.8, 1105.7)  (1404, 1004)   6      12
spare_46_tie  (1704.8, 1106.9)  (1604, 1004)   6      12
spare_47_tie  (1858.5, 1106.9)  (1804, 1004)   6      12
spare_48_tie  (104.2, 1400.5)   (4, 1204)      6      12
spare_49_tie  (310.2, 1400.5)   (204, 1204)    6      12
spare_50_tie  (534.1, 1400.5)   (404, 1204)    6      12
spare_51_tie  (705.2, 1305.4)   (604, 1204)    6      12
spare_52_tie  (903.9, 1306.0)   (804, 1204)    6      12
spare_53_tie  (1105.1, 1305.4)  (1004, 1204)   6      12
spare_54_tie  (1304.2, 1392.3)  (1204, 1204)   6      12
spare_55_tie  (1500.8, 1394.8)  (1404, 1204)   6      12
spare_56_tie  (1703.8, 1391.0)  (1604, 1204)   6      12
spare_57_tie  (1860.1, 1391.7)  (1804, 1204)   6      12
spare_58_tie  (103.0, 1455.9)   (4, 1404)      6      12
spare_59_tie  (304.2, 1449.6)   (204, 1404)    6      12
spare_60_tie  (503.6, 1457.8)   (404, 1404)    6      12
spare_61_tie  (704.2, 1500.7)   (604, 1404)    6      12
spare_62_tie  (903.2, 1500.7)   (804, 1404)    6      12
spare_63_tie  (1104.0, 1500.7)  (1004, 1404)   6      12
spare_64_tie  (1304.0, 1458.5)  (1204, 1404)   6      12
spare_65_tie  (1502.8, 1459.1)  (1404, 1404)   6      12
spare_66_tie  (1704.4, 1458.5)  (1604, 1404)   6      12
spare_67_tie  (1859.2, 1459.7)  (1804, 1404)   6      12
============  ================  =============  =====  ===========

.. end table spare-groups


Spares in revision 2
====================

Revision 2 was made on 1.0's layout as a metal-only ECO (see the plan's section on it), and it
took four gates and one tie net out of two groups. Group ``spare_36`` gives CONSTRAIN_EN its
inverters, one on D and one on Q, where the NOR2 with both inputs joined serves as the first.
Group ``spare_35`` gives bit 1 of the ID read its gated OR, an AND-OR-invert and an inverter, and
its tie cell holds the pin of bit 0 low.

.. begin table rev2-spare-used

Run r11, layout of commit 1bb5513.

========  ==================  ============================  ==============================================  =============================================================================
Group     Gate                Net it drives                 Pins on that net                                Inputs
========  ==================  ============================  ==============================================  =============================================================================
spare_35  ``sg13g2_a21oi_2``  ``eco_read_id_bit1_inverse``  ``spare_35_inv_2/A``                            B1 on ``u_ctrl_regs/_0200_``, A2 on ``u_ctrl_regs/_0045_``, A1 on ``net4771``
spare_35  ``sg13g2_inv_2``    ``eco_read_id_bit1``          ``u_ctrl_regs/_1348_/A1``                       A on ``eco_read_id_bit1_inverse``
spare_35  ``sg13g2_tielo``    ``spare_35_low``              ``u_ctrl_regs/_1232_/B1``                       -
spare_36  ``sg13g2_inv_2``    ``eco_constrain_en_inverse``  ``_2689_/A``                                    A on ``_1599_``
spare_36  ``sg13g2_nor2_2``   ``eco_constrain_en_next``     ``u_ctrl_regs/cfg_constrain_en$_DFFE_PP1P_/D``  A on ``u_ctrl_regs/_1138_``, B on ``u_ctrl_regs/_1138_``
========  ==================  ============================  ==============================================  =============================================================================

.. end table rev2-spare-used

A gate in use no longer counts as a spare, so the two groups now hold four gates each, and the
tables below list them. Every 200 um square that holds logic still has a group.

A spare group holds no flip-flop, so a metal-only ECO can change logic but never add a register.
A later fix that needs one has to place a new cell.

.. begin table rev2-spare-summary

Run r11, layout of commit 1bb5513.

=================================  ===================
Figure                             Value
=================================  ===================
Spare groups                       68
Spare gates                        404
Tie cells of the groups            68 ``sg13g2_tielo``
Standard cells (no decap or fill)  39,176
Share of spare gates               1.03%
200 um squares that hold logic     68
Of these, without a group          0
=================================  ===================

.. end table rev2-spare-summary

.. begin table rev2-spare-groups

Run r11, layout of commit 1bb5513. The cells of 2 groups differ from the usual set and are listed.

============  ================  =============  ===========================================================  ===========
Tie cell      Centre (um)       200 um square  Gates                                                        Inputs tied
============  ================  =============  ===========================================================  ===========
spare_0_tie   (105.6, 141.1)    (4, 4)         6                                                            12
spare_1_tie   (303.4, 143.0)    (204, 4)       6                                                            12
spare_2_tie   (501.7, 141.8)    (404, 4)       6                                                            12
spare_3_tie   (703.6, 105.2)    (604, 4)       6                                                            12
spare_4_tie   (903.9, 105.2)    (804, 4)       6                                                            12
spare_5_tie   (1103.5, 105.2)   (1004, 4)      6                                                            12
spare_6_tie   (704.4, 304.3)    (604, 204)     6                                                            12
spare_7_tie   (903.1, 309.3)    (804, 204)     6                                                            12
spare_8_tie   (1104.0, 306.2)   (1004, 204)    6                                                            12
spare_9_tie   (1503.3, 306.2)   (1404, 204)    6                                                            12
spare_10_tie  (1707.7, 304.3)   (1604, 204)    6                                                            12
spare_11_tie  (1857.4, 303.0)   (1804, 204)    6                                                            12
spare_12_tie  (104.6, 507.1)    (4, 404)       6                                                            12
spare_13_tie  (302.4, 504.0)    (204, 404)     6                                                            12
spare_14_tie  (503.4, 507.8)    (404, 404)     6                                                            12
spare_15_tie  (704.5, 506.5)    (604, 404)     6                                                            12
spare_16_tie  (904.0, 511.6)    (804, 404)     6                                                            12
spare_17_tie  (1106.0, 504.6)   (1004, 404)    6                                                            12
spare_18_tie  (1303.4, 505.3)   (1204, 404)    6                                                            12
spare_19_tie  (1500.1, 504.0)   (1404, 404)    6                                                            12
spare_20_tie  (1702.4, 507.8)   (1604, 404)    6                                                            12
spare_21_tie  (1857.1, 504.0)   (1804, 404)    6                                                            12
spare_22_tie  (103.6, 705.6)    (4, 604)       6                                                            12
spare_23_tie  (305.6, 706.9)    (204, 604)     6                                                            12
spare_24_tie  (502.1, 702.5)    (404, 604)     6                                                            12
spare_25_tie  (706.1, 703.7)    (604, 604)     6                                                            12
spare_26_tie  (903.2, 705.6)    (804, 604)     6                                                            12
spare_27_tie  (1103.6, 702.5)   (1004, 604)    6                                                            12
spare_28_tie  (1304.0, 718.8)   (1204, 604)    6                                                            12
spare_29_tie  (1503.4, 721.4)   (1404, 604)    6                                                            12
spare_30_tie  (1703.6, 720.1)   (1604, 604)    6                                                            12
spare_31_tie  (1859.2, 717.6)   (1804, 604)    6                                                            12
spare_32_tie  (105.2, 905.9)    (4, 804)       6                                                            12
spare_33_tie  (303.8, 910.4)    (204, 804)     6                                                            12
spare_34_tie  (504.5, 904.7)    (404, 804)     6                                                            12
spare_35_tie  (705.2, 895.9)    (604, 804)     sg13g2_buf_2, sg13g2_mux2_1, sg13g2_nand2_2, sg13g2_nor2_2   9
spare_36_tie  (901.6, 905.3)    (804, 804)     sg13g2_a21oi_2, sg13g2_buf_2, sg13g2_mux2_1, sg13g2_nand2_2  9
spare_37_tie  (1106.7, 904.0)   (1004, 804)    6                                                            12
spare_38_tie  (103.2, 1106.9)   (4, 1004)      6                                                            12
spare_39_tie  (303.7, 1105.0)   (204, 1004)    6                                                            12
spare_40_tie  (504.8, 1104.4)   (404, 1004)    6                                                            12
spare_41_tie  (703.6, 1105.7)   (604, 1004)    6                                                            12
spare_42_tie  (903.2, 1103.8)   (804, 1004)    6                                                            12
spare_43_tie  (1106.7, 1105.7)  (1004, 1004)   6                                                            12
spare_44_tie  (1303.1, 1105.0)  (1204, 1004)   6                                                            12
spare_45_tie  (1504.8, 1105.7)  (1404, 1004)   6                                                            12
spare_46_tie  (1704.8, 1106.9)  (1604, 1004)   6                                                            12
spare_47_tie  (1858.5, 1106.9)  (1804, 1004)   6                                                            12
spare_48_tie  (104.2, 1400.5)   (4, 1204)      6                                                            12
spare_49_tie  (310.2, 1400.5)   (204, 1204)    6                                                            12
spare_50_tie  (534.1, 1400.5)   (404, 1204)    6                                                            12
spare_51_tie  (705.2, 1305.4)   (604, 1204)    6                                                            12
spare_52_tie  (903.9, 1306.0)   (804, 1204)    6                                                            12
spare_53_tie  (1105.1, 1305.4)  (1004, 1204)   6                                                            12
spare_54_tie  (1304.2, 1392.3)  (1204, 1204)   6                                                            12
spare_55_tie  (1500.8, 1394.8)  (1404, 1204)   6                                                            12
spare_56_tie  (1703.8, 1391.0)  (1604, 1204)   6                                                            12
spare_57_tie  (1860.1, 1391.7)  (1804, 1204)   6                                                            12
spare_58_tie  (103.0, 1455.9)   (4, 1404)      6                                                            12
spare_59_tie  (304.2, 1449.6)   (204, 1404)    6                                                            12
spare_60_tie  (503.6, 1457.8)   (404, 1404)    6                                                            12
spare_61_tie  (704.2, 1500.7)   (604, 1404)    6                                                            12
spare_62_tie  (903.2, 1500.7)   (804, 1404)    6                                                            12
spare_63_tie  (1104.0, 1500.7)  (1004, 1404)   6                                                            12
spare_64_tie  (1304.0, 1458.5)  (1204, 1404)   6                                                            12
spare_65_tie  (1502.8, 1459.1)  (1404, 1404)   6                                                            12
spare_66_tie  (1704.4, 1458.5)  (1604, 1404)   6                                                            12
spare_67_tie  (1859.2, 1459.7)  (1804, 1404)   6                                                            12
============  ================  =============  ===========================================================  ===========

.. end table rev2-spare-groups


Decap
=====

Every 100 um square that holds logic gets decap worth 5% of its cell area, a
point above the specification's 4%. The cells are spread over the square on a
fixed quasi-random sequence, so a rerun puts them in the same places. A square
of rows without logic still gets one cell, because repair and the router can
add buffers there later.

The free sites that remain then take decap as filler, ``sg13g2_decap_8`` and
an ``sg13g2_decap_4`` where a gap is too short for it. We use decap here in
place of plain fill cells because the kit's deck asks for 35% Activ density
over the outline, and a decap cell carries 42% Activ where a fill cell
carries 29%. In a square that holds logic the filler leaves ten sites free
after every four cells, so that the buffers that repair and the ECO add later
still find room near their nets. Fill cells take whatever is still free at the
end of the flow. In run r08 (commit 782cf0d) the first step placed 2,597 decap
cells and the filler 76,512, and the layout reaches 37.1% Activ.

A square holds logic when it holds a standard cell other than decap, fill, a
spare gate or a spare's tie cell, and a cell belongs to the square that holds
its centre. The share of a square is its decap area over its logic area.
Spare gates never switch, so they need no decap of their own. Decap is told
from fill by its cell name, and every decap cell of the layout counts,
whichever step placed it.

.. begin table decap-summary

Run r08, layout of commit 782cf0d.

===================================  =============================================================
Figure                               Value
===================================  =============================================================
Decap cells                          71,896 ``sg13g2_decap_8``, 7,213 ``sg13g2_decap_4``
Decap area                           965,486 um2
Logic area                           631,584 um2
Decap over logic, whole core         152.87%
100 um squares that hold logic       216
Lowest square                        12.62% at (1904, 404) um, 93 um2 of decap on 733 um2 of logic
Tenth percentile, median, ninetieth  29.78%, 94.57%, 1675.00%
Highest square                       135025.00% at (1104, 4) um
Squares with decap but no logic      34
===================================  =============================================================

.. end table decap-summary

With the filler, the share of a square depends mostly on its free sites, so
the densest squares have the lowest shares. The lowest is a strip 8.8 um wide
along the east edge of the core, which its logic nearly fills, and it still
holds three times the specification's 4%. The spread below counts the squares
that hold logic by their share. The squares at 1000% and more hold little
logic, often a few repeaters in rows that are otherwise empty, and the filler
around them is many times their area.

.. begin table decap-spread

Run r08, layout of commit 782cf0d.

===================  =======  =======================
Decap over logic     Squares  Median logic area (um2)
===================  =======  =======================
0% to under 4%       0        -
4% to under 5%       0        -
5% to under 10%      0        -
10% to under 20%     2        733
20% to under 50%     52       6,893
50% to under 100%    63       3,023
100% to under 200%   48       2,217
200% to under 1000%  24       1,635
1000% or more        27       100
===================  =======  =======================

.. end table decap-spread


Using a spare in a metal-only ECO
=================================

A metal-only ECO changes wires and vias and leaves every cell where it is, so
the base layers of the GDS stay as taped out. Such an ECO is a script on the
final database (``6_final.odb``) with a sign-off configuration of its own, and
an RTL change that it mirrors is kept as a patch in ``eco/``. A spare is taken
into the logic as follows.

1. Pick the group nearest to the fix from the group table. Its gates are
   named after the group (``spare_N_nand2_2`` and so on).
2. Disconnect the inputs of the chosen gate from ``spare_N_low`` and connect
   them and its output to the nets of the fix. The other gates stay tied. A
   cell that the fix takes out of the logic stays in place with its inputs
   moved to a tie net, since removing it would change the base layers.
3. Route only the touched nets: start an incremental global route, destroy
   the wires of each touched net, end the incremental route and run the
   detailed router.
4. Cut back the metal fill where the new wires run and fill those windows
   again, on the metal layers only.
5. Mend an antenna fault on a new net by taking the route to a higher layer
   near the gate. A diode would be a new cell.
6. Run the ECO's sign-off and the own checks. An XOR of the base layers
   (Activ, GatPoly, Cont and the wells) against the GDS as taped out must be
   empty.

The gates are do-not-touch in the database, not in the DEF, so the ECO works
on the database. Decap and fill cells cannot be turned into logic without a
base-layer change.


Regenerating the tables
=======================

The tables of this page are written into it by
``scripts/spare_decap_tables.tcl`` from a routed layout. ``scripts/README.rst``
gives the command.
