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

=================================  =========  =======  =====  ==================================
Region                             Area       Logic    Share  Demand at its edges
=================================  =========  =======  =====  ==================================
Channel P0/P4 to P3/P7 (88 um)     52,490     19,900   40%    233 to 266 of 418 at the open end,
                                              to 23,600         at most 273 across the middle
Channel M0/M3 to M2/M5 (100 um)    78,448     23,400   30%    274 to 305 of 476 at the open end
                                              to 23,700
West band (289 um)                 172,466    54,878   32%    150 of 1,376 at the west edge
Middle column (528 um)             840,249    317,081  38%    vertical 310 to 1,179 of 2,198
Constrainer, below the map column  234,269    86,199   37%    102 of 2,754 at the east edge
Rest of the rows below the maps    219,952    24,445   11%
=================================  =========  =======  =====  ==================================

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
