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

Run r64, layout of commit 898f448.

=================================  ===================
Figure                             Value
=================================  ===================
Spare groups                       55
Spare gates                        385
Of these, flip-flops               55
Groups without a flip-flop         0
Tie cells of the groups            55 ``sg13g2_tielo``
Standard cells (no decap or fill)  40,130
Share of spare gates               0.96%
200 um squares that hold logic     55
Of these, without a group          0
=================================  ===================

.. end table spare-summary

.. begin table spare-cells

Run r64, layout of commit 898f448.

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

Run r64, layout of commit 898f448. Every group holds one of each cell of the usual set.

============  ================  =============  =====  ===========  ================  =====================
Tie cell      Centre (um)       200 um square  Gates  Inputs tied  Flip-flop         Flip-flop centre (um)
============  ================  =============  =====  ===========  ================  =====================
spare_0_tie   (108.8, 140.1)    (8, 4)         7      15           spare_0_dfrbp_1   (107.3, 141.8)
spare_1_tie   (307.1, 145.5)    (208, 4)       7      15           spare_1_dfrbp_1   (294.5, 141.8)
spare_2_tie   (508.9, 140.7)    (408, 4)       7      15           spare_2_dfrbp_1   (513.4, 145.5)
spare_3_tie   (710.7, 103.4)    (608, 4)       7      15           spare_3_dfrbp_1   (725.0, 88.8)
spare_4_tie   (906.6, 103.4)    (808, 4)       7      15           spare_4_dfrbp_1   (916.1, 104.0)
spare_5_tie   (1106.7, 101.2)   (1008, 4)      7      15           spare_5_dfrbp_1   (1107.6, 85.0)
spare_6_tie   (1307.4, 105.0)   (1208, 4)      7      15           spare_6_dfrbp_1   (1307.3, 107.7)
spare_7_tie   (1506.7, 104.5)   (1408, 4)      7      15           spare_7_dfrbp_1   (1507.4, 100.2)
spare_8_tie   (1696.4, 103.4)   (1608, 4)      7      15           spare_8_dfrbp_1   (1692.2, 119.1)
spare_9_tie   (708.3, 309.7)    (608, 204)     7      15           spare_9_dfrbp_1   (711.6, 323.2)
spare_10_tie  (903.8, 306.4)    (808, 204)     7      15           spare_10_dfrbp_1  (904.1, 311.9)
spare_11_tie  (1107.9, 305.9)   (1008, 204)    7      15           spare_11_dfrbp_1  (1102.8, 327.0)
spare_12_tie  (1307.3, 305.4)   (1208, 204)    7      15           spare_12_dfrbp_1  (1307.3, 308.1)
spare_13_tie  (1508.6, 308.6)   (1408, 204)    7      15           spare_13_dfrbp_1  (1530.5, 319.4)
spare_14_tie  (1691.0, 305.4)   (1608, 204)    7      15           spare_14_dfrbp_1  (1695.1, 319.4)
spare_15_tie  (108.7, 504.6)    (8, 404)       7      15           spare_15_dfrbp_1  (119.8, 512.2)
spare_16_tie  (302.7, 502.5)    (208, 404)     7      15           spare_16_dfrbp_1  (314.2, 500.9)
spare_17_tie  (508.6, 505.7)    (408, 404)     7      15           spare_17_dfrbp_1  (516.2, 500.9)
spare_18_tie  (706.7, 506.2)    (608, 404)     7      15           spare_18_dfrbp_1  (699.6, 504.6)
spare_19_tie  (911.0, 500.9)    (808, 404)     7      15           spare_19_dfrbp_1  (907.4, 485.7)
spare_20_tie  (1104.5, 436.1)   (1008, 404)    7      15           spare_20_dfrbp_1  (1108.6, 432.8)
spare_21_tie  (1307.0, 436.1)   (1208, 404)    7      15           spare_21_dfrbp_1  (1305.4, 432.8)
spare_22_tie  (1511.0, 499.2)   (1408, 404)    7      15           spare_22_dfrbp_1  (1507.4, 587.8)
spare_23_tie  (1692.8, 435.0)   (1608, 404)    7      15           spare_23_dfrbp_1  (1692.2, 432.8)
spare_24_tie  (109.4, 708.8)    (8, 604)       7      15           spare_24_dfrbp_1  (98.6, 697.4)
spare_25_tie  (307.3, 705.5)    (208, 604)     7      15           spare_25_dfrbp_1  (311.3, 716.3)
spare_26_tie  (505.5, 703.4)    (408, 604)     7      15           spare_26_dfrbp_1  (507.6, 697.4)
spare_27_tie  (711.5, 705.5)    (608, 604)     7      15           spare_27_dfrbp_1  (709.7, 693.6)
spare_28_tie  (907.9, 702.3)    (808, 604)     7      15           spare_28_dfrbp_1  (907.4, 697.4)
spare_29_tie  (1108.2, 648.3)   (1008, 604)    7      15           spare_29_dfrbp_1  (1107.6, 640.7)
spare_30_tie  (1311.3, 647.7)   (1208, 604)    7      15           spare_30_dfrbp_1  (1307.3, 644.5)
spare_31_tie  (1508.2, 647.7)   (1408, 604)    7      15           spare_31_dfrbp_1  (1507.4, 648.3)
spare_32_tie  (1691.0, 648.8)   (1608, 604)    7      15           spare_32_dfrbp_1  (1692.2, 644.5)
spare_33_tie  (104.8, 943.1)    (8, 804)       7      15           spare_33_dfrbp_1  (107.3, 946.9)
spare_34_tie  (306.6, 950.7)    (208, 804)     7      15           spare_34_dfrbp_1  (322.8, 946.9)
spare_35_tie  (512.1, 943.6)    (408, 804)     7      15           spare_35_dfrbp_1  (530.6, 943.1)
spare_36_tie  (707.9, 909.1)    (608, 804)     7      15           spare_36_dfrbp_1  (707.3, 901.5)
spare_37_tie  (905.8, 906.4)    (808, 804)     7      15           spare_37_dfrbp_1  (907.9, 901.5)
spare_38_tie  (1108.1, 920.4)   (1008, 804)    7      15           spare_38_dfrbp_1  (1107.6, 920.4)
spare_39_tie  (1307.9, 920.4)   (1208, 804)    7      15           spare_39_dfrbp_1  (1310.2, 920.4)
spare_40_tie  (1509.6, 919.9)   (1408, 804)    7      15           spare_40_dfrbp_1  (1507.4, 920.4)
spare_41_tie  (1692.8, 922.0)   (1608, 804)    7      15           spare_41_dfrbp_1  (1692.2, 920.4)
spare_42_tie  (704.4, 1106.2)   (608, 1004)    7      15           spare_42_dfrbp_1  (687.1, 1105.7)
spare_43_tie  (905.7, 1108.3)   (808, 1004)    7      15           spare_43_dfrbp_1  (908.4, 1124.5)
spare_44_tie  (106.9, 1305.5)   (8, 1204)      7      15           spare_44_dfrbp_1  (109.2, 1309.8)
spare_45_tie  (307.1, 1300.6)   (208, 1204)    7      15           spare_45_dfrbp_1  (307.4, 1290.9)
spare_46_tie  (508.2, 1309.2)   (408, 1204)    7      15           spare_46_dfrbp_1  (515.3, 1306.0)
spare_47_tie  (707.9, 1306.5)   (608, 1204)    7      15           spare_47_dfrbp_1  (707.3, 1302.2)
spare_48_tie  (907.7, 1304.9)   (808, 1204)    7      15           spare_48_dfrbp_1  (907.4, 1302.2)
spare_49_tie  (1108.9, 1308.2)  (1008, 1204)   7      15           spare_49_dfrbp_1  (1107.6, 1302.2)
spare_50_tie  (1308.0, 1306.0)  (1208, 1204)   7      15           spare_50_dfrbp_1  (1315.4, 1306.0)
spare_51_tie  (1509.1, 1305.5)  (1408, 1204)   7      15           spare_51_dfrbp_1  (1507.4, 1309.8)
spare_52_tie  (1692.8, 1305.5)  (1608, 1204)   7      15           spare_52_dfrbp_1  (1692.2, 1309.8)
spare_53_tie  (708.6, 1416.7)   (608, 1404)    7      15           spare_53_dfrbp_1  (707.3, 1415.6)
spare_54_tie  (910.8, 1417.8)   (808, 1404)    7      15           spare_54_dfrbp_1  (907.4, 1415.6)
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

Run r64, layout of commit 898f448.

===================================  =================================================================
Figure                               Value
===================================  =================================================================
Decap cells                          37,540 ``sg13g2_decap_8``, 6,575 ``sg13g2_decap_4``
Decap area                           524,507 um2
Logic area                           637,395 um2
Decap over logic, whole core         82.29%
100 um squares that hold logic       185
Lowest square                        14.55% at (608, 704) um, 1,272 um2 of decap on 8,742 um2 of logic
Tenth percentile, median, ninetieth  26.43%, 75.88%, 569.08%
Highest square                       67150.00% at (1208, 4) um
Squares with decap but no logic      3
===================================  =================================================================

.. end table decap-summary

With the filler, the share of a square depends mostly on its free sites, so
the densest squares have the lowest shares. The lowest is a square of the
middle column at (608, 704) um, at 14.55%, over three times the
specification's 4%. The check's squares start at the core's corner, so a
window placed elsewhere can hold less: at the band's west end, beside the west
pins, a 100 um window holds 93% logic, no free site and about 10% decap
(design review, finding C4). The spread below counts the squares
that hold logic by their share. The squares at 1000% and more hold little
logic, often a few repeaters in rows that are otherwise empty, and the filler
around them is many times their area.

.. begin table decap-spread

Run r64, layout of commit 898f448.

===================  =======  =======================
Decap over logic     Squares  Median logic area (um2)
===================  =======  =======================
0% to under 4%       0        -
4% to under 5%       0        -
5% to under 10%      0        -
10% to under 20%     1        8,742
20% to under 50%     60       6,891
50% to under 100%    54       3,288
100% to under 200%   33       2,919
200% to under 1000%  26       570
1000% or more        11       243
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
