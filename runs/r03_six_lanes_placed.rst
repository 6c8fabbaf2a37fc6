=============================
r03: six lanes, placed design
=============================

Commit 83766b5 with ``LANES`` = 6 (30,836 cells), ``make synth place global-route pictures
check``, four threads, about three minutes from netlist to global route. The floorplan came
out at 1917.00 x 1598.94 um (core 1908.96 x 1591.38 um), 53.00% utilization at the floorplan
and 56% after placement, aspect ratio 1.200, with 301 um of rows in the west band. The
floorplan check passed every item.

Placed timing, one session a mode, placement parasitics and ideal clocks, slow corner:

======  ==========  =========  ===========
Mode    WNS (ns)    TNS (ns)   Hold (ns)
======  ==========  =========  ===========
func    +0.597      0          -0.388
mbist   +0.597      0          -0.597
shift   +9.500      0          +0.166
======  ==========  =========  ===========

The worst setup path runs from ``u_proj_acc/column_write_pair[0]`` through the projection
store's arbitration into ``u_spec_fetch/flight_valid``::

     3    0.169    1.064    0.839    1.471 ^ _2640_/X (sg13g2_and2_1)
     1    0.158    0.998    0.947    5.615 ^ u_spec_fetch/_2755_/X (sg13g2_and4_1)
                                     6.256   data arrival time
                                     0.597   slack (MET)

Hold misses with ideal clocks are expected before the tree and its hold repair, and the
macro inputs need the most.

Global route overflowed 697 tracks, on 277 gcells: 24, 52 and 55 in the three map channels,
none in the projection channels, and the rest in the strips between the core edge and the
macro columns. The map channels open only to the west, since their east ends face the core
edge, so every wire of a map pair enters from one end.

.. image:: congestion_lanes6.png
   :width: 600

The placed design is within 5% of the period (-0.375 ns) in the functional and memory-BIST modes,
so the RTL needs no change for timing at this stage. The overflow at the map channel mouths is
the next thing to mend, before detailed routing.

.. image:: place_lanes6.png
   :width: 600
