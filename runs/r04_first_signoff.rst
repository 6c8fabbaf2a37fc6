===========================================
r04: first routed layout and whole sign-off
===========================================

The back end (scan stitch, clock trees, decap and spares, global and detailed route, ECO, fill,
GDS) first ran on the four-lane placement. Its global route overflowed 14,164 tracks, and the
detailed route stopped with 8,627 markers, 94% of them at the west mouth of the M1/M4 map
channel. 155 register and 139 peak-picker cells had been placed inside that channel, and every
wire of the pair leaves through its west end. The six-lane placement of r03 routes from 240
tracks of overflow to 0 markers and 0 antenna violations, so the back end moved to it.

The first whole ``signoff run`` (commit 60f656b's flow before its last fixes, on the six-lane
placement of r03) passed 24 checks, LVS, routing, antennas, IR and the gate simulation of every
bench run, the march included, among them. It failed these:

::

    FAIL  slack        61 of 63 items passed
        fail setup/func/slow_1p08V_125C: -0.19232 ns, u_mbist/bist_addr[6]$_DFF_P_/Q to
             u_proj_store/g_pair[3].u_collar/bist_addr_q[6]$_DFF_P_/D
    FAIL  electrical   16 of 28 items passed
        fail slew/func/slow_1p08V_125C: 130 pins over; worst u_proj_store/_2375_/B 3.253 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 88 pins over; worst rebuffer2683/X 866.6 fF (at most 600)
    FAIL  drc          3 of 12 items passed
        fail rule/AFil.g: Min. global Activ density 35.00
        fail rule/M1.j, M2.j, M3.j, M4.j: Min. global MetalN density 35.00
    FAIL  structure    15 unread inputs not listed: haddr[0], haddr[1], htrans[0], hwdata[20] ...

The slack and electrical misses had one cause. The ECO stage timed the routed design without
its wires, because the extraction result reaches the timer only when asked for timing. Its hold
figure of -0.563 ns was wire-less, so the round padded hold on the long BIST broadcast nets (a
buf_2 driving 0.81 pF over 1.2 mm of the projection column) and left their slew alone. The ECO
now extracts for timing, repairs slew and load with a 20% margin, and repairs setup to 0.6 ns,
because sign-off times the slow corner with 1.12 times the extracted capacitance.

The platform's fill shapes (2 x 5 um, 1.2 um apart) reach only 28.5 to 33.4% on Metal1 to Metal4.
``flow/fill.json`` uses shapes of 5, 3, 2 and 1 um, 0.6 um apart, and reaches 36.1 to 51.4% on
Metal1 to Metal5. The unread AHB inputs are listed under ``[[allow]]`` with their reason.

================  =============  =============
Figure            r04            after fixes
================  =============  =============
Setup, func slow  -0.192 ns      +0.046 ns
Hold, worst       +0.070 ns      +0.115 ns
Slew misses       130            0
Load misses       88             0
================  =============  =============

The "after fixes" column is ``signoff run --only slack,electrical,clocks`` on the same route with
the new ECO and fill. The scan shift check of this layout failed on the tck chain, which ended on
the falling-edge ``tdo`` flop and shifted in 98 cycles for 99 flops. Falling-edge flops now shift
first.
