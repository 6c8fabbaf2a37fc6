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

Signal pins lie on Metal2 to Metal5. Nothing of the block reaches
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

The Makefile builds every view from the final layout of the block.

============  ==========================================================================
View          Content
============  ==========================================================================
GDS           Filled layout, merged with the macros and standard cells
LEF           Abstract with pins, Metal1 to Metal5 blockages and the TopMetal1 supply pins
Liberty       Timing views at the slow, typical and fast corners
Netlist       Final Verilog netlist with the scan chains stitched
SPEF          Extracted parasitics at the slow (maximum RC) and fast (minimum RC) corners
SDC           The block's functional constraints: clocks, crossings and port budgets
============  ==========================================================================

The corners are 1.08 V and 125 C (slow), 1.2 V and 25 C (typical), and
1.32 V at low temperature (fast). The GDS is checked for DRC and LVS with the
kit's rules before it is handed off.


Open points
===========

* Every measured figure (size, timing, IR drop and the outline) waits for the
  first full layout. The outline is frozen at RTL freeze.
* The block's abstract carries no antenna data for its pins. The chip should
  place an antenna diode next to each of our inputs and check its nets into
  the block with the kit's antenna rules.
* The Makefile's hand-off step, which writes the views above, follows the
  first full layout.
* The IDCODE manufacturer field and the chip's arrangement for ``tdo`` are
  the chip's to choose.
* The tap positions and the chip's share of the IR budget are to be confirmed
  against the chip's grid once it is drawn.
