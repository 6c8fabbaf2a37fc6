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

Run r57, layout of commit 54d59c6.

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

Run r57, layout of commit 54d59c6.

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

Run r57, layout of commit 54d59c6, sign-off folder ``pdc``.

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

Run r57, layout of commit 54d59c6, sign-off folder ``pdc``.

===========================  ================================
Figure                       Value
===========================  ================================
Workload                     testbench run ``+test=workload``
Mode and corner              func, typ_1p20V_25C
Window                       41,275 to 620,625 ns (579.4 us)
Energy in the window         28.0 uJ
Pins annotated from the run  100% of 139,900
===========================  ================================

.. end table power-window

The groups are those of the power analysis. The clock group holds the cells of
the clock trees, the clock gates among them, while the registers' own clock
pins count with the registers. The SRAM row rests on the scalar access
energies of the kit's SRAM timing models, so it is an estimate, and so are the
drop figures below, whose current includes it. Leakage is part of every group.

.. begin table power-groups

Run r57, layout of commit 54d59c6, sign-off folder ``pdc``.

===========================  ==========  ======
Group                        Power (mW)  Share
===========================  ==========  ======
Registers                    20.88       43.2%
Combinational logic          10.17       21.0%
Clock trees and clock gates  8.84        18.3%
SRAM macros (estimate)       8.49        17.5%
Total                        48.38       100%
of which internal            28.238      58.37%
of which switching           14.061      29.07%
of which leakage             0.043       0.09%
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

Run r57, layout of commit 54d59c6, sign-off folder ``pdc``.

====  =====================  ====================  =========================================  ====================  ===================
Rail  Worst at the workload  Mean at the workload  Worst place (um)                           Scaled to 1.25 times  Limit at 1.25 times
====  =====================  ====================  =========================================  ====================  ===================
VDD   8.99 mV, 0.749%        3.58 mV               ``input8355`` (616.516, 1429.15)           11.23 mV, 0.936%      2.0%
VSS   7.02 mV, 0.585%        3.42 mV               ``clkbuf_leaf_246_clk`` (698.096, 26.154)  8.77 mV, 0.731%       2.0%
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

Run r57, layout of commit 54d59c6, sign-off folder ``pdc``. VDD is on the left and VSS on the right, the taps are black squares and the macros are outlined. The bands are in millivolts.

.. end table drop-map


Power integrity: methods and budgets
====================================

The static drop above is one part of the block's power integrity. This
section fixes how we judge the rest on the final layout: the current density
in the grid and in the busiest signal and clock wires, the droop within a
clock cycle, and the power and drop of the two test modes. Each item is
measured by a script of our own after sign-off, and the results stand in the
sections that follow.

Current-density limits
----------------------

The kit gives one limit a layer, the average DC current density, in its
process specification ("SG13G2 Process Specification", Rev. 1.2, section 2.15,
Maximum Current Densities) and again as ``DCCURRENTDENSITY AVERAGE`` in its
technology LEF. The scripts read the values from the LEF.

==========================  ==================  =========================
Layer                       Limit               Unit
==========================  ==================  =========================
Metal1                      1.0                 mA per um of drawn width
Metal2 to Metal5            2.0                 mA per um of drawn width
TopMetal1                   15                  mA per um of drawn width
Via1 to Via4                0.4                 mA per cut
TopVia1                     1.4                 mA per cut
TopVia2                     10                  mA per cut
==========================  ==================  =========================

The specification gives these values for less than 0.01% failures after 11
years at 105 C (its Attachment A, item A.v) and lists them among the
information parameters, which are not measured on every wafer. It gives no
limit for currents that flow both ways (RMS or peak) and no rule to derate
them for another temperature. For lines narrower than 0.36 um on Metal1 and
0.3 um on Metal2 to Metal5 it allows a fixed 0.36 mA and 0.6 mA, while the
LEF's density times width gives less, so we keep the LEF's figure everywhere.
The via limits are per cut in the specification, and the LEF repeats the
same numbers, so we read them per cut.

We hold the currents to these limits as given, which makes the kit's 11 years
at 105 C the block's lifetime condition. The slow corner's 125 C is a timing
corner. The requirements name no mission profile, and a hotter or longer one
would need derated limits that the kit does not give, so the reports also
state the worst use to show the headroom. A wire's limit is the density times
its drawn width. A via array's limit is its cut count times the cut limit,
which assumes that the cuts share the current equally.

Grid electromigration
---------------------

Sign-off's IR analysis writes the current of every segment and via of each
rail (``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` of its folder) at the
workload's power, fed only at the six taps. It does not judge them. Our check
(``scripts/em_grid.py``) matches every row to the wire or via array of the
routed DEF that carries it, the macros' Metal4 supply pins and the 4 x 6 Via4
arrays into them included, and fails on a row over its limit and on a row
that it can't match or parse. The currents are the analysis's currents times
1.25, because the specification judges the drop at 1.25 times the peak
workload and the currents belong to the same condition. Both grades are
checked, and 160 MHz carries the most. The report gives the worst use of each
layer and via layer with its place, and the current that enters at each tap,
from which the chip sizes the TopVia2 cuts under its TopMetal2 taps. It also
gives each layer's use against limits derated to 125 C by Black's equation
(current exponent 2, activation energy 0.7 to 0.9 eV, a factor of 1.72 to
2.00), which are our assumption and not the kit's, for a chip whose mission
profile is hotter than the kit's.

Signal electromigration
-----------------------

A signal wire carries current both ways, charging its load on a rising edge
and discharging it on a falling one. Because the kit gives only the DC
average limit, we hold the rectified average current to it, which is the
conservative reading, and report the RMS and peak currents without a limit.
For a segment of a net::

    I_avg = 1.25 x C_down x V x TR

where ``C_down`` is the capacitance downstream of the segment (wire and pins
beyond it, away from the driver), ``TR`` the net's transitions per second in
the workload, and ``V`` 1.32 V, the fast corner's supply and the highest that
the block sees. ``C_down`` comes from the routed tree, scaled so that the
net's total equals the slow corner's extracted total (maximum RC). The factor
1.25 is the specification's margin on the peak workload. Taking each
transition as a triangle lasting the net's slew ``t`` with charge
``Q = C_down x V``, the peak is ``2Q / t`` and the RMS current
``Q x sqrt(4 TR / 3t)``.

The nets checked are every clock net of ``clk``, ``hclk`` and ``tck`` from
the port to the register, latch and macro pins, every net of the ``scan_en``
tree, and the top 1% of the other nets by switched charge per second
(``C x V x TR``) in the workload, with the passing bus's long nets added if
they are not among them. A clock net is rated at its free-running rate, two
transitions a period with every gate open, whatever the workload gates, and
the ``scan_en`` tree at two transitions a shift cycle, which bounds any
procedure. The check (``scripts/em_signal.tcl``) fails on a
segment or via over its limit and on a listed net that has no routing or no
activity.

Supply budget
-------------

The cells are timed at 1.08 V, 10% below the nominal 1.2 V, so the supply
that reaches a cell may sag by 120 mV at most, summed over both rails and
every cause, or 60 mV a rail. The specification gives 2% a rail (24 mV) to
static drop at 1.25 times the peak workload, and that drop is shared by the
chip's grid down to the taps and the block's grid below them. We give the
block 1.2%, which is 0.96% at the workload itself, and the chip 0.8%. The
other 36 mV a rail is for droop within a cycle and for the supply's own
tolerance. Half of it goes to the chip (regulator, package, bumps and the
chip's grid) and half to the block.

=============================  =================  =================
Share of a rail                Block              Chip
=============================  =================  =================
Static, at 1.25 x the peak     14.4 mV (1.2%)     9.6 mV (0.8%)
Droop within a cycle           18 mV (1.5%)       18 mV (1.5%)
Sum                            32.4 mV            27.6 mV
=============================  =================  =================

Sign-off holds every configuration to the block's static share by a goal of
0.96% at the workload (``signoff/pdc_block.toml``), under the specification's
limit of 1.6%, which the locked limits keep.

Supply droop in time
--------------------

Release 1.6 estimated the droop of each 100 um square from its own charge
through a resistance taken from the static analysis, a square's static drop
over its own mean current. That resistance is wrong: most of a square's
static drop is made by the whole block's current in the straps that every
square shares, so it put some 45 ohm where a square's own burst meets its
driving-point resistance to the taps. From release 1.7 we analyse the droop
in time on an RC model of the grid instead (``scripts/droop/``).

**Grid.** Each rail is a resistor network built from the final DEF's supply
wires and vias: every Metal1 rail, the rail stacks, the core and macro
straps on Metal5, the TopMetal1 straps, the Via4 arrays into the macros and
the macros' Metal4 supply pins. A wire is cut at every via and crossing. A
wire segment has the layer's sheet resistance times its length over its
width, and a via array the cut resistance over its cut count, with the
values that sign-off's IR analysis uses (Metal1 0.135, Metal2 to Metal5
0.103 and TopMetal1 0.021 ohm a square, 20 ohm a cut of Via1 to Via4 and
4 ohm of TopVia1). Metal1 is meshed as sign-off's analysis meshes it: the
rails merged with every cell's supply pin shapes, cut into slices, and each
cell's pin tied to the mesh by 1 mOhm. A macro draws its current over its
Metal4 supply pins. The six taps of each rail are ideal, because the
package, the bumps and the chip's own grid and decap above the taps belong
to the chip.

The model is calibrated at DC before it is used. With sign-off's static
current of every instance, it must give sign-off's worst static drop of each
rail within 5%, and the worst drop of every 100 um square within 5% or
0.2 mV, whichever is larger. A relative error of the resistances carries
into the whole judged drop, so 5% is 1.6 mV at the 32 mV limit, a twentieth
of the budget. The 0.2 mV floor is 0.6% of that budget. It keeps a square of
little drop, where 5% would be a few microvolts, from failing only on where
each model places a cell along its rail. A model that misses either is
wrong and is not used.

The pin ties short a rail under a wide cell, which the layout does not do. A
model of plain rails, with each cell on its nearest rail node and a node at
least every 5 um, reads the static drop 13% (VDD) and 32% (VSS) higher than
sign-off and fails the calibration. We judge on the calibrated model and
solve the worst cases on the plain-rail model as well, so that the effect of
the ties on the droop is seen.

**Capacitance.** Every node holds the capacitance between the rails of the
instances at it: the decap cells as measured for release 1.6 (34.75 fF a
``sg13g2_decap_8`` and 17.56 fF a ``sg13g2_decap_4``, the smallest values
over 1.08 and 1.2 V and 25 and 125 C), the intrinsic supply capacitance of
every placed cell, and half of the load of the nets that do not toggle in
the window, as in 1.6, because a net held high couples VDD to the rest
through its driver. The intrinsic capacitance is measured with the kit's
transistor models in ngspice on the cell types that make at least 80% of
the placed cell area, with the inputs held, and taken by area for the rest.
The kit gives no supply capacitance for the SRAM macros, so they hold none,
which errs on the safe side by some 25 pF a macro. In a per-rail solve the
capacitance goes to an ideal other rail. A burst that the decap holds then
sees the whole capacitance on each rail, where between two moving rails it
would see half, so the per-rail solve is pessimistic for the fastest bursts
and exact once the grid carries the current.

**Current in time.** The simulation of the final netlist without delays
gives every net toggle in the window with its direction. A cell's charge
goes on its output transitions, from sign-off's instance powers over the
harness window:

* switching: a rising output draws twice the instance's mean switching
  charge from each rail, because its load charges from VDD and the return
  passes the VSS taps, and a falling one, which discharges locally, draws
  none, so the average is sign-off's;
* internal: a register's or clock gate's clock pin draws the Liberty energy
  of the clock pin at each edge, and the rest of the instance's internal
  energy is shared by its output toggles;
* an SRAM macro draws its access energy from the kit's Liberty for the state
  of its enables at the clock edge, from the arrival of its clock pin over
  its clock-to-output time, and its input pins their Liberty pin energies;
* leakage is a constant current.

Each output transition is a triangle at the late arrival of its pin at the
typical corner on the routed layout, with a base of 2.2 times the pin's
transition time, and a clock pin's pulse lasts 80 ps. Both widths come from
ngspice transients of the cells that draw most of the edge charge (the scan
flop on either clock edge, the clock root, a buffer with 0.5 pF and an
inverter), whose supply pulses last 2.2 to 4.4 times their output slew
(``scripts/droop/shapes.py``).

A simulation without delays has no glitches, while a routed block's logic
switches more than once where its inputs arrive apart. No timing simulation
has measured this here. As our own judgement we add 25% of the charge of
each multi-input logic cell's output toggle, spread from its earliest input
arrival to its output's, and none to buffers, registers, clock cells and
macros, whose outputs change once an edge. The worst cases are also solved
without it.

**Margin.** The selected cycles are the peak cycles of the workload, so the
judged figure takes them at 1.0. The specification's 1.25 on the peak
workload belongs to the static drop of the average workload, and the worst
cases are also given at 1.25. Every result names its scale.

**Cycles.** At both grades: the workload's three cycles of largest block
charge, and every square's own worst cycle; the cycle of largest block
charge in the memory-BIST window of ``pdc_mbist`` and ``pdc160_mbist``;
and at 25 MHz, a shift cycle with every chain toggling and a capture cycle
of our scan bench. Each is analysed together with the cycle before it, so
the grid starts the worst cycle in the state that its predecessor left. The
grid settles to 99% within 0.7 ns, so a run of heavy cycles adds nothing
inside the block.

**Solve and judge.** Each rail is solved in time with ideal taps, from the
DC state of the constant currents, by our own sparse solver (trapezoidal,
fixed step of 10 ps), which must agree with ngspice on a small grid case
kept in ``tests/cases/droop/`` within 1% or 0.05 mV. The worst
instantaneous drop of each rail at every node, the static part included, is
held to the plan's 32 mV a rail: the block's static share of 14.4 mV plus
its droop of 18 mV (section Supply budget). The result is a map of each
mode and grade with the worst squares named. Beside the verdict the page
gives the sensitivities that decide what a remedy must do: the pulse widths
halved and doubled, the scale of 1.25, the glitch charge left out, and the
plain-rail model. The current into each tap over the worst cycles goes to
the integration page for the chip's own analysis with the package and its
decap.

Test modes
----------

The memory BIST tests one macro at a time, each with a March C- of 2,560
cycles at the functional clock in six elements: up(w0) and up(r0) of 256
cycles, and four elements of 512 cycles that read and write. Its power is
judged over each element of each macro's march, not over the run's average,
because the write-only element draws the most and the macros differ in width
and in their distance from the taps. The bench is locked, so the workload is
its existing run ``+test=mbist``, which marches all fourteen macros while a
host polls the status and the video inputs keep offering data. Our
simulation of the final netlist finds each macro's march from its BIST
enable and gives each element a window 16 cycles inside its ends, and our
window analysis (``scripts/window_power.tcl``) gives each window's power and
its static drop, fed at the six taps as in sign-off, at 133 and 160 MHz. The
window with the worst drop is then signed off by two configurations of their
own, ``signoff/pdc_mbist.toml`` and ``signoff/pdc160_mbist.toml``, whose power
workload is that run and window in the mbist mode.

Scan is judged at 25 MHz, as the specification shifts. The locked bench has
no scan run and a configuration's workload must be one of its runs, so scan
can't be expressed as a sign-off configuration. Our own serial bench
(``scripts/scan_power/``) applies 32 capture patterns of the stuck-at set
through the eight chains, the unload of each pattern overlapped with the
load of the next and one capture cycle between, and then a load of
alternating ones and zeros into every chain, the most toggling a shift can
have. The window analysis gives the power and static drop of both, and the
droop analysis takes the flush's worst shift cycle and the worst capture
cycle. This own check stands in for sign-off's power and IR checks of scan.

Both test modes are held to the block's static share, 0.96% a rail, and to
the droop budget, and their current density is checked as the workload's is.

Power integrity of the release
==============================

The figures below were measured on the layout of release 1.5, which release
1.6 keeps byte for byte. Run r47 is our checks on the sign-off folders of
r46, and the release runs r49 gave every figure again on a fresh build from
commit 3f5ad4f, the memory-BIST configurations' grid and signal checks
included.

Grid electromigration
---------------------

No segment or via of either rail comes near its limit. The worst use is a
Metal1 rail at the south edge of the middle column, below the six lanes,
where each row's current runs along the rail to the next stack 75.6 um away.
The stacks, the straps and the macros' supply pins are all below a third of
their limits. Uses are at 1.25 times the workload's currents, and the last
column gives the 160 MHz use against limits derated to 125 C, for
information only.

==========================  =========  ==========  =================  ==========  ======================
Class (worst rail)          133 MHz    160 MHz     Limit              At 125 C    Place at 160 MHz (um)
==========================  =========  ==========  =================  ==========  ======================
Metal1 rails (VSS)          55.1%      66.1%       0.44 mA            114-132%    (978.2, 18.9)
Via1 to Via4 stacks (VDD)   23.3%      27.9%       0.8 mA, 2 cuts     48-56%      (912.6, 1428.8)
Metal5 straps (VDD)         18.0%      21.5%       2.4 mA             37-43%      (874.8, 402.0)
TopVia1 arrays (VSS)        24.3%      29.1%       5.6 mA, 4 cuts     50-58%      (1509.4, 1091.2)
TopMetal1 straps (VDD)      9.5%       11.3%       60 mA              20-23%      (912.6, 359.1)
Cell supply pins (VSS)      42.5%      51.0%       by pin width       88-102%     (1510.5, 282.6)
Macro Metal4 pins (VSS)     11.8%      14.1%       5.62 mA            24-28%      (1507.6, 1060.9)
Via4 into macro pins (VSS)  3.9%       4.7%        9.6 mA, 24 cuts    8-9%        (1507.6, 1063.2)
==========================  =========  ==========  =================  ==========  ======================

The analysis models each via array as one resistor, its cuts in parallel, so
the check takes the array's current shared equally by its cuts. The memory
BIST's drop is lower than the workload's at both grades (below), so its
grid currents are too.

.. image:: ../runs/r47_em_grid_vss_worst.png
   :width: 70%

Supply tap currents
-------------------

The six taps of a rail do not share its current evenly. The two east taps of
the south row carry the most, because the lanes and the passing bus lie
nearest to them. At 160 MHz and 1.25 times the workload each of those taps
needs two TopVia2 cuts at the kit's 10 mA a cut, and the others one.

===  ================  ================  ==================  =========
Tap  VDD, 160 MHz      VSS, 160 MHz      Larger x 1.25       TopVia2
===  ================  ================  ==================  =========
1    5.06 mA           5.37 mA           6.71 mA             1
2    9.50 mA           9.13 mA           11.87 mA            2
3    9.41 mA           9.36 mA           11.76 mA            2
4    4.65 mA           4.96 mA           6.20 mA             1
5    5.81 mA           5.78 mA           7.26 mA             1
6    7.77 mA           7.60 mA           9.72 mA             1
===  ================  ================  ==================  =========

Signal electromigration
-----------------------

Every listed net is within the DC limit for its rectified average current.
Every wire of these nets is drawn at the minimum width and every via has one
cut, so each element's limit is 0.4 mA and the worst element of a net is the
one next to its driver. The clock trees carry the most, the leaf and lower
trunk nets of ``clk`` with 0.2 to 0.3 pF each.

===================================  =====  ========  ========  ==============================
Class                                Nets   133 MHz   160 MHz   Worst net
===================================  =====  ========  ========  ==============================
``clk`` tree                         1,635  33.4%     40.1%     ``clknet_7_0_0_clk``
``hclk`` tree                        39     13.0%     13.0%     ``clknet_2_0_0_u_ahb_if__005_``
``tck`` tree                         77     3.6%      3.6%      ``clknet_2_0__f_u_jtag_tap__020_``
``scan_en`` tree                     906    5.4%      5.4%      ``net11302``
Top 1% by switched charge            380    10.3%     12.3%     ``u_map_store/_0457_``
Passing bus, 20 longest (916 um on)  20     5.8%      7.0%      ``u_pass_pipe/stage_one[132]``
===================================  =====  ========  ========  ==============================

In the memory-BIST windows the clock trees are as busy, and a top-level net
of 0.66 pF that toggles every cycle of the march (``_2515_``) is the busiest
data net, at 37.2% at 133 MHz and 44.7% at 160 MHz. The grid reaches 47.4%
and 56.5% there, below the workload.

The RMS current of the busiest clock nets reaches 0.73 mA, and their peak
6.5 mA, for which the kit gives no limit. These figures take the slow
corner's slew, and the fast corner's slew is up to four times shorter, so
the true peak is higher still.

Supply droop
------------

The droop misses its budget of 32 mV a rail in most of the block, at both
grades, in the BIST window and in scan. Run r55 solved all 295 windows on
both rails at 1.0 (590 rail runs, 12.5 minutes at 8 processes).

========  ====  =======  ===========================  =============================  ============
Family    Rail  Windows  Worst drop                   Worst node (um)                Squares over
========  ====  =======  ===========================  =============================  ============
133 MHz   VDD   142      247.5 mV, ``func133_c2300``  (7.9, 794.5), west channel     145 of 198
133 MHz   VSS   142      188.1 mV                     (614.6, 653.9), by the column  147 of 198
160 MHz   VDD   149      247.5 mV, ``func160_c2290``  (7.9, 794.5), west channel     145 of 198
160 MHz   VSS   149      188.1 mV                     (614.6, 653.9)                 147 of 198
BIST 133  VDD   1        187.4 mV                     (935.2, 1428.8), north edge    101 of 198
BIST 133  VSS   1        99.0 mV                      (625.4, 1432.6), north edge    84 of 198
BIST 160  VDD   1        191.3 mV                     (935.2, 1428.8)                101 of 198
BIST 160  VSS   1        101.9 mV                     (625.4, 1432.6)                84 of 198
Scan      VDD   2        278.3 mV, capture            (868.2, 861.8)                 174 of 198
Scan      VSS   2        203.9 mV, shift              (614.6, 653.9)                 170 of 198
========  ====  =======  ===========================  =============================  ============

.. image:: droop_vdd_160.png
   :width: 48%

.. image:: droop_vss_160.png
   :width: 48%

.. image:: droop_vdd_133.png
   :width: 48%

.. image:: droop_vss_133.png
   :width: 48%

Worst drop of each 100 um square over the 149 windows at 160 MHz (top) and
the 142 windows at 133 MHz (bottom), VDD on the left and VSS on the right,
from blue (0) to dark red (the worst), north up. Squares over 32 mV have a
black frame, and the macros' squares hold no cell. The worst squares, with
the hierarchies that draw the most charge in them:

=======  ====  ===========  ========  ===========================================
Grade    Rail  Square (um)  Worst     Drawn mostly by
=======  ====  ===========  ========  ===========================================
133 MHz  VDD   (0, 700)     247.5 mV  top level, ``u_luma_if``, ``u_ahb_if``
133 MHz  VDD   (900, 1400)  195.3 mV  ``u_pass_pipe``, top level
133 MHz  VDD   (800, 1400)  193.1 mV  ``u_pass_pipe``, top level
133 MHz  VDD   (600, 1400)  192.9 mV  ``u_pass_pipe``, top level
133 MHz  VSS   (600, 600)   188.1 mV  top level, ``u_spec_fetch``, ``u_proj_acc``
133 MHz  VSS   (0, 700)     154.9 mV  top level, ``u_luma_if``, ``u_proj_acc``
133 MHz  VSS   (100, 700)   118.3 mV  top level, ``u_proj_acc``, ``u_luma_if``
133 MHz  VSS   (200, 700)   110.6 mV  top level, ``u_proj_acc``, ``u_proj_store``
160 MHz  VDD   (0, 700)     247.5 mV  top level, ``u_luma_if``, ``u_ahb_if``
160 MHz  VDD   (900, 1400)  196.6 mV  ``u_pass_pipe``, top level
160 MHz  VDD   (800, 1400)  194.3 mV  ``u_pass_pipe``, top level
160 MHz  VDD   (600, 1400)  194.2 mV  ``u_pass_pipe``, top level
160 MHz  VSS   (600, 600)   188.1 mV  top level, ``u_spec_fetch``, ``u_proj_acc``
160 MHz  VSS   (0, 700)     155.0 mV  top level, ``u_luma_if``, ``u_ahb_if``
160 MHz  VSS   (100, 700)   118.4 mV  top level, ``u_proj_acc``, ``u_luma_if``
160 MHz  VSS   (200, 700)   110.7 mV  top level, ``u_proj_acc``, ``u_proj_store``
=======  ====  ===========  ========  ===========================================

The worst nodes lie where a Metal1 rail runs far from its first stack. The
west channel between the projection macros at (7.9, 794.5) has a
driving-point resistance of 68.7 ohm on Metal1, and two large slew buffers
there (``load_slew11854`` and ``load_slew11858``, ``sg13g2_buf_8``) switch
within a few hundred picoseconds of each other. The north and south edges hold the
passing bus's registers and port buffers at the ends of the middle column's
rails, which start 71 um from their first stack. Beyond these spots the
whole block fails, because some 84 pC a rail arrives within the busiest
0.5 ns after the clock edge, against 1.4 nF of decap and 0.23 nF of idle
cells. The same cycle reads the same at both grades, because the grid
settles within 0.7 ns, well inside either period. A step of 2 ps reads the
worst window 0.1% higher than the 10 ps of the runs.

The verdict holds over every sensitivity of the method, run on the worst
window of each family (r55):

============================================  ===============  ===============  ===============
Variant                                       160 MHz VDD      160 MHz VSS      Scan VDD
============================================  ===============  ===============  ===============
As judged (1.0)                               247.5 mV         188.1 mV         278.3 mV
Every current x 1.25                          309.4 mV         235.1 mV         347.9 mV
Pulse widths halved                           393.6 mV         284.3 mV         424.8 mV
Pulse widths doubled                          151.1 mV         111.9 mV         168.5 mV
No glitch charge                              247.5 mV         188.0 mV         277.9 mV
Plain Metal1 rails, no pin ties               234.4 mV         210.9 mV         321.9 mV
============================================  ===============  ===============  ===============

We tried three remedies at the causes, each on the same worst windows with
the same method (r56, ``scripts/droop/variant.py``):

* Decap in every filler site that takes one (4,162 ``sg13g2_fill_8`` and
  ``sg13g2_fill_4``, 132.9 pF more) lowers the worst by under 1 mV. The
  burst is drawn within a few hundred ps, and 133 pF spread over the die
  holds 4 pC at 32 mV.
* A two-cut stack and a short TopMetal1 strap every 20 um on each stretch
  of Metal1 rail more than 40 um from a stack (401 on VDD, 313 on VSS,
  straps of 36 to 48 um) takes the west channel out of the worst. The
  worst falls to 166.6 mV (VDD) and 117.0 mV (VSS) at the north edge, with
  119 and 131 squares over.
* The best that any clock schedule could do, every instance's activity
  moved by its own offset over 1 ns, gives 225.5 mV and 174.4 mV, and
  77.0 mV in the BIST window. At 160 MHz the setup slack is 0.097 ns, so a
  schedule of that size would also cost timing.

All three together give 127.4 mV (VDD) and 97.7 mV (VSS) at 160 MHz, with
103 and 86 squares over, 72.9 and 81.0 mV in the BIST window and 215.8 and
157.4 mV in scan. That is the best figure, and it misses. What limits it is
the clock-edge burst of a fully synchronous block against the grid's
shared resistance to six taps (a transfer resistance of 0.13 to 0.56 ohm
from the block's burst to the worst nodes) and the local resistance of a rail and its stack
(10 to 26 ohm at a single cell). None of the remedies reaches the budget,
so the layout stays release 1.5's and the target stays open.

Memory BIST
-----------

The march of one macro draws less than the workload at both grades, and its
static drop is lower too. The static drop over the march differs little from
macro to macro, because the clock trees and the passing bus, which run on
through the march, set most of it. The worst element is down(r1,w0) of P4,
the projection macro next to the worst VDD point, and the configurations
``pdc_mbist`` and ``pdc160_mbist`` sign off that window.

=======  ===============================  ==========  ========  ========  ===========
Grade    Window                           Power       VDD       VSS       Workload
=======  ===============================  ==========  ========  ========  ===========
133 MHz  P4 down(r1,w0), worst drop       40.82 mW    0.731%    0.571%    43.12 mW,
                                                                          0.745%
133 MHz  M1 up(r1,w0), most power         41.98 mW    0.730%    0.567%
133 MHz  P4 up(w0), write only            25.54 mW    0.691%    0.529%
160 MHz  P4 down(r1,w0), worst drop       48.88 mW    0.877%    0.684%    51.61 mW,
                                                                          0.893%
160 MHz  M1 up(r1,w0), most power         50.28 mW    0.874%    0.680%
=======  ===============================  ==========  ========  ========  ===========

These are our window analysis's figures (run r47), which read the workload
1.8% above sign-off because they take the kit's own Liberty, whose pin
capacitances are larger than the flow's copy. The write-only element draws
the least, not the most, because the read elements also run each collar's
capture and compare registers.

Scan
----

Scan at 25 MHz draws about half of the workload's power and a third of its
static drop, but a shift cycle with every chain toggling and a capture
cycle draw more charge at their clock edge than the workload's worst
cycle, and the droop misses there too (r55, VDD and VSS).

=========================================  ==========  ========  ========  ======================
Window (25 MHz)                            Power       VDD       VSS       Droop, VDD and VSS
=========================================  ==========  ========  ========  ======================
32 capture patterns, shift and capture     23.00 mW    0.208%    0.177%    278.3 and 163.4 mV in
                                                                           the capture cycle
Alternating load, every flop toggling      34.96 mW    0.316%    0.287%    247.8 and 203.9 mV
=========================================  ==========  ========  ========  ======================

The power and static drop are our window analysis's (run r47). The macros'
access power in scan, counted per access, equals the timer's within 0.03 mW
(run r50), because the BIST and functional ports are hardly used there.

What was not run
================

* The drop at 1.25 times the workload is scaled, not analysed.
* The droop comes from a simulation without delays, with each toggle placed
  at the timer's late arrival. Glitches take a margin that no timing
  simulation has measured, and the pulse widths rest on four cells measured
  alone in ngspice. The package and the chip's decap are not in it, since the
  taps are ideal, and no cycle selection by the charge near each clock edge
  at the nodes of highest resistance was run (review D10).
* The SRAM power rests on the kit's SRAM timing models. From release 1.7 the
  macros' access power is counted per access and sign-off gets the
  difference from the timer through ``[power] macro_mw`` per macro type. The
  per-type mean spreads the busy map macro's 1.39 mW over six macros in the
  static drop, and our window analysis with each macro's own figure gives
  0.761% (VDD) at 133 MHz and 0.912% at 160 MHz, within the block's 0.96%.
* Sign-off's IR analysis ties each cell's supply pin to its Metal1 mesh by
  1 mOhm, which shorts a rail under a wide cell. Our grid model reproduces it
  to pass its calibration. A model of plain rails reads the static drop 13%
  (VDD) and 32% (VSS) higher, which would bring 160 MHz near or over the
  block's 0.96% share, still under the specification's 1.6%.
* The limits hold for 11 years at 105 C. No derated limit for 125 C is given
  by the kit, and the Metal1 rails would exceed one derated by Black's
  equation with our assumed constants.
* Scan is judged by our own bench and window analysis, not by a sign-off
  configuration, because the locked bench has no scan run.
* RMS and peak currents have no limit in the kit and are only reported.

The tables of this page are written into it by
``scripts/power_grid_tables.tcl``, and the map by ``scripts/ir_map.py``, from
a routed layout and the sign-off run that read it. Both stop when the
sign-off report names another layout. ``scripts/README.rst`` gives the
commands.
