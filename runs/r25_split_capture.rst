==============================================================
r25: capture registers split by macro, judged at global route
==============================================================

Working tree on commit 5c4c1c7 with the RTL change of the first attempt (not committed): each
reader of a pair captured both macros' ``A_DOUT`` straight into registers of its own, the bank bit
held beside them, and the bank mux after the registers. ``make build/pnr/5_1_grt.odb THREADS=8``
with the 160 MHz constraints and the capture registers clocked 0.15 ns late.

Synthesis::

    [FLOW-040] 29746 cells, 6089 of them registers, area 1648220.7; the clock of 6.25 ns is met with 0.003 ns to spare

After the tree (capture registers 2,256 flops on the schedule)::

    Clock arrival: macros 1.503 to 1.806 ns, capture registers 1.934 to 1.984 ns
    Timing after repair   func_slow setup +0.127  hold 0.166   all tns 0.000

The same RTL without the schedule gave +0.027 ns after the tree (at 4 threads).

Global route::

    Timing at global route, overflow 2639                func_slow setup -1.492
    Timing after repair on global routes, overflow 2938  func_slow setup -0.191   all tns -0.664

The overflow lay at the open ends of the channels (x 500 to 600 um on the west column, 1100 to
1250 um on the east one), horizontal. Synthesis had merged the bank muxes with the readers' pair
selects outside the channels, so two words of each reader left every channel. With the picked
words kept as nets (``(* keep *)``), the muxes joined their pair's fence (874 cells in P0's channel
against 649 in 1.2) and the overflow fell to 811 at global route and 632 after repair
(-0.070 ns, tns -0.156). 1.2 had 4. The 1,149 more flops, 12 rows of capture registers in each
channel, leave the channels too full, so the attempt was dropped for the late clock of the
capture registers (``doc/plan.rst``, section Speed grade of 160 MHz), which needs no RTL change.
