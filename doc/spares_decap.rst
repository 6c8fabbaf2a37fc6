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

Run r27, layout of commit acf15ca.

=================================  ===================
Figure                             Value
=================================  ===================
Spare groups                       69
Spare gates                        483
Of these, flip-flops               69
Groups without a flip-flop         0
Tie cells of the groups            69 ``sg13g2_tielo``
Standard cells (no decap or fill)  39,300
Share of spare gates               1.23%
200 um squares that hold logic     69
Of these, without a group          0
=================================  ===================

.. end table spare-summary

.. begin table spare-cells

Run r27, layout of commit acf15ca.

==================  ======  ==========  =============
Cell                Inputs  Width (um)  In the layout
==================  ======  ==========  =============
``sg13g2_a21oi_2``  3       3.84        69
``sg13g2_buf_2``    1       2.40        69
``sg13g2_dfrbp_1``  3       13.92       69
``sg13g2_inv_2``    1       1.92        69
``sg13g2_mux2_1``   3       4.80        69
``sg13g2_nand2_2``  2       2.88        69
``sg13g2_nor2_2``   2       2.88        69
==================  ======  ==========  =============

.. end table spare-cells

In the group table the square is named by its lower left corner, and the
centre is the mean of the group's gates.

.. begin table spare-groups

Run r27, layout of commit acf15ca. Every group holds one of each cell of the usual set.

============  ================  =============  =====  ===========  ================  =====================
Tie cell      Centre (um)       200 um square  Gates  Inputs tied  Flip-flop         Flip-flop centre (um)
============  ================  =============  =====  ===========  ================  =====================
spare_0_tie   (104.0, 142.3)    (4, 4)         7      15           spare_0_dfrbp_1   (103.4, 153.1)
spare_1_tie   (307.7, 145.5)    (204, 4)       7      15           spare_1_dfrbp_1   (314.2, 145.5)
spare_2_tie   (505.3, 142.3)    (404, 4)       7      15           spare_2_dfrbp_1   (519.1, 149.3)
spare_3_tie   (703.5, 105.0)    (604, 4)       7      15           spare_3_dfrbp_1   (703.4, 107.7)
spare_4_tie   (903.8, 105.0)    (804, 4)       7      15           spare_4_dfrbp_1   (903.6, 107.7)
spare_5_tie   (1103.5, 105.0)   (1004, 4)      7      15           spare_5_dfrbp_1   (1103.8, 107.7)
spare_6_tie   (703.5, 305.4)    (604, 204)     7      15           spare_6_dfrbp_1   (703.4, 308.1)
spare_7_tie   (904.0, 305.4)    (804, 204)     7      15           spare_7_dfrbp_1   (903.6, 308.1)
spare_8_tie   (1103.4, 305.4)   (1004, 204)    7      15           spare_8_dfrbp_1   (1103.8, 308.1)
spare_9_tie   (1303.5, 305.4)   (1204, 204)    7      15           spare_9_dfrbp_1   (1303.4, 308.1)
spare_10_tie  (1504.0, 305.4)   (1404, 204)    7      15           spare_10_dfrbp_1  (1503.6, 308.1)
spare_11_tie  (1702.8, 302.7)   (1604, 204)    7      15           spare_11_dfrbp_1  (1702.3, 300.5)
spare_12_tie  (1858.2, 302.7)   (1804, 204)    7      15           spare_12_dfrbp_1  (1844.4, 308.1)
spare_13_tie  (106.4, 507.3)    (4, 404)       7      15           spare_13_dfrbp_1  (103.4, 512.2)
spare_14_tie  (301.2, 501.4)    (204, 404)     7      15           spare_14_dfrbp_1  (313.7, 508.4)
spare_15_tie  (506.5, 507.3)    (404, 404)     7      15           spare_15_dfrbp_1  (516.7, 504.6)
spare_16_tie  (702.6, 500.9)    (604, 404)     7      15           spare_16_dfrbp_1  (704.4, 519.8)
spare_17_tie  (905.8, 507.9)    (804, 404)     7      15           spare_17_dfrbp_1  (907.4, 500.9)
spare_18_tie  (1103.0, 506.2)   (1004, 404)    7      15           spare_18_dfrbp_1  (1100.4, 508.4)
spare_19_tie  (1300.9, 504.6)   (1204, 404)    7      15           spare_19_dfrbp_1  (1308.2, 523.5)
spare_20_tie  (1503.4, 508.4)   (1404, 404)    7      15           spare_20_dfrbp_1  (1503.6, 516.0)
spare_21_tie  (1701.4, 507.9)   (1604, 404)    7      15           spare_21_dfrbp_1  (1703.8, 516.0)
spare_22_tie  (1859.9, 506.2)   (1804, 404)    7      15           spare_22_dfrbp_1  (1846.8, 500.9)
spare_23_tie  (103.5, 706.0)    (4, 604)       7      15           spare_23_dfrbp_1  (103.4, 708.8)
spare_24_tie  (303.9, 706.0)    (204, 604)     7      15           spare_24_dfrbp_1  (303.6, 708.8)
spare_25_tie  (503.5, 706.0)    (404, 604)     7      15           spare_25_dfrbp_1  (503.8, 708.8)
spare_26_tie  (705.0, 694.7)    (604, 604)     7      15           spare_26_dfrbp_1  (706.3, 667.2)
spare_27_tie  (898.9, 713.6)    (804, 604)     7      15           spare_27_dfrbp_1  (896.9, 723.9)
spare_28_tie  (1104.0, 705.0)   (1004, 604)    7      15           spare_28_dfrbp_1  (1103.8, 697.4)
spare_29_tie  (1303.7, 721.7)   (1204, 604)    7      15           spare_29_dfrbp_1  (1303.4, 720.1)
spare_30_tie  (1502.4, 717.9)   (1404, 604)    7      15           spare_30_dfrbp_1  (1501.7, 720.1)
spare_31_tie  (1704.1, 718.5)   (1604, 604)    7      15           spare_31_dfrbp_1  (1703.8, 720.1)
spare_32_tie  (1858.7, 719.5)   (1804, 604)    7      15           spare_32_dfrbp_1  (1858.3, 720.1)
spare_33_tie  (111.8, 909.6)    (4, 804)       7      15           spare_33_dfrbp_1  (118.3, 909.1)
spare_34_tie  (303.9, 906.4)    (204, 804)     7      15           spare_34_dfrbp_1  (303.6, 909.1)
spare_35_tie  (501.4, 907.5)    (404, 804)     7      15           spare_35_dfrbp_1  (509.5, 882.6)
spare_36_tie  (699.2, 906.4)    (604, 804)     7      15           spare_36_dfrbp_1  (685.2, 916.6)
spare_37_tie  (901.8, 904.8)    (804, 804)     7      15           spare_37_dfrbp_1  (886.3, 897.8)
spare_38_tie  (1105.9, 907.5)   (1004, 804)    7      15           spare_38_dfrbp_1  (1103.8, 912.9)
spare_39_tie  (105.6, 1104.0)   (4, 1004)      7      15           spare_39_dfrbp_1  (103.4, 1083.0)
spare_40_tie  (303.1, 1106.2)   (204, 1004)    7      15           spare_40_dfrbp_1  (293.5, 1105.7)
spare_41_tie  (504.6, 1106.2)   (404, 1004)    7      15           spare_41_dfrbp_1  (509.5, 1083.0)
spare_42_tie  (705.0, 1106.7)   (604, 1004)    7      15           spare_42_dfrbp_1  (723.1, 1109.4)
spare_43_tie  (906.5, 1112.7)   (804, 1004)    7      15           spare_43_dfrbp_1  (908.4, 1147.2)
spare_44_tie  (1103.9, 1106.2)  (1004, 1004)   7      15           spare_44_dfrbp_1  (1103.3, 1101.9)
spare_45_tie  (1303.9, 1107.3)  (1204, 1004)   7      15           spare_45_dfrbp_1  (1303.4, 1117.0)
spare_46_tie  (1503.4, 1105.1)  (1404, 1004)   7      15           spare_46_dfrbp_1  (1503.6, 1109.4)
spare_47_tie  (1703.1, 1106.7)  (1604, 1004)   7      15           spare_47_dfrbp_1  (1711.4, 1105.7)
spare_48_tie  (1858.5, 1105.1)  (1804, 1004)   7      15           spare_48_dfrbp_1  (1858.3, 1109.4)
spare_49_tie  (119.0, 1401.0)   (4, 1204)      7      15           spare_49_dfrbp_1  (103.4, 1404.3)
spare_50_tie  (305.5, 1403.2)   (204, 1204)    7      15           spare_50_dfrbp_1  (307.9, 1419.4)
spare_51_tie  (514.3, 1402.1)   (404, 1204)    7      15           spare_51_dfrbp_1  (510.5, 1411.8)
spare_52_tie  (704.0, 1306.5)   (604, 1204)    7      15           spare_52_dfrbp_1  (703.4, 1302.2)
spare_53_tie  (903.9, 1304.9)   (804, 1204)    7      15           spare_53_dfrbp_1  (903.6, 1302.2)
spare_54_tie  (1103.1, 1305.5)  (1004, 1204)   7      15           spare_54_dfrbp_1  (1103.8, 1302.2)
spare_55_tie  (1301.9, 1392.4)  (1204, 1204)   7      15           spare_55_dfrbp_1  (1303.4, 1396.7)
spare_56_tie  (1501.2, 1394.0)  (1404, 1204)   7      15           spare_56_dfrbp_1  (1503.6, 1400.5)
spare_57_tie  (1703.2, 1391.8)  (1604, 1204)   7      15           spare_57_dfrbp_1  (1703.8, 1392.9)
spare_58_tie  (1857.8, 1392.4)  (1804, 1204)   7      15           spare_58_dfrbp_1  (1858.3, 1392.9)
spare_59_tie  (100.7, 1458.3)   (4, 1404)      7      15           spare_59_dfrbp_1  (101.0, 1453.4)
spare_60_tie  (300.1, 1450.7)   (204, 1404)    7      15           spare_60_dfrbp_1  (296.4, 1442.1)
spare_61_tie  (506.0, 1455.6)   (404, 1404)    7      15           spare_61_dfrbp_1  (515.3, 1445.8)
spare_62_tie  (703.5, 1501.5)   (604, 1404)    7      15           spare_62_dfrbp_1  (703.4, 1498.8)
spare_63_tie  (904.0, 1501.5)   (804, 1404)    7      15           spare_63_dfrbp_1  (903.6, 1498.8)
spare_64_tie  (1103.4, 1501.5)  (1004, 1404)   7      15           spare_64_dfrbp_1  (1103.8, 1498.8)
spare_65_tie  (1305.9, 1459.3)  (1204, 1404)   7      15           spare_65_dfrbp_1  (1303.4, 1457.2)
spare_66_tie  (1501.6, 1457.2)  (1404, 1404)   7      15           spare_66_dfrbp_1  (1503.6, 1457.2)
spare_67_tie  (1704.5, 1458.3)  (1604, 1404)   7      15           spare_67_dfrbp_1  (1703.8, 1457.2)
spare_68_tie  (1858.1, 1457.7)  (1804, 1404)   7      15           spare_68_dfrbp_1  (1858.3, 1457.2)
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

Run r27, layout of commit acf15ca.

===================================  ==============================================================
Figure                               Value
===================================  ==============================================================
Decap cells                          70,466 ``sg13g2_decap_8``, 6,743 ``sg13g2_decap_4``
Decap area                           943,913 um2
Logic area                           630,470 um2
Decap over logic, whole core         149.72%
100 um squares that hold logic       222
Lowest square                        12.08% at (1904, 304) um, 116 um2 of decap on 962 um2 of logic
Tenth percentile, median, ninetieth  29.25%, 100.67%, 2176.47%
Highest square                       139900.00% at (904, 104) um
Squares with decap but no logic      28
===================================  ==============================================================

.. end table decap-summary

With the filler, the share of a square depends mostly on its free sites, so
the densest squares have the lowest shares. The lowest is a strip 8.8 um wide
along the east edge of the core, which its logic nearly fills, and it still
holds three times the specification's 4%. The spread below counts the squares
that hold logic by their share. The squares at 1000% and more hold little
logic, often a few repeaters in rows that are otherwise empty, and the filler
around them is many times their area.

.. begin table decap-spread

Run r27, layout of commit acf15ca.

===================  =======  =======================
Decap over logic     Squares  Median logic area (um2)
===================  =======  =======================
0% to under 4%       0        -
4% to under 5%       0        -
5% to under 10%      0        -
10% to under 20%     2        2,553
20% to under 50%     51       7,091
50% to under 100%    57       2,999
100% to under 200%   46       2,569
200% to under 1000%  33       412
1000% or more        33       58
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
