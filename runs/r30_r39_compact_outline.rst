=================================================================
r30 to r39: release 1.4, the compact outline
=================================================================

Release 1.4 moves pdc into the chip's slot of at most 2.60 mm² (``doc/plan.rst``, section Compact
outline). The RTL and the synthesized netlist are those of 1.3.

r30: 1.3's layout measured
==========================

1.3's layout rebuilt from commit 85a0ee6 (``make gds THREADS=8``, final DEF as in r27 to r29). The
slot goal binds on it: ``signoff run signoff/pdc.toml --only placement,goals --out ...`` with the
goal added, and the same for pdc160::

    PASS  placement    3 of 3 items passed, 12 s
    FAIL  goals        1 of 5 items passed, 0 s
            fail die_area_um2: 3.0652e+06 (at most 2.6e+06)
    figures: die_area_um2=3.0652e+06 core_area_um2=3.0379e+06 cell_area_um2=6.3948e+05

(The goals of power and the bench figures read "no figure" in such a run, since their checks were
left out.) ``scripts/area_demand.py`` on the routed DEF and the routing stage's guides gave, in um²
and in tracks across cut lines on the gcell edges (capacity before the router's adjustment):

=================================  =========  ================  =====  ======================================
Region                             Area       Logic             Share  Demand at its edges (tracks)
=================================  =========  ================  =====  ======================================
Channel P0/P4 to P3/P7 (88 um)     52,490     19,900 to 23,600  40%    233 to 266 of 418 at the open end
Channel M0/M3 to M2/M5 (100 um)    78,448     23,400 to 23,700  30%    274 to 305 of 476 at the open end
West band (289 um)                 172,466    54,878            32%    150 of 1,376 at the west edge
Middle column (528 um)             840,249    317,081           38%    vertical 310 to 1,179 of 2,198
Constrainer, below the map column  234,269    86,199            37%    102 of 2,754 at the east edge
Rest of the rows below the maps    219,952    24,445            11%
=================================  =========  ================  =====  ======================================

Logic plus macros filled 58.1% of the core. The pins stood at 0.84 um in clusters on the west
(mean 1.81 um over 268 um), 1.68 um median on the east and 3.36 um on the passing bus. The
routing stage's global route overflowed by 11 tracks, four of them in the one-row corridor along
the west edge. The clock arrived at the macros at 1.347 to 1.847 ns and at their capture registers
at least 0.320 ns later (``scripts/capture_arrivals.tcl``, slow corner, extracted).

r31 to r36: outlines judged at global route
===========================================

Each run is the flow from the floorplan to the routing stage's global route
(``make route-global THREADS=8``) in its own copy of the tree. Placed is the slow corner's setup
slack after the tree and its repair, routed the same after the repair on global routes, and the
overflows are the routing stage's (in tracks) and the placement picture's global route (in
gcells).

=====  ===================================  =================  =====  =======  =======  ========  ========
Run    Change                               Die (um)           Util.  Placed   Routed   Overflow  Gcells
=====  ===================================  =================  =====  =======  =======  ========  ========
r30    1.3's layout                         1917.00 x 1598.94  52.7%  +0.035   -0.139         11  not run
r31    channels 84 and 96 um, band 176.6    1766.88 x 1470.42  62.2%  +0.113   +0.102         20        50
r32    r31 with 80 um projection channels   1785.12 x 1455.30  62.2%  +0.149   -0.296        209       249
r33    r31 with placement density 0.65      1766.88 x 1470.42  62.2%  +0.095   +0.126         35       132
r34    two-row corridors, band 161.5        1785.12 x 1455.30  62.5%  +0.123   +0.013         24         2
r35    r34 with the TopMetal1 phase         1785.12 x 1455.30  62.5%  +0.065   +0.046         16         1
r36    r35 with two-cut stacks              1785.12 x 1455.30  62.5%  +0.343   +0.241          3         1
=====  ===================================  =================  =====  =======  =======  ========  ========

r31 took the channels from r30's demand and kept 1.0's one-row margins. Its 20 tracks lay in the
corridors along the west and east edges (6), in the strip east of the projection column (5),
around the lanes (4) and at the map column's south-west corner and M1/M4's mouth (5)::

    V cap 11 use 13 over 2 at 0.0000 115.2000
    V cap 11 use 13 over 2 at 1756.8000 576.0000
    V cap 13 use 14 over 1 at 943.2000 460.8000

r32 gave the middle column 18 um more by narrowing the projection channels to 80 um, and its
global route overflowed by 96 tracks at those channels' open ends and 63 in the west corridor, so
the channels keep 84 um. r33 lowered the placement density to spread the lanes, and 21 of its 35
tracks then lay at the projection channels' open ends. r34 gave the
corridors two rows and took 15 um of the band's height for 18 um of width, which cleared the
corridors. Its overflow moved to the strip east of the projection column, where the capacity read
10 tracks under a TopMetal1 strap against 24 beside it::

    V cap 10 use 12 over 2 at 640.8000 525.6000
    V cap 24 use 25 over 1 at 604.8000 223.2000

r35 set the TopMetal1 pairs from the projection column's edge, so that none falls in that strip,
and 10 of its 16 remaining tracks then lay in gcells under a strap elsewhere (x = 676.8, 835.2,
900.0, 979.2 and 1,504.8 um). The rails' via stacks were as wide as the 4 um straps. r36 limits each
stack to two cuts a level, which gave the vertical tracks back: overflow 3, setup +0.241 ns at the
global route. r36 is the layout of release 1.4.

Pictures: ``r31_place.png`` to ``r36_place.png`` (placement) and ``r31_congestion.png`` to
``r36_congestion.png`` (the placement's global route, overflowing gcells in orange).

r36: routed
===========

The same tree, on to the filled GDS (``make gds THREADS=8``; a second build in a clean build
folder gave the same final DEF)::

    Capture registers beside their macros' pins: 1128
    Registers placed ahead of global placement: 1400, the passing bus 7 rows deep
    Spare groups: 55, 385 gates, 55 of them flip-flops
    Decap: 2493 cells, at least 5.0% of the cell area in every square
    Global route: overflow 3, setup 0.206 ns
    Detailed route: 0 markers
    Timing after ECO round 1   func_slow setup +0.354  hold 0.318
    Timing of the final layout func_slow setup +0.271  hold 0.243, func_fast hold 0.073
    Slew misses 0, fanout misses 0

No capture gate fell under the ECO's 0.12 ns, so the clock trim took none. Area and demand of the
routed layout against 1.3's:

=====================================  ======================  ======================
Figure                                 1.3 (r30)               1.4 (r36)
=====================================  ======================  ======================
Die                                    1917.00 x 1598.94 um    1785.12 x 1455.30 um
Die area                               3.065 mm²               2.598 mm²
Logic plus macros over the core        58.1%                   68.7%
Middle column, logic share             38% of 528 um           52% of 388.8 um
Rows below the maps, outside the       11%                     30%
constrainer
Worst projection channel, open end     266 of 418 tracks       249 of 400
Worst map channel, open end            305 of 476              301 of 456
Middle column, vertical, worst cut     1,179 of 2,198          1,133 of 1,620
West pins                              149 in 268 um           149 in 124.3 um at 0.84 um
East pins                              98 in 288 um            98 in 244.4 um at 2.52 um
Passing bus                            136 at 3.36 um          136 at 2.40 um
=====================================  ======================  ======================

Clock arrival at the macros and their capture registers (``make capture-arrivals``, slow corner
with extracted wires, 1.4's layout; the registers of a pair are shared by its two macros)::

    macro                                       clock   regs   reg min   reg max  late min
    u_map_store/pair[0].u_map0/u_macro          1.314    184     2.087     2.124     0.773
    u_map_store/pair[0].u_map1/u_macro          1.680    184     2.087     2.124     0.407
    u_map_store/pair[1].u_map0/u_macro          1.302    184     2.069     2.201     0.767
    u_map_store/pair[1].u_map1/u_macro          1.363    184     2.069     2.201     0.706
    u_map_store/pair[2].u_map0/u_macro          1.405    184     2.138     2.240     0.733
    u_map_store/pair[2].u_map1/u_macro          1.335    184     2.138     2.240     0.803
    u_proj_store/g_pair[0].u_high/u_macro       1.423    144     2.175     2.236     0.752
    u_proj_store/g_pair[0].u_low/u_macro        1.420    144     2.175     2.236     0.754
    u_proj_store/g_pair[1].u_high/u_macro       1.346    144     2.159     2.212     0.814
    u_proj_store/g_pair[1].u_low/u_macro        1.393    144     2.159     2.212     0.766
    u_proj_store/g_pair[2].u_high/u_macro       1.404    144     2.123     2.159     0.719
    u_proj_store/g_pair[2].u_low/u_macro        1.380    144     2.123     2.159     0.743
    u_proj_store/g_pair[3].u_high/u_macro       1.379    144     2.099     2.187     0.719
    u_proj_store/g_pair[3].u_low/u_macro        1.382    144     2.099     2.187     0.717
    Capture registers clocked at least 0.407 ns after their macro

On 1.3's layout the same script read at least 0.320 ns (M3 at 1.805 ns, P4 to P1 at 1.757 to
1.847 ns against their registers' 2.203 ns). The schedule still asks 0.35 ns of the tree's own
arrival, not of each macro's, and no check holds a pair.

Floorplan check
===============

``scripts/check_floorplan.tcl`` now holds the slot, the aspect and 1.0's pin order on each edge,
and reports utilization. On r36 every item passes (``PASS slot: 2597885 um2, at most 2600000``,
``PASS aspect: width 1.2266 times the height, 1.15 to 1.25``, ``PASS pin order west: 149 pins in
release 1.0's order`` and the same for the other edges). It was seen to fail on bad inputs:

* 1.3's placed layout: ``FAIL slot: 3065168 um2, at most 2600000``, and the outline and channels
  against the plan's.
* r36's placement with an order file that swaps ``scan_in[7]`` and ``scan_in[6]``
  (``PIN_ORDER_FILE``): ``FAIL pin order west: place 0 holds scan_in[7], release 1.0 has
  scan_in[6]``.
* r36's placement with its die stretched to 2000 x 1300 um: ``FAIL aspect: width 1.5385 times the
  height, 1.15 to 1.25``.

r37: first sign-off, Metal3 density fails
=========================================

``make signoff THREADS=8`` on commit 3dd5fb3 with the new taps and views in the working tree.
Both configurations end SIGNOFF FAIL on the density deck's global Metal3 rule, and on the record
check, whose figures were still 1.3's; the other 29 checks pass::

    FAIL  drc          3 of 4 items passed, 1421 s
          fail rule/M3.j: 1 of '5.17. M3.j: Min. global Metal3 density [%]: 35.00.' at (892.56, 727.65) in pdc
    'layer_area_um2    : 903074.363'  'ratio_percent     : 34.762'  'area_gap_um2      : 6185.434'

The macros, whose insides the deck does not count, take 43% of the compact die against 37% of
1.3's, so the same fill left Metal3 short by 6,185 um². Metal3 fill now keeps 0.6 um from wires
as Metal2 does since r27 (commit 67eb8c8).

r38: sign-off of both with --record
===================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit d57492f, whose layout ``make gds`` had
made again from the fill step on::

    SIGNOFF PASS pdc: 30 passed; not applicable: frozen, levels, faults, record
    figures: bench_region_cycles=227 bench_cand_latency_cycles=9 synth_cells=29696 die_area_um2=2.5979e+06 core_area_um2=2.5622e+06 cell_area_um2=6.3308e+05 power_mw=42.466 period_ns=7.5 setup_slack_ns=1.2032 hold_slack_ns=0.087218
    SIGNOFF PASS pdc160: 30 passed; not applicable: frozen, levels, faults, record
    figures: bench_region_cycles=226 bench_cand_latency_cycles=9 synth_cells=29696 die_area_um2=2.5979e+06 core_area_um2=2.5622e+06 cell_area_um2=6.3308e+05 power_mw=50.836 period_ns=6.25 setup_slack_ns=0.17891 hold_slack_ns=0.087218
    drop/VDD 0.687 % (at most 1.6), 8.24 mV at u_pass_pipe/stage_one[1]$_DFF_P_ (622.612, 1444.45)   [pdc]
    drop/VDD 0.82392 % (at most 1.6), 9.89 mV at u_pass_pipe/stage_one[1]$_DFF_P_ (622.612, 1444.45) [pdc160]

The own checks after them::

    PASS decap: 0 of 181 squares of 100 um under 4%, lowest 19.89% at (1608, 204) um
    PASS spare share: 385 spare gates in 55 groups, 0.99% of 38948 instances, about 1% asked
    PASS spare spread: 0 of 55 squares of 200 um that hold logic have no spare group
    PASS core chain balance: 789 to 790 flops, shortest 99.9% of longest, at least 80%
    PASS taps of VDD: 6 points on its TopMetal1 wires in a 3 x 2 array
    SCAN SHIFT PASS: 8 chains, 1612 cycles at 25 MHz
    build/pnr/final.v: RESET X PASS: 1070 samples of six control outputs, none unknown

=================================  ==============  ==============  ==============  ==============
Figure                             1.3, 133 (r27)  1.3, 160 (r27)  1.4, 133 (r38)  1.4, 160 (r38)
=================================  ==============  ==============  ==============  ==============
Die area (mm²)                     3.065           3.065           2.598           2.598
Setup, slow corner (ns)            +1.102          +0.006          +1.203          +0.179
Hold, fast corner (ns)             +0.086          +0.086          +0.087          +0.087
Power on the workload (mW)         42.70           51.08           42.47           50.84
Static drop, VDD                   0.31%           0.37%           0.69%           0.82%
Cell area after the layout (mm²)   0.639           0.639           0.633           0.633
Wire length (m)                    3.18            3.18            3.12            3.12
=================================  ==============  ==============  ==============  ==============

The hand-off views of this layout and their changes against 1.3's are in ``r38_handoff.rst``, and
the picture is ``final_r38.png``. Not run on this layout: a fault grading of the chains, dynamic
drop and electromigration, as before.

r39: clean release runs, release 1.4
====================================

A fresh clone of commit 319cc8c beside the project's other checkouts, so that the sign-off
command found the lock to compare, with ``build/`` linked to an empty folder under /var/cache, and
``make signoff THREADS=8 SIGNOFF_ARGS=--release``: synthesis, the layout, the hand-off views, both
sign-off runs side by side and the own checks, in about 30 minutes. The final DEF is byte for byte
r38's, and the figures are r38's::

    PASS  lock         3 of 3 items passed, 2 s
    SIGNOFF PASS pdc: 31 passed; not applicable: frozen, levels, faults
    figures: ... die_area_um2=2.5979e+06 ... power_mw=42.466 period_ns=7.5 setup_slack_ns=1.2032 hold_slack_ns=0.087218
    SIGNOFF PASS pdc160: 31 passed; not applicable: frozen, levels, faults
    figures: ... die_area_um2=2.5979e+06 ... power_mw=50.836 period_ns=6.25 setup_slack_ns=0.17891 hold_slack_ns=0.087218
    PASS decap: 0 of 181 squares of 100 um under 4%, lowest 19.89% at (1608, 204) um
    PASS spare spread: 0 of 55 squares of 200 um that hold logic have no spare group
    PASS core chain balance: 789 to 790 flops, shortest 99.9% of longest, at least 80%
    SCAN SHIFT PASS: 8 chains, 1612 cycles at 25 MHz
    build/pnr/final.v: RESET X PASS: 1070 samples of six control outputs, none unknown

Release 1.4 is commit 319cc8c. CI (``.ci/run`` on a clean clone of it, with an empty home) passed
in 4 min 24 s, its early sign-off runs of both configurations on the placed design included.

Area and demand in full
=======================

``python3 scripts/area_demand.py`` on 1.3's routed layout (r30)::

    Die 1917.00 x 1598.94 um, core 1908.96 x 1591.38 um; west column to x = 600.32, east column from x = 1128.32, map column from y = 582.48

    Standard-cell area by region (um2; cells by their centre)
    region                                           area     logic     decap  logic % constrainer
    channel P3/P7                                   52490     20664     15477    39.4%           0
    channel P2/P6                                   52490     23620     13701    45.0%           0
    channel P1/P5                                   52490     20809     15319    39.6%           0
    channel P0/P4                                   52490     21080     15212    40.2%           0
    channel M2/M5                                   78448     23662     28791    30.2%         136
    channel M1/M4                                   78448     23438     29234    29.9%           0
    channel M0/M3                                   78448     23607     29092    30.1%           0
    west band                                      172466     54878     82386    31.8%           0
    middle column                                  840249    317081    407338    37.7%         853
    constrainer (5th-95th percentile in x)         234026     86199    134336    36.8%       77580
    empty rows below the map column                219952     24445    173027    11.1%        5605
    all regions above                                        639483    943913
    whole core (halos included)                   3037881    639483    943913
    Macros 1125882 um2; logic plus macros over the core 58.1%

    Global-route demand across cut lines (gcell 7.2 um; tracks; capacity before the router's adjustment and the straps; each cut on the gcell edge nearest it)
    cut                                                  layers        demand  capacity    use  by layer
    channel P3/P7, open (east) end                       Metal3+5         228       418  54.5%  Metal3 111, Metal5 117
    channel P3/P7, middle                                Metal3+5         230       418  55.0%  Metal3 125, Metal5 105
    channel P2/P6, open (east) end                       Metal3+5         266       418  63.6%  Metal3 133, Metal5 133
    channel P2/P6, middle                                Metal3+5         273       418  65.3%  Metal3 159, Metal5 114
    channel P1/P5, open (east) end                       Metal3+5         241       418  57.7%  Metal3 117, Metal5 124
    channel P1/P5, middle                                Metal3+5         245       418  58.6%  Metal3 146, Metal5 99
    channel P0/P4, open (east) end                       Metal3+5         233       418  55.7%  Metal3 113, Metal5 120
    channel P0/P4, middle                                Metal3+5         245       418  58.6%  Metal3 140, Metal5 105
    channel M2/M5, open (west) end                       Metal3+5         274       476  57.6%  Metal3 128, Metal5 146
    channel M2/M5, middle                                Metal3+5         172       476  36.1%  Metal3 73, Metal5 99
    channel M1/M4, open (west) end                       Metal3+5         305       476  64.1%  Metal3 151, Metal5 154
    channel M1/M4, middle                                Metal3+5         202       476  42.4%  Metal3 93, Metal5 109
    channel M0/M3, open (west) end                       Metal3+5         275       476  57.8%  Metal3 137, Metal5 138
    channel M0/M3, middle                                Metal3+5         187       476  39.3%  Metal3 89, Metal5 98
    middle column across y = 202                         Metal2+4         310      2198  14.1%  Metal2 111, Metal4 199
    middle column across y = 403                         Metal2+4         622      2198  28.3%  Metal2 204, Metal4 418
    middle column across y = 598                         Metal2+4         940      2198  42.8%  Metal2 297, Metal4 643
    middle column across y = 799                         Metal2+4         843      2198  38.4%  Metal2 287, Metal4 556
    middle column across y = 1001                        Metal2+4        1179      2198  53.6%  Metal2 581, Metal4 598
    middle column across y = 1195                        Metal2+4         644      2198  29.3%  Metal2 260, Metal4 384
    middle column across y = 1397                        Metal2+4         473      2198  21.5%  Metal2 179, Metal4 294
    middle column across x = 864 (full height)           Metal3+5         861      7578  11.4%  Metal3 418, Metal5 443
    west edge at the band                                Metal3+5         150      1376  10.9%  Metal3 91, Metal5 59
    east edge below the map column                       Metal3+5         102      2754   3.7%  Metal3 76, Metal5 26
    north edge over the middle column                    Metal2+4         265      2198  12.1%  Metal2 127, Metal4 138
    south edge over the middle column                    Metal2+4         309      2198  14.1%  Metal2 142, Metal4 167

    Pins by edge (pitch between neighbours along the edge, um)
    edge    pins      from        to    min  median   mean
    west     149    665.70    933.66   0.84    0.84   1.81
    east      98    267.54    555.66   0.84    1.68   2.97
    north    136    637.44   1091.04   3.36    3.36   3.36
    south    136    637.44   1091.04   3.36    3.36   3.36

and on 1.4's (r36, the routed DEF before the Metal3 fill change, which moves no cell or wire)::

    Die 1785.12 x 1455.30 um, core 1769.76 x 1447.74 um; west column to x = 604.16, east column from x = 992.96, map column from y = 450.84

    Standard-cell area by region (um2; cells by their centre)
    region                                           area     logic     decap  logic % constrainer
    channel P3/P7                                   50104     20867     13261    41.6%           0
    channel P2/P6                                   50104     20434     13425    40.8%           0
    channel P1/P5                                   50104     20372     13401    40.7%           0
    channel P0/P4                                   50104     19933     13842    39.8%           0
    channel M2/M5                                   75310     24580     25663    32.6%         740
    channel M1/M4                                   75310     24614     26496    32.7%         203
    channel M0/M3                                   75310     23183     27399    30.8%          76
    west band                                       96332     45405     33098    47.1%           0
    middle column                                  562881    291364    208426    51.8%        1096
    constrainer (5th-95th percentile in x)         164482     86819     62140    52.8%       78689
    empty rows below the map column                186227     55513    110092    29.8%        4382
    all regions above                                        633084    547243
    whole core (halos included)                   2562152    633084    547243
    Macros 1125882 um2; logic plus macros over the core 68.7%

    Global-route demand across cut lines (gcell 7.2 um; tracks; capacity before the router's adjustment and the straps; each cut on the gcell edge nearest it)
    cut                                                  layers        demand  capacity    use  by layer
    channel P3/P7, open (east) end                       Metal3+5         231       400  57.8%  Metal3 109, Metal5 122
    channel P3/P7, middle                                Metal3+5         244       400  61.0%  Metal3 140, Metal5 104
    channel P2/P6, open (east) end                       Metal3+5         240       400  60.0%  Metal3 124, Metal5 116
    channel P2/P6, middle                                Metal3+5         225       400  56.2%  Metal3 126, Metal5 99
    channel P1/P5, open (east) end                       Metal3+5         231       400  57.8%  Metal3 114, Metal5 117
    channel P1/P5, middle                                Metal3+5         225       400  56.2%  Metal3 127, Metal5 98
    channel P0/P4, open (east) end                       Metal3+5         249       400  62.2%  Metal3 122, Metal5 127
    channel P0/P4, middle                                Metal3+5         230       400  57.5%  Metal3 133, Metal5 97
    channel M2/M5, open (west) end                       Metal3+5         259       456  56.8%  Metal3 125, Metal5 134
    channel M2/M5, middle                                Metal3+5         188       456  41.2%  Metal3 85, Metal5 103
    channel M1/M4, open (west) end                       Metal3+5         301       456  66.0%  Metal3 145, Metal5 156
    channel M1/M4, middle                                Metal3+5         169       456  37.1%  Metal3 74, Metal5 95
    channel M0/M3, open (west) end                       Metal3+5         257       456  56.4%  Metal3 123, Metal5 134
    channel M0/M3, middle                                Metal3+5         165       456  36.2%  Metal3 78, Metal5 87
    middle column across y = 187                         Metal2+4        1133      1620  69.9%  Metal2 576, Metal4 557
    middle column across y = 367                         Metal2+4         678      1620  41.9%  Metal2 215, Metal4 463
    middle column across y = 547                         Metal2+4         819      1620  50.6%  Metal2 303, Metal4 516
    middle column across y = 727                         Metal2+4         651      1620  40.2%  Metal2 264, Metal4 387
    middle column across y = 907                         Metal2+4         848      1620  52.3%  Metal2 357, Metal4 491
    middle column across y = 1087                        Metal2+4         734      1620  45.3%  Metal2 275, Metal4 459
    middle column across y = 1267                        Metal2+4         386      1620  23.8%  Metal2 163, Metal4 223
    middle column across x = 799 (full height)           Metal3+5        1010      6894  14.7%  Metal3 538, Metal5 472
    west edge at the band                                Metal3+5         185       768  24.1%  Metal3 100, Metal5 85
    east edge below the map column                       Metal3+5         165      2128   7.8%  Metal3 109, Metal5 56
    north edge over the middle column                    Metal2+4         249      1620  15.4%  Metal2 91, Metal4 158
    south edge over the middle column                    Metal2+4         272      1620  16.8%  Metal2 115, Metal4 157

    Pins by edge (pitch between neighbours along the edge, um)
    edge    pins      from        to    min  median   mean
    west     149    665.70    790.02   0.84    0.84   0.84
    east      98    105.00    349.44   2.52    2.52   2.52
    north    136    636.48    960.48   2.40    2.40   2.40
    south    136    636.48    960.48   2.40    2.40   2.40
