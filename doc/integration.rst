=================
Integration notes
=================

``pdc`` is a hard block of 1785.12 by 1455.30 um (2.598 mm², release 1.4) with three clock domains,
fourteen SRAM macros inside its outline, and the frame store's passing bus
running through it. Revision 1 (release 1.0) works from its reset values
without software, since the constrainer is enabled and the picture size is 80
by 45 regions after reset. Revision 2 (release 1.1) starts with the
constrainer off, and firmware turns it on (see Revision 2 below). The ports and their protocols are specified in the interface page, and
the outline and the reasons behind it in the plan. This page gives what the
chip must provide and what it gets.


Pins
====

The pins sit on the edges that face their partners.

========  ====================================================  ====  =========
Edge      Ports                                                 Pins  Layer
========  ====================================================  ====  =========
West      ``clk``, ``rst_n``, luma, AHB, TAP and scan           149   Metal3
East      candidates and results, in the south-east             98    Metal3
North     ``pass_in``, within the span of the middle column     136   Metal4
South     ``pass_out``, within the span of the middle column    136   Metal4
========  ====================================================  ====  =========

The west pins all lie in the band between the two halves of the west macro
column, at a pitch of 0.84 um, the east pins below the map column at 2.52 um,
and each bit of the passing bus has its north and south pins in one column, at
2.40 um. Along every edge the pins keep release 1.0's order. The block routes its signals on Metal1 to Metal5, and its supply pins
are the TopMetal1 straps of its grid. TopMetal2 is the chip's, apart from the
block's fill, which the Power section describes.


Clocks
======

==========  ======  =====================================================
Clock       Period  Source
==========  ======  =====================================================
``clk``     7.5 ns  Core clock, shared with the motion estimator, the luma
                    source and the frame store
``hclk``    10 ns   AHB fabric clock
``tck``     50 ns   TAP clock
==========  ======  =====================================================

The three clocks are asynchronous to each other in functional use and in
memory BIST, and no phase or frequency relation between them is assumed.
Every crossing inside the block is synchronized. ``hclk`` is needed only for
register access and ``tck`` only for the TAP, so either may be stopped while
unused. A clock may run slower than its period, never faster. In scan shift
the tester drives all three at 40 ns (25 MHz) from one source, in phase.

The block was timed with a setup uncertainty of 3% of each period and a hold
uncertainty of 50 ps. The luma, candidate and passing-bus ports are all timed
against ``clk``, so the chip must deliver ``clk`` to the block and to those
partners from one tree. Port budgets count from the mean arrival of each
clock at the block's registers, which the timing models carry as clock tree
path arcs on the clock pins. The chip balances its partners' registers
against these arrivals.

.. begin table clock-arrival

Run r64, layout of commit 898f448, sign-off folder ``pdc``.

========  ====================  ==================  ====================
Clock     slow_1p08V_125C (ns)  typ_1p20V_25C (ns)  fast_1p32V_m40C (ns)
========  ====================  ==================  ====================
``clk``   1.726                 1.108               0.762
``hclk``  0.759                 0.476               0.315
``tck``   0.951                 0.615               0.428
========  ====================  ==================  ====================

.. end table clock-arrival


Port budgets
============

A budget is the delay outside the block, from the clock edge to the pin for
an input and from the pin to the capturing edge for an output. The block met
every budget below with every input driven by an ``sg13g2_buf_4`` and every
output loaded with 20 fF. A weaker driver or a larger load takes some of the
budget, which the chip's own timing of the block's model shows. The least
outside delay is 0 ns on every port. The block holds an input that changes
right at the clock edge, and a register of the chip behind an output must need
no hold time beyond that edge.

.. list-table::
   :header-rows: 1
   :widths: 42 34 8 16

   * - Inputs
     - Outputs
     - Clock
     - Budget each way
   * - ``luma_valid``, ``luma_data``, ``luma_sof``, ``luma_eol``
     - ``luma_ready``
     - clk
     - 3.0 ns
   * - ``cand_valid``, ``cand_vector``, ``cand_pred``, ``cand_block``
     - ``cand_ready``
     - clk
     - 3.4 ns
   * - ``vec_ready``
     - ``vec_valid``, ``vec_vector``, ``vec_block``, ``vec_replaced``
     - clk
     - 3.4 ns
   * - ``pass_in``
     - ``pass_out``
     - clk
     - 3.75 ns
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hready``, ``hwdata``, ``hresetn``
     - ``hreadyout``, ``hresp``, ``hrdata``
     - hclk
     - 4.0 ns
   * - ``tms``, ``tdi``
     - ``tdo``
     - tck
     - 10.0 ns
   * - ``scan_in[5:0]``, ``scan_en``, ``test_mode``
     - ``scan_out[5:0]``
     - clk
     - 1.5 ns
   * - ``scan_in[6]``
     - ``scan_out[6]``
     - hclk
     - 2.0 ns
   * - ``scan_in[7]``
     - ``scan_out[7]``
     - tck
     - 10.0 ns

These hold in the functional and memory-BIST modes. The TAP and scan ports
have 20% of their clock's period, as the specification gives. ``hresetn``
takes the 4.0 ns of the bus, because the fabric releases it on an ``hclk``
edge like any bus signal.
``rst_n`` and ``trst_n`` are asynchronous and have no budget. Each reaches only
its reset synchronizer, within one core period. In scan shift every port,
the reset ports included, has 20% of the 40 ns shift period (8 ns) on the
clock of its domain.


Resets
======

Each clock has its own active-low reset port, and the domains may be reset in
any order, together or alone. Every reset must be held low for at least
100 ns, with ``clk`` and ``hclk`` running, so that the synchronizers at both
ends of each crossing see it. ``tck`` may be stopped while the TAP is idle.
``rst_n`` and ``trst_n`` may be asserted and released at any time. ``hresetn`` must be released synchronously to ``hclk``,
within its 4.0 ns budget, because the bus interface takes it without a
synchronizer so that it can serve a transfer in the first cycle after
release.

At power-up the chip holds all three resets low together. After release:

1. The core leaves reset on the second or third ``clk`` edge after ``rst_n``
   rises. An AHB transfer whose address phase comes eight ``hclk`` cycles or
   more after ``rst_n`` rises gets the normal response, and an earlier one may
   end with ERROR.
2. Luma beats are taken and dropped until a beat with ``luma_sof``, and
   candidates pass unchanged until the first complete frame has been
   analysed.
3. The TAP leaves reset on the second or third ``tck`` edge after
   ``trst_n`` rises. A chip that never uses the TAP may hold ``trst_n`` low.

===========  ==================================================================
Reset        What it does alone
===========  ==================================================================
``rst_n``    Returns every core register, counter and map to reset, loses the
             candidates in flight and aborts a BIST run. ``luma_ready``,
             ``cand_ready`` and ``vec_valid`` go low at once, and AHB
             transfers end with ERROR. The TAP keeps its state.
``hresetn``  Returns only the bus interface to idle. A register write in
             flight completes whole or not at all, and luma and candidate
             traffic go on.
``trst_n``   Returns the TAP to Test-Logic-Reset with IDCODE selected. A
             running BIST is aborted and the macros return to functional use
             within 16 core cycles. Without a run in progress the core sees
             nothing.
===========  ==================================================================

The passing-bus stages have no reset and keep flowing through every reset.
The interface page gives the behaviour at each port in full.


Test controls
=============

Outside test, ``test_mode`` and ``scan_en`` must be held low from power-up,
either tied or driven by the chip's test controller. The functional and
memory-BIST timing of the block is valid only with both low. ``test_mode``
high passes ``rst_n`` and ``trst_n`` straight to the registers and disables
every macro, and ``scan_en`` high forces the clock gates open and makes every
scan flop take its scan input, so a pulse on either corrupts the state.
Each of the two ports drives a single buffer at its pin. Behind it the scan
stitch builds a buffer tree by location, with at most eight loads on any
buffer (733 buffers for the 4,959 loads of ``scan_en`` in run r08).

For scan test the tester holds ``test_mode`` high throughout, runs all three
clocks at 40 ns in phase, and drives ``scan_en`` high to shift and low to
capture. Both the shift and the capture are timed at 25 MHz (modes shift and
capture). The macros stay disabled, and each macro wrapper returns its write
data, with the address folded into the low eight bits, as read data, so the
readers see known values (section Production test). A BIST run started with
``test_mode`` high fails every selected macro.


Scan chains
===========

There are eight chains, and none mixes clocks. The six core chains are cut
from the core flops by height, in bands of equal count numbered from the
north, and each is stitched in a serpentine through its band. A chain with
falling-edge flops starts with them, which puts the TAP's ``tdo`` flop first
in chain 7, and no chain ends on the first stage of a synchronizer. The
passing-bus stages are part of the core chains, so ``pass_out`` toggles
during shift. The scan shift simulation of the final netlist passes through
all eight chains (run r08, commit 782cf0d).

.. begin table scan-chains

Run r64, layout of commit 898f448.

=====  ==============  ===============  =====  =====  ========================================================  ==========================================================
Chain  Input           Output           Clock  Flops  First flop, after the input                               Last flop, before the output
=====  ==============  ===============  =====  =====  ========================================================  ==========================================================
0      ``scan_in[0]``  ``scan_out[0]``  clk    791    ``u_peak_pick/test_sum[22]$_DFF_P_``                      ``u_pass_pipe/stage_one[0]$_DFF_P_``
1      ``scan_in[1]``  ``scan_out[1]``  clk    791    ``u_ctrl_regs/rdata[28]$_SDFF_PP0_``                      ``u_proj_store/g_pair[1].u_collar/bist_addr_q[7]$_DFF_P_``
2      ``scan_in[2]``  ``scan_out[2]``  clk    791    ``u_proj_acc/column_write_data[7]$_DFF_P_``               ``u_ctrl_regs/access_addr[4]$_DFF_P_``
3      ``scan_in[3]``  ``scan_out[3]``  clk    791    ``g_lane[1].u_spec_lane/acc_re[26]$_DFFE_PP_``            ``u_spec_fetch/sample[0]$_DFFE_PP0P_``
4      ``scan_in[4]``  ``scan_out[4]``  clk    791    ``u_proj_store/g_pair[3].u_collar/expect_check$_DFF_P_``  ``g_lane[2].u_spec_lane/acc_re[25]$_DFFE_PP_``
5      ``scan_in[5]``  ``scan_out[5]``  clk    792    ``g_lane[5].u_spec_lane/acc_re[13]$_DFFE_PP_``            ``u_proj_store/g_pair[3].u_collar/capture[0]$_DFF_P_``
6      ``scan_in[6]``  ``scan_out[6]``  hclk   88     ``u_ahb_if/address[5]$_DFFE_PN0P_``                       ``u_ahb_if/req_wdata[5]$_DFF_P_``
7      ``scan_in[7]``  ``scan_out[7]``  tck    113    ``u_jtag_tap/tdo$_DFF_NP0_``                              ``u_jtag_tap/dr_shift[24]$_DFF_PP0_``
=====  ==============  ===============  =====  =====  ========================================================  ==========================================================

.. end table scan-chains

A pattern takes as many shift cycles as the longest chain has flops. The order
of every chain, flop by flop, is in the chain list of the hand-off views
(``pdc_chains.txt``), which is the list that the scan stitch writes beside the
final layout. Each line holds the chain, the position counted from ``scan_in``
(0 is the first flop after the input), the flop's instance name and its clock.


Production test
===============

The block's stuck-at patterns come with the hand-off as
``pdc_stuck_at.stil`` (STIL, IEEE 1450), written by ``make handoff`` from the
pattern set of ``make atpg``. The file holds the chains with their ports and
order, the test setup, the procedures and every pattern.

Setup and procedures
--------------------

The production test runs in two steps. The scan patterns come first, with
``test_mode`` high from their setup to their end and the reset ports high
except in a reset pattern. The memory BIST follows through the TAP with
``test_mode`` low, as the section Memory BIST describes, and its result counts
in the block's production-test coverage.

Every scan cycle is 40 ns, with each clock low at the start of a cycle and
rising at 20 ns. Inputs change at 5 ns and outputs are strobed at 15 ns. In the
shift and in most captures all three clocks pulse together. The skew between the
three clock pins is free there: no chain mixes clocks, and the 102 registers
that capture from another clock's registers are not compared after such a
capture. The 22 one-clock patterns pulse one clock and hold the other two low,
so the chip's test access must let the tester pulse ``clk``, ``hclk`` and ``tck``
apart. Where it can't, only the other patterns can run, and the patterns'
coverage falls back by the one-clock patterns' share (see Coverage and test
time).

==============  ============  ===================================================
Procedure       ``scan_en``   Cycles
==============  ============  ===================================================
load_unload     1             792 shift cycles, every clock pulsed, the unload of
                              the last pattern while the next one is loaded
capture         0             1, every clock pulsed once, outputs compared first
capture_clk     0             1, ``clk`` pulsed once, ``hclk`` and ``tck`` low,
                              outputs compared first
capture_hclk    0             1, ``hclk`` pulsed once, ``clk`` and ``tck`` low,
                              outputs compared first
capture_tck     0             1, ``tck`` pulsed once, ``clk`` and ``hclk`` low,
                              outputs compared first
capture_reset   0             2, no pulse: the reset ports asserted in the first,
                              released in the second
==============  ============  ===================================================

A chain-test pattern uses the capture procedure with ``scan_en`` left high.
The captured value of ``tdo``'s flop (chain 7, position 0, falling edge of
``tck``) is compared only after a capture that leaves ``tck`` low.

Coverage and test time
----------------------

.. begin table production-test

Run r65, layout of commit 898f448 (final DEF c3bcbbd0), generator of commit 84e8add (``make atpg``, seed 1).

============================  ==========================================
Figure                        Value
============================  ==========================================
Faults (stuck-at, collapsed)  273,126 (177,320)
Untestable (TI, BL, RE, UU)   13,020 collapsed
Detected by the patterns      159,752 collapsed
Detected by the memory BIST   1,530 more, collapsed (2,646 uncollapsed)
Test coverage, patterns       97.23% (96.88% uncollapsed)
Test coverage, production     98.16% (97.91% uncollapsed), target 98%, met
Patterns                      1,275: 1,222 capture, 9 capture_clk,
                              7 capture_hclk, 6 capture_tck, 15 reset,
                              16 chain test
Test time at 25 MHz           40.5 ms, then 303.9 us of memory BIST
============================  ==========================================

.. end table production-test

What the production test leaves untested is mostly at the macros: the macros'
own cells, which only the march reaches, the functional port's write data,
write mask and controls (1,715 collapsed faults), and the test loop's selects
stuck towards the macro. The functional reset paths that ``test_mode``
bypasses stay untested apart from what the memory BIST run shows (see the run
record of r65).

Memory BIST
===========

Memory BIST is reached through the block's own IEEE 1149.1 TAP. ``tdo`` has
no output enable and carries data only in Shift-IR and Shift-DR, so the chip's
test access must select or chain it. The instruction register is 4 bits wide
and every register shifts its bit 0 first.

====  ============  ==  ================================================================
IR    Instruction   DR  Data register
====  ============  ==  ================================================================
0001  IDCODE        32  Captures 0x10000001 (version 1, part 0, manufacturer 0). Selected
                        after a TAP reset.
1000  MBIST_CTRL    16  [13:0] macro mask, [14] START. Update-DR with START set requests
                        a run. Capture-DR returns the mask of the last update.
1001  MBIST_STATUS  16  Captures [13:0] fail flags, [14] done, [15] running.
1111  BYPASS        1   Captures 0. Every other code selects BYPASS too.
====  ============  ==  ================================================================

Bit i of the mask and of the fail flags stands for one macro.

=====  =======  ==================================================
Bits   Macros   Instances
=====  =======  ==================================================
0-3    P0-P3    ``u_proj_store/g_pair[0]`` to ``[3]``, ``u_low``
4-7    P4-P7    ``u_proj_store/g_pair[0]`` to ``[3]``, ``u_high``
8-10   M0-M2    ``u_map_store/pair[0]`` to ``[2]``, ``u_map0``
11-13  M3-M5    ``u_map_store/pair[0]`` to ``[2]``, ``u_map1``
=====  =======  ==================================================

A run of all fourteen macros goes as follows, with ``test_mode`` and
``scan_en`` low, ``clk`` at its functional period and ``tck`` at 50 ns.

1. Reset the TAP, with ``trst_n`` or five ``tck`` cycles with ``tms`` high.
   A DR scan now reads the IDCODE.
2. Load the instruction 1000. Capture-IR shifts out 0001.
3. Scan 0x7FFF into the data register (mask 0x3FFF, START set). Update-DR
   requests the run.
4. Load the instruction 1001 (Capture-IR shifts out 0001 again), and wait
   6,000 ``tck`` cycles in Run-Test/Idle. Bit 15 (running) is set while the
   run goes on, and bit 14 (done) once it ends.
5. Scan the data register once. The expected result is 0x4000: done, and no
   fail flag. A set bit i of [13:0] names a failing macro.

The production test is this sequence with a fixed wait. The tester compares
24 bits of ``tdo``: the four bits of each Capture-IR (0001, bit 0 first) and
the 16 status bits. The 16 bits that the MBIST_CTRL scan shifts out are not
compared. On the final netlists of releases 1.5 to 1.7 and of the main line (run r65) the run
reads done 5,407 ``tck`` cycles after the request (36,047 ``clk`` cycles), so the wait leaves 11%, and
the whole test takes 6,077 ``tck`` cycles (303.9 us). A bring-up that polls the
status must stop at a limit and fail there, because a fault that keeps the run
from starting leaves the status at 0x0000 for ever.

The production-test coverage (see Production test) was simulated with this
sequence and these port values: the three resets asserted for eight ``tck``
cycles and then released, ``hclk`` running at 10 ns, ``vec_ready`` and
``hready`` high, ``hsize`` at 010, and every other input low. The chip must
hold the block's ports so during the run.

For example, the testbench's run ``+test=coupling`` places a coupling fault
in the model of P6 (a write that raises a bit of word 0x3C clears bit 29 of
word 0xC5), and the march then reads 0x4040.

A run takes 2,560 core cycles for each selected macro plus the entry and exit.
In the testbench's run ``+test=mbist`` all fourteen macros were done within
36,261 cycles (272 us), and that run passes on the RTL and on the final
netlist (run r08, commit 782cf0d). While the run goes on, ``luma_ready`` and
``cand_ready`` are low. Entry waits until every accepted candidate has been
delivered, so the motion estimator must keep taking results through
``vec_ready``. The run aborts the frame in progress and clears the map, so
afterwards beats are dropped until ``luma_sof`` and candidates pass unchanged
until a new frame is complete. Only ``trst_n`` and a core reset abort a run.
Test-Logic-Reset reached through ``tms`` does not, and a second request during
a run is ignored.


Passing bus
===========

The frame store's 136-bit read bus to the interpolator passes through the
block as two pipeline stages in ``clk``. Stage one sits near the north pins
and stage two near the south pins, so a value on ``pass_in`` appears on
``pass_out`` two cycles later. The frame store and the interpolator must
count these two cycles in their own pipelines. Each side has 3.75 ns of the
7.5 ns cycle outside the block, and the 1.45 mm between the stages is the
block's. The stages have no reset and no enable and keep flowing through
every reset and mode. Their content is unknown for the first two cycles of
``clk``.


Power
=====

The block has one supply, VDD at 1.2 V (1.08 V at the slow corner), and its
ground VSS. The macros' array supply is joined to VDD inside the block. The
supply pins are the TopMetal1 straps of the grid, 23 for each rail, 4 um wide
at a pitch of 75.6 um, and each VSS strap lies 8 um west of a VDD strap,
centre to centre.

The chip feeds each rail from TopMetal2 at six tap points, through TopVia2
onto the TopMetal1 straps. The block's IR analysis takes these points, and
only these, as its sources, so the chip's taps must land on exactly the points
that the power grid page lists. The specification allows 2% of static drop at
1.25 times the peak workload, and the drops of the chip's grid down to the
taps and of the block's own grid add up. From release 1.6 the block takes
1.2% of the 2% (0.96% at the workload itself, which every sign-off
configuration holds as a goal), and the chip's grid down to the taps may
take 0.8% (9.6 mV). The block reaches 0.695% at 133 MHz and 0.832% at 160 MHz
with the macros' access power counted (runs r64). The peak workload is the sustained run on a picket-fence picture
with luma and candidates every cycle, and the testbench's workload run gives
the activity for power analysis.

The taps do not share the current evenly. The chip must size each tap's
TopVia2 cuts for the current below, at 160 MHz and 1.25 times the workload
with the macros' access power counted (run r66), at the kit's 10 mA a cut.
In the memory-BIST window at 160 MHz tap 4 carries 11.75 mA (VDD) and
11.71 mA (VSS) at 1.25 times, so it needs two cuts as well.

===  ==============  ==============  ======================
Tap  VDD x 1.25      VSS x 1.25      TopVia2 cuts at least
===  ==============  ==============  ======================
1    8.80 mA         9.02 mA         1
2    12.31 mA        12.04 mA        2
3    12.19 mA        12.06 mA        2
4    8.20 mA         8.59 mA         2 (memory BIST)
5    7.59 mA         7.59 mA         1
6    10.69 mA        10.49 mA        2
===  ==============  ==============  ======================

Within a cycle the block draws its charge in a burst after each clock edge,
which the chip's decap and package must supply. Our droop analysis solves the
block's grid in time with ideal taps (power grid page, section Supply
droop), so the current that it asks of each tap is what the chip's grid,
decap and package must deliver. In the worst window at 160 MHz
(``func160_c2290``, run r55 on release 1.5's layout, not made again) each tap delivers up to 20 to 52 mA for a few
hundred picoseconds after a clock edge, against 4 to 9 mA on average. The
waveforms of that window, every 10 ps for each tap of both rails, are in
``runs/r55_taps_func160_c2290_VDD.tsv`` and ``_VSS.tsv`` (written by
``scripts/droop/solve.py``). Each tap's charge in every cycle of the
workload comes from ``scripts/droop/taps.py`` (``make droop``):

===  ================  =====  =======  ==================
Tap  Place (um)        Share  Mean     Worst cycle
===  ================  =====  =======  ==================
1    307.76, 363.82    11.1%  4.46 mA  51.0 pC (8.15 mA)
2    912.56, 363.82    23.4%  9.42 mA  73.4 pC (11.75 mA)
3    1517.36, 363.82   22.9%  9.23 mA  65.0 pC (10.41 mA)
4    307.76, 1091.47   10.2%  4.12 mA  49.0 pC (7.84 mA)
5    912.56, 1091.47   14.1%  5.69 mA  52.7 pC (8.43 mA)
6    1517.36, 1091.47  18.2%  7.34 mA  53.7 pC (8.59 mA)
===  ================  =====  =======  ==================

VDD at 160 MHz over the 77,227 cycles of the workload (run r55, on release 1.5's layout). The means
take the simulation's weighting of sign-off's instance powers without the
macros' counted access power, about 7 mW more at 160 MHz. VSS is within 1 mA
of VDD at every tap. The block holds 1.44 nF of decap and some 0.23 nF in
its idle cells, and its own droop misses the budget, so the chip's decap plan
and package must be checked with these currents in a dynamic analysis of its
own.

TopMetal2 is the chip's, and the block carries TopMetal2 only as density fill,
because the kit's rules hold the block on its own to a global TopMetal2
density of at least 25% (TM2.c). Two horizontal corridors across the whole
width of the block are kept free of that fill, for the chip's TopMetal2 supply
straps. Each is cleared 60 um tall and centred on a row of taps. The layout of
release 1.4 has both corridors, and its filled GDS passes the kit's density
rules with them (run r37).

========  ===================  ==================  ====================
Corridor  Row of taps, y (um)  From y to y (um)    From x to x (um)
========  ===================  ==================  ====================
South     363.82               333.82 to 393.82    0 to 1785.12
North     1091.47              1061.47 to 1121.47  0 to 1785.12
========  ===================  ==================  ====================

The chip may draw TopMetal2 over the block only inside these corridors. The
rest of the block keeps its fill, so the chip must not draw TopMetal2 there,
neither straps nor wires nor fill of its own. The abstract carries this rule
as TopMetal2 obstructions, which the next section describes.


Hand-off views
==============

``make handoff`` writes every view from the final layout of the block into
``build/handoff/views`` and then checks them. ``make views`` does the same and
copies the abstract and the three timing models into ``views/``, which is
committed, so the chip can take them without running the flow. The other views
are large and are made again from the layout when needed.

=========================================  ==================================================
File                                       Content
=========================================  ==================================================
``pdc.gds``                                Filled layout, merged with the macros and cells
``pdc.lef``                                Abstract with pins, supply pins, antenna data and
                                           obstructions, open on TopMetal2 in the corridors
``pdc.v``                                  Final netlist with the scan chains stitched
``pdc_lvs.v``                              Final netlist with every cell and its supply pins
``pdc_slow_1p08V_125C.lib``                Timing model at the slow corner
``pdc_typ_1p20V_25C.lib``                  Timing model at the typical corner
``pdc_fast_1p32V_m40C.lib``                Timing model at the fast corner
``pdc_slow.spef``, ``pdc_typ.spef``,       Parasitics at maximum, nominal and minimum RC
``pdc_fast.spef``
``pdc_func.sdc``, ``pdc_shift.sdc``,       Constraints of each mode
``pdc_mbist.sdc``
``pdc_chains.txt``                         Scan chains, flop by flop from ``scan_in`` to
                                           ``scan_out``
=========================================  ==================================================

The GDS is the filled layout as it leaves the flow, and it is the file that
sign-off checks for DRC and LVS.

Abstract
--------

The abstract starts from the one that the router writes from the final
database. It blocks Metal1 to TopMetal1 over the whole outline, so the chip
routes nothing across the block on these layers. VDD and VSS have their
TopMetal1 straps as pins, and the hand-off checks that every tap point of the
IR analysis lands on a strap of its own net.

On TopMetal2 the abstract blocks the whole outline except the two corridors of
the Power section, so the chip's router keeps to that rule without a blockage
of its own. The corridors are not typed into the flow. The hand-off finds them
in the final database as the bands across the whole width where the TopMetal2
fill leaves out at least one whole row. The fill rows lie on an 8 um pitch, so
the 3 um gaps between rows and the narrow margins at the top and bottom of the
die do not count. The make fails unless there are exactly two such bands, with
no other TopMetal2 shape (wire, pin or cell) inside them and every tap point
in one of them. Because the fill is removed by whole rows, each open band is a
few micrometres taller than the 60 um that the layout clears. In release 1.4
the open bands run from y = 328.9 to 395.9 um and from 1056.9 to 1123.9 um,
67 um each. The obstructions
end at the fill, and the chip's router keeps its spacing from them.

Every signal pin of the abstract carries its antenna data. ANTENNAGATEAREA
gives the gate area that the pin's net reaches inside the block, and
ANTENNADIFFAREA the diffusion of its drivers and diodes, both summed from the
kit's cell and macro views. Every input has a gate area, which is zero for the
AHB inputs that no register reads, and every output has a diffusion area. The
pins also keep the partial metal areas of the block's own wire and its area
ratios, so the chip's router can judge a net that crosses the edge as a whole.
Inside the block, sign-off found no net that breaks an antenna rule (run r08,
commit 782cf0d).

Netlists and scan chains
------------------------

The netlist leaves out the filler and decap cells, which have no function,
and the supply pins. Spare and tie cells stay in it. The LVS netlist keeps
every cell with its supply pins, and the hand-off fails if any supply pin of
a cell or macro is on no supply net.

The chain list is the one that the scan stitch writes, sorted by chain and
position, so each chain reads from its ``scan_in`` to its ``scan_out``. The
Scan chains section gives its lines. Names are written as the layout database
holds them, with a backslash before each bracket that is part of the name, so
``u_luma_if/port_data\[24\]$_DFFE_PP_`` is the cell
``\u_luma_if/port_data[24]$_DFFE_PP_`` of the netlist.

Parasitics and constraints
--------------------------

The typical SPEF is extracted from the final database with the platform's
rules, which have a single nominal model. The slow and fast SPEF are copies of
it with every capacitance scaled by 1.12 and 0.88 through the unit in the
header (``C_UNIT``), and the resistances are left as they are. This is the
same spread that sign-off applies, so the chip sees the wires that the block
was signed off with. For flat timing the chip reads ``pdc.v`` and the SPEF of
the corner with ``read_spef -path`` for the instance.

Each mode's SDC is the committed constraint file with the files that it
sources written in, so the chip gets one file a mode. The port budgets still
source the sign-off command's script that finds the mean clock arrival
(``/opt/signoff/sdc.tcl``), which must be present where the file is read.

Timing models
-------------

The timing models describe the functional mode, with ``test_mode`` and
``scan_en`` held low. Each corner is written in a session that loads only that
corner's libraries and SPEF, because with several corners loaded the fast
model would get the slow clock-to-output. The models are written from the
functional constraints without the driving cell of the inputs, because the
model writer counts it into every arc of a clock port. Exceptions given with
``-to`` or ``-through`` are left out of the models, which can only make them
pessimistic. The macros have no view at -40 C, so the fast model uses their
-55 C view.

The setup and hold arcs of a model already include the block's 5% derates.
Its clock-to-output arcs are nominal, so the chip's own derates act on them as
on the arcs of any cell. The chip must not derate the block's setup and hold
times a second time.

``make handoff-record``, which ``make handoff`` also runs, compares each model
with the routed block at its own corner and writes the result as
``build/handoff/record.rst``. Both sides are timed alike, with zero port delay
against each clock port, the output loads and derates of the constraints and
no clock uncertainty. The record gives, for each group of ports, the worst
setup time, hold time and late and early clock-to-output of the block and of
the model, and the largest difference of any one port. The make fails where a
model differs from the block by more than 10 ps. The record of the final
layout is kept with the runs.

Checks
------

At the end the hand-off checks that every view exists and is not empty. It
also checks that the pins of each timing model equal the pins of the abstract,
supplies included, and the ports of both netlists, bit by bit, and that the
chain list has a chain for every ``scan_in`` bit, counts each chain from 0
without a gap and names only cells of the netlist, each once. A mismatch fails
the make.


Revision 2
==========

Revision 2 is release 1.1. It changes two reset values that software sees and
nothing else:

* ID reads 0x50444302 (revision 1 reads 0x50444301), so firmware can tell the
  two apart.
* CTRL.CONSTRAIN_EN resets to 0. After every core reset the block passes all
  candidates unchanged, with ``vec_replaced`` low, until software writes
  CONSTRAIN_EN to 1. Firmware must write GEOMETRY, ENTER and KEEP for the
  panel first and then CTRL. A firmware that relied on revision 1's enabled
  constrainer after reset must now write CTRL after each core reset.

In release 1.1 the change was made in the metal layers of revision 1's
layout, so the outline, the pins, the supply straps, the TopMetal2 corridors
and the scan chains are those of revision 1. Its timing models differ from
revision 1's by well under a picosecond at every port
(``runs/eco1_runs.rst``). Its views stand in ``views/rev2/`` at release
1.1's commit (eaa3482).


Release 1.2
===========

Release 1.2 is revision 2 made again from synthesis, with clock gates on the
register groups that load in few cycles (see the plan's section on power
recovery). Registers, reset values, ID and behaviour at the ports are those
of release 1.1, so firmware and the chip's bench need no change. For the
chip, three things are worth knowing.

* Power on the workload falls from 54.78 mW (release 1.1, run r15) to
  42.02 mW (run r19), with the same workload, window, mode and typical
  corner. The chip's power budget and its IR analysis may use the lower
  figure.
* The timing models are new, because the netlist and the clock tree are.
  ``runs/r17_r19_release12.rst`` compares them with 1.1's at every group of
  ports. The largest changes are at the luma port (clock to output 1.5 ns
  shorter at the slow corner, setup 0.4 ns longer) and in the setup and hold
  of the bus and TAP inputs (up to 0.5 ns). Each still meets the port
  budgets of the interface, and the chip must read the new models.
* Nothing changes at the pins. The outline, the pins and the macro places
  are those of release 1.0: the abstract's pins and outline equal 1.0's in
  every shape. The supply straps and taps are those of 1.0, with 32 more via
  stacks inside the block. The scan chains are stitched again, with the same
  lengths (789 and 790 flops on the core chains, 88 on ``hclk`` and 113 on
  ``tck``), but the flops along each chain differ, so the tester needs the
  new ``pdc_chains.txt``.


Release 1.3
===========

Release 1.3 is revision 2 made again from synthesis with the core clock at
6.25 ns, so that one layout serves both speed grades of the converter: the
core clock at 133 MHz or at 160 MHz (see the plan's section on the speed
grade). Registers, reset values, ID and behaviour at the ports are those of
releases 1.1 and 1.2.

* Constraints by grade. The views hold each mode's constraints for both
  grades: ``pdc_func.sdc``, ``pdc_shift.sdc`` and ``pdc_mbist.sdc`` with the
  core clock at 7.5 ns and the specification's budgets, and
  ``pdc160_func.sdc``, ``pdc160_shift.sdc`` and ``pdc160_mbist.sdc`` with
  the core clock at 6.25 ns, 0.1875 ns of setup uncertainty, and the
  core-clock budgets at the same share of the period (luma 2.5 ns,
  candidates and vectors 2.83 ns, passing bus 3.125 ns, each way). The bus
  (4.0 ns on ``hclk`` at 100 MHz), the TAP and scan shift at 25 MHz are the
  same in both. A chip takes the files of its grade; the block is signed off
  with each set on the same layout.
* Power on the workload is 42.70 mW at 133 MHz and 51.08 mW at 160 MHz, with
  the same workload, window, mode and typical corner (run r27). The chip's
  allowance for the block at 160 MHz is 54.78 mW.
* One abstract and one set of timing models. The models are written from the
  layout with the 160 MHz constraints, and their arcs hold at both grades,
  since a model's delays do not depend on the period. The capture registers
  of the macros are clocked 0.35 ns later than the tree's own arrival, which
  is inside the block; the models' clock-to-output and setup at the ports
  count from the mean arrival, as before.
* Nothing changes at the pins. The outline, the pins and the macro places
  are those of release 1.0, and the abstract's outline and pins equal 1.0's.
  The scan chains are stitched again with the same lengths (789 and 790 flops
  on the core chains, 88 on ``hclk`` and 113 on ``tck``), so the tester needs
  the new ``pdc_chains.txt``.


Release 1.4
===========

Release 1.4 puts release 1.3's netlist into the chip's smaller slot: a die of
1785.12 by 1455.30 um (2.598 mm²) in place of 1917.00 by 1598.94 um (see the
plan's section on the compact outline). Registers, reset values, ID and
behaviour at the ports are those of releases 1.1 to 1.3.

* New outline and abstract. Each interface keeps its edge and release 1.0's
  order of pins along it, and the pins keep their layers and shapes, but
  every pin moves (``runs/r38_handoff.rst`` gives the spans by edge). The
  supply straps are 23 a rail, and the six taps a rail and the two TopMetal2
  corridors move with the outline (Power above). The chip takes the new
  ``pdc.lef``.
* The same constraints by grade. The views hold each mode's constraints for
  133 MHz and for 160 MHz as in release 1.3, with the same port budgets.
* New timing models. The netlist is 1.3's, but placement, the tree and the
  wires are new, and the models move by up to 0.71 ns at a port group (the
  bus interface's clock to output at the slow corner). Each port still meets
  its budget at both grades, and the chip must read the new models.
* Power on the workload is 42.47 mW at 133 MHz and 50.84 mW at 160 MHz, with
  the same workload, window, mode and typical corner (run r38). The block's
  static drop rises to 0.69% at 133 MHz and 0.82% at 160 MHz, so the chip's
  share of the 2% budget is smaller than with release 1.3.
* The scan chains are stitched again with the same lengths (789 and 790
  flops on the core chains, 88 on ``hclk`` and 113 on ``tck``), so the
  tester needs the new ``pdc_chains.txt``.


Release 1.5
===========

Release 1.5 adds production test to release 1.4's outline and pins.
Registers, reset values, ID and behaviour at the ports in functional mode
are those of releases 1.1 to 1.4.

* A test loop in every macro wrapper. With ``test_mode`` high the read data
  is the write data, with the address in the low eight bits, so the readers
  are tested by the scan patterns (section Production test). Functional mode
  keeps the macro's data through one more cell on each read path.
* New netlist, layout and timing models, with the same abstract pins. The
  block is synthesized and laid out again (31,306 cells), and the chip must
  read the new models and abstract.
* A timed capture mode. The views hold ``pdc_capture.sdc`` and
  ``pdc160_capture.sdc`` beside the other modes.
* Stuck-at patterns in ``pdc_stuck_at.stil`` with the new chain list.


Release 1.6
===========

Release 1.6 is release 1.5's layout, netlist and views, byte for byte, with
its power integrity measured and the budget between block and chip fixed.

* The static drop is shared: the block takes 1.2% of the specification's 2%
  at 1.25 times the workload and the chip's grid 0.8% (section Power). The
  tap currents and the TopVia2 cuts that each tap needs are given there.
* The grid and the listed signal nets are within the kit's current-density
  limits at both grades, with at most 66% on a Metal1 rail and 40% on a
  clock net (run r47). The kit gives its limits for 11 years at 105 C, and
  the chip must confirm its mission profile: at 125 C the Metal1 rails would
  need derated limits that the kit does not give.
* Test modes for the tester, from our window analysis (run r47): the memory
  BIST draws at most 41.98 mW at 133 MHz and 50.28 mW at 160 MHz over one
  element of one macro's march, with a static drop of at most 0.731% and
  0.877%. Scan at 25 MHz draws 23.0 mW with the stuck-at patterns and
  35.0 mW with every flop toggling, with a static drop of at most 0.32%.
* The dynamic drop is open (see above).

Release 1.7
===========

Release 1.7 is release 1.5's layout, netlist and views, byte for byte, with
the SRAM macros' access power counted per access and the droop analysed in
time.

* The block draws 48.38 mW on the workload at 133 MHz and 57.91 mW at
  160 MHz (runs r54), 6.04 and 7.24 mW more than the timer's figures of
  release 1.6, because the timer took the macros' enables as independent.
  The power goals, restated from release 1.1's power counted the same way,
  are 48.65 mW and 60.82 mW. The static drop, the tap currents and the
  current-density checks take the counted power.
* The memory BIST draws 41.64 mW at 133 MHz and 49.87 mW at 160 MHz in the
  signed-off element window (runs r54). Scan is unchanged, because the count
  equals the timer there.
* The block's droop within a cycle misses its budget of 32 mV a rail, by up
  to 247.5 mV on the workload (run r55), and no remedy inside the block
  reaches it (power grid page, section Supply droop). The chip gets the
  block's tap currents over the worst window and each tap's charge in every
  cycle (section Power) for its own analysis with the package and decap.

Main line after release 1.7
===========================

The main line, which becomes release 1.8 once its release runs are made, has
two fixes that show at the ports and a new layout in the same outline, with
the same pins, taps and chain order.

* A write to ENTER or KEEP now takes effect axis by axis, each axis judged by
  the old or the new value whole (interface, ENTER and KEEP). Before, an axis
  whose test spanned the write could be judged by a mix of bits.
* A map swap or a MAP_VALID clear no longer costs the constrainer a cycle, so
  with ``vec_ready`` high ``cand_ready`` stays high across them and the
  latency stays at most 9.
* The views are new. The abstract keeps its pins and obstructions, and only
  the antenna figures of its pins change. The timing models, the chain
  lengths (791 and 792 flops on the core chains) and the stuck-at patterns
  change with the netlist and the clock tree. The clock arrivals above are
  the new ones.
* The block draws 47.95 mW on the workload at 133 MHz and 57.42 mW at
  160 MHz (run r64), and 41.26 mW and 49.43 mW in the memory-BIST window.
  Grid and signal electromigration, the memory-BIST windows, scan and the
  droop were checked again on the new layout (run r66; worst droop 187.8 mV
  on the workload), and tap 4 now needs a second
  TopVia2 cut for the memory BIST at 160 MHz (see Power).

Open points
===========

* The IDCODE manufacturer field and the chip's arrangement for ``tdo`` are
  the chip's to choose.
* The tap positions and the chip's share of the IR budget are to be confirmed
  against the chip's grid once it is drawn.
* The chip's decap and package must hold the block's tap currents, because
  the block's own droop misses its budget.
