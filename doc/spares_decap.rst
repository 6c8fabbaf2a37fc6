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
tie-low cell, a flip-flop with Q and Q_N (``sg13g2_dfrbp_1``) and six gates:
a NAND, a NOR, an inverter, a buffer, an AND-OR-invert and a 2:1 mux. All
their inputs hang on the tie cell's net (``spare_N_low`` for group N), the
flop's clock, data and reset included, so the flop sits in reset with Q low.
Their outputs are left open, and they are marked do-not-touch, so that repair
and the router leave them alone. The flop is on no scan chain, and the groups
are placed after the clock tree, so the tree builder never sees it. The flop
is placed first, because it needs the widest gap, and a cell that finds no
room in its square may take the nearest gap up to 10 um outside it (the rows
along the projection macros have no 14 um gap).

The tables count spares as ``scripts/check_targets.tcl`` does. A gate is a
spare when its outputs drive nothing and its inputs hang on a tie cell, which
names its group. A group stands in the 200 um square that holds the mean
centre of its gates. The share is of all placed standard cells other than
decap and fill.

.. begin table spare-summary

Run r57, layout of commit 54d59c6.

=================================  ===================
Figure                             Value
=================================  ===================
Spare groups                       55
Spare gates                        385
Of these, flip-flops               55
Groups without a flip-flop         0
Tie cells of the groups            55 ``sg13g2_tielo``
Standard cells (no decap or fill)  39,912
Share of spare gates               0.96%
200 um squares that hold logic     55
Of these, without a group          0
=================================  ===================

.. end table spare-summary

.. begin table spare-cells

Run r57, layout of commit 54d59c6.

==================  ======  ==========  =============
Cell                Inputs  Width (um)  In the layout
==================  ======  ==========  =============
``sg13g2_a21oi_2``  3       3.84        55
``sg13g2_buf_2``    1       2.40        55
``sg13g2_dfrbp_1``  3       13.92       55
``sg13g2_inv_2``    1       1.92        55
``sg13g2_mux2_1``   3       4.80        55
``sg13g2_nand2_2``  2       2.88        55
``sg13g2_nor2_2``   2       2.88        55
==================  ======  ==========  =============

.. end table spare-cells

In the group table the square is named by its lower left corner, and the
centre is the mean of the group's gates.

.. begin table spare-groups

Run r57, layout of commit 54d59c6. Every group holds one of each cell of the usual set.

============  ================  =============  =====  ===========  ================  =====================
Tie cell      Centre (um)       200 um square  Gates  Inputs tied  Flip-flop         Flip-flop centre (um)
============  ================  =============  =====  ===========  ================  =====================
spare_0_tie   (108.6, 139.1)    (8, 4)         7      15           spare_0_dfrbp_1   (107.3, 141.8)
spare_1_tie   (313.4, 142.8)    (208, 4)       7      15           spare_1_dfrbp_1   (310.8, 149.3)
spare_2_tie   (507.7, 138.5)    (408, 4)       7      15           spare_2_dfrbp_1   (507.6, 141.8)
spare_3_tie   (708.7, 102.3)    (608, 4)       7      15           spare_3_dfrbp_1   (696.7, 88.8)
spare_4_tie   (909.3, 105.6)    (808, 4)       7      15           spare_4_dfrbp_1   (915.1, 126.6)
spare_5_tie   (1107.8, 103.4)   (1008, 4)      7      15           spare_5_dfrbp_1   (1107.6, 107.7)
spare_6_tie   (1307.4, 105.0)   (1208, 4)      7      15           spare_6_dfrbp_1   (1307.3, 107.7)
spare_7_tie   (1506.7, 102.9)   (1408, 4)      7      15           spare_7_dfrbp_1   (1507.4, 96.4)
spare_8_tie   (1693.6, 104.5)   (1608, 4)      7      15           spare_8_dfrbp_1   (1692.2, 100.2)
spare_9_tie   (703.9, 307.0)    (608, 204)     7      15           spare_9_dfrbp_1   (702.5, 323.2)
spare_10_tie  (908.1, 303.2)    (808, 204)     7      15           spare_10_dfrbp_1  (917.5, 292.9)
spare_11_tie  (1109.1, 301.1)   (1008, 204)    7      15           spare_11_dfrbp_1  (1115.3, 304.3)
spare_12_tie  (1308.6, 305.9)   (1208, 204)    7      15           spare_12_dfrbp_1  (1307.3, 308.1)
spare_13_tie  (1508.2, 312.4)   (1408, 204)    7      15           spare_13_dfrbp_1  (1510.8, 327.0)
spare_14_tie  (1689.7, 300.5)   (1608, 204)    7      15           spare_14_dfrbp_1  (1696.6, 255.2)
spare_15_tie  (105.8, 504.1)    (8, 404)       7      15           spare_15_dfrbp_1  (106.8, 512.2)
spare_16_tie  (306.8, 497.1)    (208, 404)     7      15           spare_16_dfrbp_1  (307.4, 470.6)
spare_17_tie  (506.7, 504.6)    (408, 404)     7      15           spare_17_dfrbp_1  (503.3, 512.2)
spare_18_tie  (707.9, 505.2)    (608, 404)     7      15           spare_18_dfrbp_1  (699.6, 504.6)
spare_19_tie  (910.1, 504.1)    (808, 404)     7      15           spare_19_dfrbp_1  (907.4, 497.1)
spare_20_tie  (1105.0, 478.2)   (1008, 404)    7      15           spare_20_dfrbp_1  (1117.7, 436.6)
spare_21_tie  (1309.0, 497.1)   (1208, 404)    7      15           spare_21_dfrbp_1  (1299.6, 432.8)
spare_22_tie  (1508.8, 435.0)   (1408, 404)    7      15           spare_22_dfrbp_1  (1507.4, 429.0)
spare_23_tie  (1693.5, 435.0)   (1608, 404)    7      15           spare_23_dfrbp_1  (1692.2, 432.8)
spare_24_tie  (105.5, 710.4)    (8, 604)       7      15           spare_24_dfrbp_1  (97.7, 705.0)
spare_25_tie  (310.4, 704.4)    (208, 604)     7      15           spare_25_dfrbp_1  (315.6, 705.0)
spare_26_tie  (507.8, 705.0)    (408, 604)     7      15           spare_26_dfrbp_1  (507.6, 712.5)
spare_27_tie  (707.4, 706.0)    (608, 604)     7      15           spare_27_dfrbp_1  (707.3, 708.8)
spare_28_tie  (909.2, 702.3)    (808, 604)     7      15           spare_28_dfrbp_1  (909.8, 682.3)
spare_29_tie  (1112.6, 645.0)   (1008, 604)    7      15           spare_29_dfrbp_1  (1113.4, 640.7)
spare_30_tie  (1307.2, 646.6)   (1208, 604)    7      15           spare_30_dfrbp_1  (1307.3, 648.3)
spare_31_tie  (1507.6, 649.4)   (1408, 604)    7      15           spare_31_dfrbp_1  (1507.4, 648.3)
spare_32_tie  (1691.8, 649.4)   (1608, 604)    7      15           spare_32_dfrbp_1  (1692.2, 648.3)
spare_33_tie  (105.7, 944.2)    (8, 804)       7      15           spare_33_dfrbp_1  (107.3, 943.1)
spare_34_tie  (311.9, 945.8)    (208, 804)     7      15           spare_34_dfrbp_1  (307.4, 954.5)
spare_35_tie  (505.8, 943.1)    (408, 804)     7      15           spare_35_dfrbp_1  (507.6, 943.1)
spare_36_tie  (707.6, 907.5)    (608, 804)     7      15           spare_36_dfrbp_1  (707.3, 912.9)
spare_37_tie  (907.9, 903.7)    (808, 804)     7      15           spare_37_dfrbp_1  (907.4, 909.1)
spare_38_tie  (1110.4, 921.0)   (1008, 804)    7      15           spare_38_dfrbp_1  (1107.6, 924.2)
spare_39_tie  (1308.6, 921.0)   (1208, 804)    7      15           spare_39_dfrbp_1  (1307.3, 920.4)
spare_40_tie  (1508.5, 921.0)   (1408, 804)    7      15           spare_40_dfrbp_1  (1507.4, 920.4)
spare_41_tie  (1694.0, 920.4)   (1608, 804)    7      15           spare_41_dfrbp_1  (1692.2, 920.4)
spare_42_tie  (709.8, 1106.2)   (608, 1004)    7      15           spare_42_dfrbp_1  (720.7, 1105.7)
spare_43_tie  (907.9, 1106.7)   (808, 1004)    7      15           spare_43_dfrbp_1  (907.4, 1120.8)
spare_44_tie  (104.4, 1308.2)   (8, 1204)      7      15           spare_44_dfrbp_1  (91.9, 1313.5)
spare_45_tie  (308.4, 1304.9)   (208, 1204)    7      15           spare_45_dfrbp_1  (302.6, 1313.5)
spare_46_tie  (508.5, 1306.5)   (408, 1204)    7      15           spare_46_dfrbp_1  (507.6, 1309.8)
spare_47_tie  (707.9, 1306.5)   (608, 1204)    7      15           spare_47_dfrbp_1  (707.3, 1302.2)
spare_48_tie  (907.3, 1306.5)   (808, 1204)    7      15           spare_48_dfrbp_1  (907.4, 1302.2)
spare_49_tie  (1111.0, 1306.0)  (1008, 1204)   7      15           spare_49_dfrbp_1  (1107.6, 1302.2)
spare_50_tie  (1307.0, 1304.9)  (1208, 1204)   7      15           spare_50_dfrbp_1  (1307.3, 1302.2)
spare_51_tie  (1507.2, 1306.5)  (1408, 1204)   7      15           spare_51_dfrbp_1  (1507.4, 1313.5)
spare_52_tie  (1691.2, 1305.5)  (1608, 1204)   7      15           spare_52_dfrbp_1  (1691.8, 1302.2)
spare_53_tie  (707.2, 1414.5)   (608, 1404)    7      15           spare_53_dfrbp_1  (707.3, 1411.8)
spare_54_tie  (909.1, 1416.2)   (808, 1404)    7      15           spare_54_dfrbp_1  (907.4, 1415.6)
============  ================  =============  =====  ===========  ================  =====================

.. end table spare-groups


Spares in release 1.1
=====================

Release 1.1 made revision 2 on 1.0's layout as a metal-only ECO (see the plan's section on it),
and it took four gates and one tie net out of two groups, ``spare_35`` and ``spare_36``. The
tables of those groups as used stand in this page at release 1.1's commit (eaa3482). Release 1.2
is a new layout, and its groups are all unused.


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

Run r57, layout of commit 54d59c6.

===================================  ===============================================================
Figure                               Value
===================================  ===============================================================
Decap cells                          38,322 ``sg13g2_decap_8``, 6,021 ``sg13g2_decap_4``
Decap area                           530,418 um2
Logic area                           636,539 um2
Decap over logic, whole core         83.33%
100 um squares that hold logic       181
Lowest square                        17.36% at (808, 4) um, 1,408 um2 of decap on 8,112 um2 of logic
Tenth percentile, median, ninetieth  27.79%, 69.14%, 380.14%
Highest square                       44377.78% at (708, 1304) um
Squares with decap but no logic      7
===================================  ===============================================================

.. end table decap-summary

With the filler, the share of a square depends mostly on its free sites, so
the densest squares have the lowest shares. The lowest is a square of the
constrainer's rows below the map column, at 19.89%, five times the
specification's 4%. The check's squares start at the core's corner, so a
window placed elsewhere can hold less: at the band's west end, beside the west
pins, a 100 um window holds 93% logic, no free site and about 10% decap
(design review, finding C4). The spread below counts the squares
that hold logic by their share. The squares at 1000% and more hold little
logic, often a few repeaters in rows that are otherwise empty, and the filler
around them is many times their area.

.. begin table decap-spread

Run r57, layout of commit 54d59c6.

===================  =======  =======================
Decap over logic     Squares  Median logic area (um2)
===================  =======  =======================
0% to under 4%       0        -
4% to under 5%       0        -
5% to under 10%      0        -
10% to under 20%     2        8,112
20% to under 50%     59       6,655
50% to under 100%    53       3,360
100% to under 200%   30       3,063
200% to under 1000%  31       615
1000% or more        6        194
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
   spare flop takes its clock from a leaf net of the tree nearby and its
   reset from the reset net of its domain, and a register that resets to one
   uses Q_N with its D inverted. A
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
