======================
Power grid and IR drop
======================

``pdc`` has one supply, VDD at 1.2 V (1.08 V at the slow corner), and its
ground VSS. The grid carries both from the chip's TopMetal2 taps down to every
cell and macro on three layers: Metal1 rails along the rows, horizontal Metal5
straps, and vertical TopMetal1 straps, which are also the block's supply pins.
The fourteen SRAM macros bring their supplies up as Metal4 columns, and a macro
grid of Metal5 straps crosses those columns and joins the TopMetal1 straps
above. The grid is drawn by ``flow/pdn.tcl``. TopMetal2 is left to the chip.


Grid as built
=============

The tables are measured from the final layout. The pitch is that of one rail,
and the gap is the space between a VDD wire and the nearest VSS wire of the
same kind.

.. begin table grid-wires

Run r46, layout of commit eea857a.

=========  ============  ==========  ==========  ==========  ========  ==================  ===  ===
Layer      Wires         Direction   Width (um)  Pitch (um)  Gap (um)  Median length (um)  VDD  VSS
=========  ============  ==========  ==========  ==========  ========  ==================  ===  ===
Metal1     rails         horizontal  0.44        7.56        3.34      974.9               192  192
Metal5     macro straps  horizontal  2.00        28.00       2.00      588.0               56   52
Metal5     straps        horizontal  1.20        75.60       2.58      911.2               19   19
TopMetal1  straps        vertical    4.00        75.60       4.00      1448.2              23   23
=========  ============  ==========  ==========  ==========  ========  ==================  ===  ===

.. end table grid-wires

The TopMetal1 pitch of 75.6 um is twenty rows. Every rail meets a TopMetal1
strap of its own net each 75.6 um and climbs to it through a full stack of
vias, so the current of a row runs only a short way in Metal1. Releases 1.0
and 1.1 had four rails without stacks beside the projection macros, as
described at the end of this section. The core Metal5 straps are 1.2 um wide and lie in the gap
between two rails, one row away from the strap of the other net. A wider
strap, or one over a rail, would leave that rail without room for its stack.
The core straps stop at the macros. Over each macro the macro grid has three
or four 2 um straps of each net, and every one of them crosses all the Metal4
supply columns of the macro.

.. begin table grid-vias

Run r46, layout of commit eea857a.

=======  ===================  =====  ==================  ====  ====
Cut      Layers               Cuts   Lower landing (um)  VDD   VSS
=======  ===================  =====  ==================  ====  ====
Via1     Metal1 to Metal2     1 x 2  0.70 x 0.44         2160  2264
Via2     Metal2 to Metal3     1 x 2  0.61 x 0.29         2160  2264
Via3     Metal3 to Metal4     1 x 2  0.70 x 0.20         2160  2264
Via4     Metal4 to Metal5     1 x 2  0.61 x 0.29         2160  2264
Via4     Metal4 to Metal5     4 x 6  2.81 x 2.00         2912  3056
TopVia1  Metal5 to TopMetal1  1 x 2  1.46 x 0.62         2160  2264
TopVia1  Metal5 to TopMetal1  1 x 4  3.14 x 1.20         215   225
TopVia1  Metal5 to TopMetal1  1 x 4  3.14 x 2.00         464   460
=======  ===================  =====  ==================  ====  ====

.. end table grid-vias

The 1 x 2 arrays of Via1 to Via4 and the TopVia1 arrays on the small 0.62 um
Metal5 pads are the rail stacks, one where a rail crosses a TopMetal1 strap of
its net. The other TopVia1 arrays join the core straps (1.2 um) and the macro
straps (2 um) to TopMetal1, and the 4 x 6 Via4 arrays join the macro straps to
the macros' Metal4 columns. Up to release 1.3 a rail stack had ten cuts a
level and was as wide as its strap, which took 14 of the 24 vertical tracks
of every gcell along a strap. From release 1.4 it has two, which gives those
tracks back to the router (see the plan's section on the compact outline).

At the workload of run r38 at 160 MHz each rail carries 50.8 mW / 1.2 V =
42 mA. Spread over the 173 mm of Metal1 rail of one net, that is 0.24 uA per
um. A 0.44 um rail (0.31 ohm per um) fed from both ends of a 75.6 um span
drops 0.24 uA/um x 0.31 ohm/um x 75.6² um² / 8 = 53 uV in the middle. A stack
carries 42 mA / 2,160 = 19 uA through about 42 ohm (two cuts of 20 ohm on
each of Via1 to Via4, two of 4 ohm on TopVia1), which adds 0.8 mV, against
0.13 mV for the ten-cut stacks of 1.3. Most of the drop still builds up in
the straps on the way from the six taps. The exception is the middle column,
whose rails start 71 um from their first stack, because the TopMetal1 pair at
the projection column's edge lies over the halo where no rail runs. The worst
point of VDD lies there, at the west end of the passing bus's first stage.

In the layout of r08 (releases 1.0 and 1.1), four rails, each the outermost
full-width rail beside a projection macro (VDD at y = 665.28 um and
1398.60 um, and VSS at y = 200.34 um and 933.66 um), had no stack over their
western 640 um or so, along the macro column, because the macro grid's halo
covered the stacks' landings. They were fed along Metal1 from the middle
column alone and held the worst drop of the block, 4.90 mV on VDD and
4.45 mV on VSS. From release 1.2 the macro grid's halo stops 0.5 um short of
the macros' placement halo above and below them, which gives these rails 32
stacks (eight each) and changes no other supply shape. Their drop now
follows their neighbours', and the worst points of the block lie elsewhere
(table below).


Supply taps
===========

The chip feeds each rail through six TopMetal2 taps in a 3 x 2 array, and the
IR analysis takes these points as the only sources. The finish step of the
flow (``flow/finish.tcl``) puts each tap on the rail's TopMetal1 strap nearest
to a sixth, a half and five sixths of the die width, at a quarter and three
quarters of its height, and prints the points. They are copied into the
``[power]`` table of ``signoff/pdc.toml``. ``scripts/check_targets.tcl``
checks that each point lies on a TopMetal1 wire of its rail and that the
points form the array. A VDD tap and its VSS neighbour sit on adjacent straps,
8 um apart.

.. begin table supply-taps

Run r46, layout of commit eea857a, sign-off folder ``pdc``.

===  ============================  ============================
Tap  VDD, layer (x, y in um)       VSS, layer (x, y in um)
===  ============================  ============================
1    TopMetal1 (307.76, 363.82)    TopMetal1 (299.76, 363.82)
2    TopMetal1 (912.56, 363.82)    TopMetal1 (904.56, 363.82)
3    TopMetal1 (1517.36, 363.82)   TopMetal1 (1509.36, 363.82)
4    TopMetal1 (307.76, 1091.47)   TopMetal1 (299.76, 1091.47)
5    TopMetal1 (912.56, 1091.47)   TopMetal1 (904.56, 1091.47)
6    TopMetal1 (1517.36, 1091.47)  TopMetal1 (1509.36, 1091.47)
===  ============================  ============================

.. end table supply-taps


Workload and power
==================

Sign-off computes the power at the typical corner (1.20 V, 25 C) in the
functional mode, with the activity of the testbench's workload run. That run
offers luma every cycle on a picket-fence picture and a candidate every cycle,
which is the specification's peak workload, and the window is the one between
the two times that the bench prints. The activity comes from a run without
cell delays, so glitch power is left out.

.. begin table power-window

Run r46, layout of commit eea857a, sign-off folder ``pdc``.

===========================  ================================
Figure                       Value
===========================  ================================
Workload                     testbench run ``+test=workload``
Mode and corner              func, typ_1p20V_25C
Window                       41,275 to 620,625 ns (579.4 us)
Energy in the window         24.5 uJ
Pins annotated from the run  100% of 139,900
===========================  ================================

.. end table power-window

The groups are those of the power analysis. The clock group holds the cells of
the clock trees, the clock gates among them, while the registers' own clock
pins count with the registers. The SRAM row rests on the scalar access
energies of the kit's SRAM timing models, so it is an estimate, and so are the
drop figures below, whose current includes it. Leakage is part of every group.

.. begin table power-groups

Run r46, layout of commit eea857a, sign-off folder ``pdc``.

===========================  ==========  ======
Group                        Power (mW)  Share
===========================  ==========  ======
Registers                    20.88       49.3%
Combinational logic          10.17       24.0%
Clock trees and clock gates  8.84        20.9%
SRAM macros (estimate)       2.45        5.8%
Total                        42.34       100%
of which internal            28.238      66.69%
of which switching           14.061      33.21%
of which leakage             0.043       0.10%
===========================  ==========  ======

.. end table power-groups


Static drop
===========

The specification allows a static drop of 2% on each rail at 1.25 times the
peak workload. Static drop is linear in the current, so sign-off checks 1.6%
at the workload itself. The drop at 1.25 times is the run's figure scaled by
1.25, not a run of its own. Percentages are of the 1.2 V supply, and the
figures are estimates because the SRAM current is.

.. begin table static-drop

Run r46, layout of commit eea857a, sign-off folder ``pdc``.

====  =====================  ====================  =========================================  ====================  ===================
Rail  Worst at the workload  Mean at the workload  Worst place (um)                           Scaled to 1.25 times  Limit at 1.25 times
====  =====================  ====================  =========================================  ====================  ===================
VDD   8.85 mV, 0.738%        3.38 mV               ``input8355`` (616.516, 1429.15)           11.07 mV, 0.922%      2.0%
VSS   6.86 mV, 0.572%        3.20 mV               ``clkbuf_leaf_246_clk`` (698.096, 26.154)  8.57 mV, 0.714%       2.0%
====  =====================  ====================  =========================================  ====================  ===================

.. end table static-drop

In the chip, the drop of the chip's own grid down to the taps adds to the
block's. The integration notes give the share of the 2% that this leaves to
the chip.

The map shows the worst drop of the supply pins in each 10 um square. Over
wide areas the drop is highest in the south half of the middle column, where
the six lanes draw the most current, and along the south edge below them,
which is the farthest point from any tap. The worst VDD points are the
passing bus's first stage along the north edge of the middle column, whose
rails are farthest from a tap row and start 71 um from their first stack,
and the worst VSS point is a clock buffer at the south edge.

.. begin table drop-map

.. image:: ir_drop.png
   :width: 100%

Run r46, layout of commit eea857a, sign-off folder ``pdc``. VDD is on the left and VSS on the right, the taps are black squares and the macros are outlined. The bands are in millivolts.

.. end table drop-map


What was not run
================

* The drop at 1.25 times the workload is scaled, not analysed.
* Only the static drop is analysed. Sign-off writes the current of every grid
  segment but judges no current density, and we have not checked it either.
* The memory-BIST mode has no power run of its own. The plan keeps it below
  the workload by testing one macro at a time, which is not measured.
* The SRAM power, and with it every drop figure, rests on the kit's SRAM
  timing models and is an estimate.

The tables of this page are written into it by
``scripts/power_grid_tables.tcl``, and the map by ``scripts/ir_map.py``, from
a routed layout and the sign-off run that read it. Both stop when the
sign-off report names another layout. ``scripts/README.rst`` gives the
commands.
