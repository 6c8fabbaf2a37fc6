==============================================================
r07: Activ density, channel ends and the test control trees
==============================================================

The layout flow of commit b049768, eight threads, from synthesis on. A fresh clone of commit
46da589 (the same flow files) rebuilt it with ``make gds THREADS=8`` in 11 min 53 s to the same
DEF, byte for byte, so the flow repeats exactly. The whole ``signoff run --record`` on this layout
took 55 minutes, 33 of them in DRC.

Activ density
=============

We first measured where the Activ of r06 lay, with ``scripts/activ_density.py`` on its GDS. The
deck counts drawn, mask and filler Activ over the outline (3,065,168 um²), and 35% is
1,072,809 um².

==============  ========  ===============  =============  ================
Kind            Cells     Activ um²        Own density    Share of outline
==============  ========  ===============  =============  ================
Macros          14        415,124          36.8%          13.54%
Logic cells     38,739    318,981          39.3%          10.41%
Decap           2,583     16,431           37.7%          0.54%
Fill cells      93,892    388,820          26.9%          12.69%
Merged, all               1,005,942                       32.82%
==============  ========  ===============  =============  ================

The cells' own densities count their outlines with the well and implant overhang, and Activ of
neighbouring rows overlaps at the rails, so the kinds add up to more than the merged total. The
rows hold 588,802 um² of Activ on 1,741,978 um² (33.8%) and the free sites 1,075,645 um². Inside
its own outline a fill cell (``sg13g2_fill_8``) carries 28.8% Activ and a decap cell
(``sg13g2_decap_8``) 42.1%.

What each candidate gives against the 66,867 um² that were missing (estimates from these figures,
before any DRC run):

==================================================  ===========================  ============
Candidate                                           Gain                         Density
==================================================  ===========================  ============
Decap in every free site                            +143,000 um² (+4.7 points)   37.5%
Decap in free sites, a gap of ten sites after four  +105,000 um² (+3.4 points)   36.2%
Kit's Activ filler in the free area outside rows    at most +90,000 um² (2.9)    35.7% at most
Rows of the open south-east left for that filler    about +50,000 um² (1.7)      34.5%
==================================================  ===========================  ============

The area outside the rows and the macros is 195,000 um² (halos and the die margin), and the
kit's filler pattern covers at most 46% of free ground, less the keep-outs of 1.0 um from NWell
and 1.1 um from poly and contacts along every macro and row edge. We chose decap with gaps: it is
the largest gain that leaves room for repair, it uses the kit's cells, it adds decoupling, and it
goes in before detailed routing, where the router sees it. The decap stage now fills every free
interval with ``sg13g2_decap_8`` and keeps a gap of ten sites after every four cells in squares
with logic.

Result on r07, measured the same way: 37.06% (1,135,894 um²), 75,760 filler decap cells, and the
lowest 200 um square at 31.8% against the 800 um window's 25%. On a clip of the GDS (x 1100 to
1900 um, y 0 to 800 um, cut by ``scripts/gds_clip.py``), the kit's deck gave no density marker and
no marker away from the cut edges (the cut shapes gave Act.a, Cnt.c, M2.a and others, all on the
clip's boundary). On the whole GDS sign-off's DRC then passed, 3 of 3 items, density included.
LVS passed with the 75,760 extra cells.

Global-route overflow
=====================

r06 reached detailed routing with 1,005 tracks of overflow, up from r05's 167, after repair had
buffered ``scan_en`` and ``test_mode`` (1,131 buffers along ``scan_en`` alone). Its hotspots, by
100 um square, were the west ends of the three map channels (33 to 68 tracks a square), the east
ends of the two projection channels beside the band (13 to 21), and the west and east die edges
beside the pins (10 to 26).

We made two changes and judged each at global route:

===================================================  ==================  ==============
Change                                               Overflow after      Setup at
                                                     repair (tracks)     global route
===================================================  ==================  ==============
r06                                                  1,005               +0.482 ns
Own trees for ``scan_en`` and ``test_mode``          463                 +0.712 ns
Map channels 100 um, projection channels 88 um       34                  +0.836 ns
===================================================  ==================  ==============

The trees are cut by location into groups of at most eight loads, 733 buffers for 4,959
``scan_en`` loads and 6 for the 30 ``test_mode`` loads (four of them take the inverted signal, on
a tree behind one inverter), and each buffer stands at the load nearest its group's centre. The
slew target is the Liberty's limit, which repair checks afterwards: it found one slew miss left
and mended 140 nets, against 287 before. The remaining map-channel overflow was horizontal, one to
five tracks over capacities of 24 to 28 in the channel's first 120 um, which no placement change
inside the channel removes, because every wire of a pair leaves by that end. So the map channels
were widened to 100 um (+25% of tracks) and the projection channels to 88 um (+10%).

The 34 tracks left are one track each in 27 gcells: 20 at the west end of the lowest map channel
(x 1,159 to 1,181 um, y 698 to 799 um), 6 at the east end of the P1/P5 channel, and the rest
beside the west and east pins. The detailed router cleared them, with 0 markers after its first
run and 0 antenna violations (picture below, overflowing gcells in orange).

.. image:: congestion_r07.png
   :width: 600

The open south-east
===================

No unit spreads into the open south-east. The plan's floorplan section gives the reasons: the
global route overflows only at channel ends and pins (3 tracks in the middle column's squares in
all), moving the lanes east would lengthen their wires to the projection store, and the worst
paths lie within the middle column. The rows there carry decap filler.

Mutants
=======

Mutant 29 (march element 3 running upwards) is now caught by a second bench,
``tb/pdc_mbist_fault_tb.sv`` (``+test=coupling``), which places a coupling fault in the model of
P6 that only a downward element 3 finds. Sign-off counts it for mutants and coverage but not at a
release, where the main bench alone gives 28 of 30. The other survivors have no legal input that
shows them, which we checked by running all eleven bench runs on each mutated copy from three
start states with a digest of every output in every cycle (equal to the real RTL's in all 33
runs). This is a simulation argument, not a proof:

* 24 (``aborted`` never set): ``aborted`` only shortens ``stop`` to one cycle and clears done at
  the end of LEAVE. Every state reacts to ``stop`` in its first cycle, so the sequence is the same.
  Done differs only when the TAP reset seen in the core domain ends within about five cycles,
  which needs a ``trst_n`` pulse shorter than 20 ns, against the interface's 100 ns minimum.
* 96 and 108 (``read_hit`` held at 1 in map pairs 1 and 2): the read macro then reads every
  cycle, but writes are unchanged and the capture clocks come from the hit terms, so every
  capture edge sees the same data. Sign-off sets aside the same kind of change (unused reads) by
  rule.
* 98 (``bist_mode`` falls at the first DRAIN cycle): ``bist_mode`` reaches only the collars, no
  access is issued in DRAIN, and the last access has reached the macro while ``A_BIST_EN`` is
  still high, so only an idle BIST enable falls four cycles earlier.

Worst paths
===========

From ``scripts/worst_paths.py`` on this run. The mbist lists equal the functional ones.

.. table:: func setup at slow_1p08V_125C (+0.7895 ns; +2.3916 at typ, +2.9541 at fast)

   ======================================  ================================================  ==========  ====================
   Startpoint                              Endpoint                                          Slack (ns)  Bound by
   ======================================  ================================================  ==========  ====================
   ``u_spec_fetch/stage3_load``            ``g_lane[4].u_spec_lane/acc_im[24]/D``            +0.7895     register to register
   ``u_spec_fetch/stage3_load``            ``g_lane[4].u_spec_lane/acc_im[25]/D``            +0.8198     register to register
   ``u_spec_fetch/stage3_load``            ``g_lane[1].u_spec_lane/acc_re[28]/D``            +0.8690     register to register
   ``u_peak_pick/magnitude[0]``            ``u_peak_pick/total[31]/D``                       +0.8781     register to register
   ``u_spec_fetch/stage3_load``            ``g_lane[2].u_spec_lane/acc_im[24]/D``            +0.8871     register to register
   ======================================  ================================================  ==========  ====================

.. table:: func hold at fast_1p32V_m40C (+0.1266 ns; +0.3699 at slow, +0.2203 at typ)

   ===================================================  ===================================================  ==========  =================
   Startpoint                                           Endpoint                                             Slack (ns)  Bound by
   ===================================================  ===================================================  ==========  =================
   ``u_proj_store/g_pair[3].u_collar/capture[1]``       ``u_proj_store/g_pair[3].u_collar/capture[3]/SCD``   +0.1266     scan path
   ``u_proj_store/g_pair[3].u_collar/capture[11]``      ``u_proj_store/g_pair[3].acc_capture[4]/SCD``        +0.1271     scan path
   ``u_constrainer/access_vector[19]``                  ``u_constrainer/region_vector[15]/SCD``              +0.1283     scan path
   ``u_map_store/pair[0].u_collar/bist_men_hi``         ``u_map_store/pair[0].cr_capture[29]/SCD``           +0.1290     scan path
   ``cand_block[10]``                                   ``u_constrainer/port_block[10]/D``                   +0.1292     input port budget
   ===================================================  ===================================================  ==========  =================

.. table:: shift setup at slow_1p08V_125C (+8.9401 ns; +9.6659 at typ, +10.0632 at fast)

   =================================  ====================================  ==========  ====================
   Startpoint                         Endpoint                              Slack (ns)  Bound by
   =================================  ====================================  ==========  ====================
   ``trst_n``                         ``u_jtag_tap/tdo/RESET_B``            +8.9401     reset recovery
   ``u_jtag_tap/tdo``                 ``tdo``                               +9.6696     output port budget
   ``scan_in[7]``                     ``u_jtag_tap/tdo/SCD``                +9.9041     scan path
   ``u_jtag_tap/state[3]``            ``u_jtag_tap/tdo/D``                  +16.3230    register to register
   ``u_jtag_tap/tdo``                 ``u_tap_reset/meta/SCD``              +17.5204    scan path
   =================================  ====================================  ==========  ====================

The shift hold list equals the functional one. Register names are given without the suffix that
synthesis appends (such as ``$_DFF_PP0_``).

Sign-off
========

::

    PASS  slack        63 of 63 items passed
    FAIL  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_map_store/pair[0].u_map0/u_macro/A_ADDR[6] 0.6191 ns (at most 0.5952)
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL pdc (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The one slew miss (the same pin in every mode) is an address input of macro M0, driven by an
``o21ai_1`` in the channel over a long wire: 0.570 ns in our own timing of the filled layout, and
0.619 ns at sign-off, which times the slow corner with 1.12 times the extracted capacitance.
Repair had left it because the driver has no larger size and no room was kept beside the pin.
The ECO now gives every macro input that reaches four fifths of its slew limit a buffer beside
the pin (two inputs on this layout), which is run r08.

=====================================  ===========  ===========
Figure                                 r06          r07
=====================================  ===========  ===========
Activ density                          32.82%       37.06%
Overflow at detailed routing           1,005        34
Setup, worst mode and corner           +0.290 ns    +0.790 ns
Hold, worst mode and corner            +0.095 ns    +0.127 ns
Clock skew                             0.326 ns     0.312 ns
Power on the workload                  54.1 mW      54.8 mW
Static IR drop                         0.37%        0.41%
Wire length                            3.43 m       3.40 m
Placed cells (without fill and decap)  39,194       39,174
Electrical                             28 of 28     25 of 28
DRC                                    3 of 4       3 of 3
=====================================  ===========  ===========

The mutants were still counted with the main bench alone here (28 of 30 and 17 of 20), because
the second bench joined the configuration after this run started.
