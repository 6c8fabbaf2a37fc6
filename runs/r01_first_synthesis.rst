=======================================
r01: first synthesis and the lane count
=======================================

The first synthesis of the whole RTL ran at commit 290d255 with four lanes, at the slow corner
with the functional constraints (``make synth``, four threads, about 10 s). Synthesis's own
layout estimate met 7.5 ns by 0.16 ns, with the worst path from the windowed sample into the
lanes' product registers. The count leaves out the hold buffers that the flow adds later.

The plan sizes the block by ``LANES``: the value whose total comes nearest 30,000 cells. Two
more builds of the same commit with ``LANES`` set to 3 and 6 gave the other totals.

=====  ===========  =================
LANES  Cells        Off 30,000
=====  ===========  =================
3      25,332       -4,668
4      27,029       -2,971
6      30,799       +799
=====  ===========  =================

So ``LANES`` is 6 from commit 0b60657 on. A region then takes 226 cycles, and the bench's
workload run measures 227 (``FIGURE region_cycles``), against the limit of 617.

Cells by unit, at six lanes (``build/syn/cells.txt`` of commit 0b60657, made by
``tools/synth.tcl``), against the plan:

=============  ======  ======  ======
Unit           Copies  Cells   Plan
=============  ======  ======  ======
luma_if        1       649     600
proj_acc       1       803     2,500
proj_store     1       2,284   1,500
spec_fetch     1       1,575   1,500
spec_lane      6       10,338  8,400
peak_pick      1       3,524   3,500
map_store      1       1,114   1,000
constrainer    1       3,912   4,000
ctrl_regs      1       1,424   1,500
ahb_if         1       285     1,000
jtag_tap       1       312     600
mbist          1       359     1,000
mbist_collar   7       2,492   2,100
pass_pipe      1       272     400
wrappers       49      644     300
top glue       1       849     -
Total                  30,836  29,600
=============  ======  ======  ======

The accumulator came out at a third of its plan, because the column-sum adder works on one
12-bit field per cycle and the row sum on four pixels, and the projection store at half again,
because its two capture registers per pair and the bank muxes are wide. The lanes are 1,723
cells each, a fifth over the plan, since the IHP library has no full-adder cell and the two
16 x 8 products are built from gates. The total is within 3% of 30,000, so the plan's size stands.
