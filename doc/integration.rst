=================
Integration notes
=================

``pdc`` is a hard block with three clock domains, fourteen SRAM macros inside
its outline, and the frame store's passing bus running through it. It works
from its reset values without software, since the constrainer is enabled and
the picture size is 80 by 45 regions after reset. The ports, their budgets
and their protocols are in the interface page, and the outline and the reasons
behind it are in the plan.


Pins
====

The pins sit on the edges that face their partners.

* West: ``clk`` and ``rst_n``, the luma port, the AHB-Lite slave, the TAP and
  the scan ports, all within the band between the two halves of the west
  macro column.
* East: the candidate and result ports, in the south-east below the map
  macros.
* North: ``pass_in``, and south: ``pass_out``, both within the span of the
  middle column.

Signal pins lie on Metal3 and Metal4. Nothing of the block reaches
TopMetal2.


Clocks
======

==========  ======  ======================================================
Clock       Period  Source
==========  ======  ======================================================
``clk``     7.5 ns  Core clock, shared with the motion estimator, the luma
                    source and the frame store
``hclk``    10 ns   AHB fabric clock
``tck``     50 ns   TAP clock
==========  ======  ======================================================

The three clocks are asynchronous to each other, and no phase or frequency
relation between them is assumed. Every crossing inside the block is
synchronized. ``hclk`` is needed only for register access and ``tck`` only for
the TAP, so either may be stopped while unused. The candidate, luma and
passing-bus ports are all timed against ``clk``, so the chip must deliver
``clk`` to the block and to those partners from one tree. The block's clock
latency comes with its timing views.


Resets
======

``rst_n`` and ``trst_n`` are asynchronous and may be asserted or released at
any time. Each goes through a two-flop synchronizer inside the block.

``hresetn`` must be released synchronously to ``hclk``, as AHB fabrics do,
within the 20% input budget of the ``hclk`` period (2.0 ns). The bus interface
uses it without a synchronizer so that it can take a transfer in the first
cycle after release, and the release is timed as a recovery check.

Each reset must be held for the minimum width that the interface page
gives. The domains may be reset in any order and alone, with the results that
the interface page gives.


Test
====

``test_mode`` must be held low in functional use. In scan test the tester
drives ``test_mode`` high, all three clocks at 40 ns (25 MHz), and ``scan_en``
high for shift and low for capture. The reset ports then reach the registers
directly, and the macros are disabled.

There are eight chains. ``scan_in[5:0]`` to ``scan_out[5:0]`` are six core
chains in ``clk``, balanced within 20%, ``scan_in[6]`` to ``scan_out[6]`` is
the ``hclk`` chain and ``scan_in[7]`` to ``scan_out[7]`` the ``tck`` chain.
Chain lengths and order come with the final netlist. Only shift is timed at
25 MHz. Capture uses the functional paths at the shift clock.

Memory BIST is reached through the block's own IEEE 1149.1 TAP. ``tdo`` has no
output enable and carries data only in the shift states, so the chip's test
access must select or chain it. The IDCODE has its manufacturer field at 0,
and the chip sets the value it wants there.


Passing bus
===========

The frame store's 136-bit read bus to the interpolator passes through the
block as two pipeline stages in ``clk``. Stage one sits near the north pins
and stage two near the south pins, so a value on ``pass_in`` appears on
``pass_out`` two cycles later. The frame store and the interpolator must
count these two cycles in their own pipelines. Each side has 3.75 ns of the
7.5 ns cycle outside the block. The stages have no reset and no enable and
keep flowing through every reset and mode. In scan shift they are part of the
core chains, so ``pass_out`` toggles during shift.


Power
=====

The block has one supply, VDD at 1.2 V (1.08 V at the slow corner), and its
ground VSS. The macros' array supply is joined to VDD inside the block. The
grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical
straps, and the TopMetal1 straps are the block's supply pins.

The chip feeds each rail from TopMetal2 at six tap points. The block's IR
analysis places them in an even 3 x 2 array over the TopMetal1 straps, and the
chip's taps must land on the same points. The block's
own static drop from those taps is at most 2% at 1.25 times the peak
workload, which is 1.6% at the workload itself. The drop of the chip's grid
down to the taps adds to this, so the chip's own share must be budgeted on
top. The peak workload is the sustained run on a picket-fence picture with
luma and candidates every cycle, and the testbench's workload run gives the
activity for power analysis.


Hand-off views
==============

``make handoff`` writes every view from the final layout of the block into
``build/handoff/views`` and then checks them. The run takes about half a minute.

=========================================  ==================================================
File                                       Content
=========================================  ==================================================
``pdc.gds``                                Filled layout, merged with the macros and cells
``pdc.lef``                                Abstract with pins, supply pins and obstructions
``pdc.v``                                  Final netlist with the scan chains stitched
``pdc_slow_1p08V_125C.lib``                Timing model at the slow corner
``pdc_typ_1p20V_25C.lib``                  Timing model at the typical corner
``pdc_fast_1p32V_m40C.lib``                Timing model at the fast corner
``pdc_slow.spef``                          Parasitics at maximum RC, for the slow corner
``pdc_fast.spef``                          Parasitics at minimum RC, for the fast corner
``pdc_func.sdc``, ``pdc_shift.sdc``,       Constraints of each mode
``pdc_mbist.sdc``
=========================================  ==================================================

The abstract blocks every layer that carries metal of the block, fill included,
over the whole outline, so the chip routes nothing across the block. The signal
pins keep their shapes at the edges, and VDD and VSS each have their TopMetal1
straps as pins, which is where the chip's taps land. Every pin carries the
antenna areas of the net behind it.

The netlist leaves out the filler and decap cells, which have no function, and
the supply pins. Spare and tie cells stay in it.

The timing models describe the functional mode, with ``test_mode`` and
``scan_en`` held low. Each corner is written in a session of its own, because
with several corners loaded the fast model would get the slow clock-to-output.
The constraints for the models are the functional ones without the driving cell
of the inputs, because some model writers count it into every arc of a clock
port. The clock pins carry the block's clock latency as minimum and maximum
clock tree path arcs. Exceptions given with ``-to`` or ``-through`` are left out
of the models, which can only make them pessimistic. The macros have no view at
-40 C, so the fast model uses their -55 C view.

The platform's extraction rules have a single nominal model. The slow SPEF
scales every capacitance by 1.12 and the fast one by 0.88 through the unit in
its header (``C_UNIT``). This is the same spread that sign-off applies, so the
chip sees the wires that the block was signed off with. For flat timing the
chip reads ``pdc.v`` and the SPEF of the corner with ``read_spef -path`` for the
instance.

Each mode's SDC is the committed constraint file with the files that it sources
written in, so the chip gets one file a mode. The port budgets still source the
helper that finds the mean clock arrival (``/opt/signoff/sdc.tcl``), which must
be present where the file is read.

At the end the rule checks that every view exists and is not empty. It also
checks that the pins of each timing model equal the pins of the abstract,
supplies included, and the ports of the netlist, bit by bit. A mismatch fails
the make. The GDS is the file that sign-off checks for DRC and LVS.


Open points
===========

* The IDCODE manufacturer field and the chip's arrangement for ``tdo`` are
  the chip's to choose.
* The tap positions and the chip's share of the IR budget are to be confirmed
  against the chip's grid once it is drawn.
* TopMetal2 carries the block's density fill, on the filler datatype, because
  the kit's rules hold every layer of the block to a minimum density. The chip
  removes that fill where it draws its TopMetal2 grid and taps, and fills the
  layer itself. The abstract blocks TopMetal2 as written, so the chip's view
  of the block must drop that obstruction.
