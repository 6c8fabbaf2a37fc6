r40 to r46: stuck-at patterns, the test loop and the capture mode
=================================================================

Release 1.4 was signed off without production test: the chains were flushed, but no pattern was
graded and scan capture was not a timed mode. These runs add the capture mode to both sign-off
configurations, grade the block with our own generator (``make atpg``, ``atpg/``), add the test
loop that the grading called for, and simulate the patterns on the final netlist.

r40: first grading, release 1.4's netlist
------------------------------------------

Generator at seed 1 on the routed netlist of 1.4 (layout of commit d57492f, run in the working
tree of 7b19c6d): 263,792 stuck-at faults, 169,769 after collapsing, 1,422 patterns.

::

    Test coverage  88.88% collapsed, 86.90% uncollapsed
    Fault coverage 84.30% collapsed, 83.57% uncollapsed
    AU-shadow macro shadow                     6,192 collapsed
    AU-procedure untestable by the capture procedure  11,720 collapsed

Every unit but the two stores reached 100% of its testable faults (``u_peak_pick`` 99.98%). The
stores were at 39.27% (projection) and 48.60% (map). Both readers select between the two macros
of a pair before their capture registers, and the collars compare the read data, so with the
macros disabled all of that logic sees unknown values. By the macro pin that ends its paths, the
shadow (logic that only drives macro inputs) was:

=========================  ================
Pins reached               Collapsed faults
=========================  ================
``A_DIN``                  1,891
``A_ADDR``                 1,616
``A_BIST_BM`` (tie cells)  768
``A_BM``                   459
``A_BIST_DIN``             370
``A_BIST_ADDR``            218
controls and mixed         870
=========================  ================

The first version of the generator treated any captured value behind a macro as unknown. The
second one simulates the unknown values in three states inside the SAT problems as in the fault
simulation. The AU-procedure count stayed at 11,720 faults, so these faults really need a
macro's output to be known.

r41: a wide test loop, stopped at global route
----------------------------------------------

The first loop returned, in test mode, the write data XOR the write mask as read data, with the
address, the BIST address and seven controls folded into the low 23 bits. Synthesis gave 31,732
cells (1.4: 29,696). Global route after repair left 2,178 tracks of overflow, setup -0.083 ns at
160 MHz, and the flow stopped before detailed routing. The overflow sat at the mouths of the
channels where the read and write pins of each pair meet the middle column, where the loop's
cells are fenced in with the pair's logic.

.. image:: r41_congestion.png
   :width: 480

r42: the test loop of the release
---------------------------------

The loop was cut to the write data with the address folded into the low eight bits (commit
37ac3bd), one multiplexer on each read-data bit and eight XOR gates a macro. Synthesis gave
31,320 cells. Global route left 81 tracks of overflow at the mouths of three projection channels,
and the router cleared them (0 markers). The flow's own timing at 160 MHz after the ECO:
setup +0.141 ns, hold +0.086 ns.

.. image:: r42_congestion.png
   :width: 480

Sign-off of slack, electrical, corners and parasitics on this layout (``--only`` with its own
``--out``):

=================  ===================  ===================
Figure             1.4 (r38)            1.5 layout (r42)
=================  ===================  ===================
Setup at 133 MHz   +1.203 ns            +1.310 ns
Setup at 160 MHz   +0.179 ns            +0.097 ns
Hold               +0.087 ns            +0.029 ns
Capture mode       not timed            passes at all three corners
=================  ===================  ===================

The worst read of 1.4 at 160 MHz, from ``u_map_store/pair[0].u_map1`` to its capture register,
had +0.370 ns at the slow corner, so the loop multiplexer fits beside the block's worst path.

Grading at seed 1, 1,229 patterns, and what the loop changed (collapsed faults):

=======================  ==================  ==================
Unit                     r40, test coverage  r42, test coverage
=======================  ==================  ==================
``u_proj_store``         39.27%              87.23%
``u_map_store``          48.60%              91.19%
flow cells (trees, ties)  82.82%              93.18%
every other unit         at least 99.97%     at least 99.97%
whole block              88.88%              97.34%
=======================  ==================  ==================

::

    DT detected                          247603     159801
    TI tied                               10247       7774
    BL blocked by a test-mode constant     4567       3445
    RE redundant                            448        375
    UU unused                              1760       1705
    AU-shadow                              6018       3066
    AU-procedure                           1627       1299
    Test coverage  97.34% collapsed, 97.00% uncollapsed
    Fault coverage 90.05% collapsed, 90.94% uncollapsed

The 98% target is missed by 0.66 points, about 1,080 faults. What is left is at the macros: the
tie cells of the BIST write mask (768), the buffers that only carry the write data to the pins
beyond the loop's tap (660), the write mask (445), the BIST data and address (588), and the
select of each loop multiplexer stuck towards the macro, with the logic it then hides (1,299
AU-procedure). The blocked class grew from 4 to 3,445 faults: the read data from a macro is
blocked by ``test_mode`` at its loop multiplexer.

Patterns on the final netlist, with the kit's cell models, from X in four states:

::

    PATTERNS PASS: 1229 patterns, 6336130 compares (parallel, 61 s)
    PATTERNS PASS: 33 patterns, 167162 compares (serial, 5 s)
    PATTERNS FAIL: 736 mismatches in 1229 patterns, 6336130 compares (parallel, 61 s)
    PLANTED FAULT SEEN: u_ahb_if/_061_ A_N 0

The serial sample is patterns 0 to 31 (15 chain tests, 14 reset patterns and 3 captures) and
the reset pattern 443, shifted through the eight scan ports at 25 MHz. The planted fault is the
first detected fault on a combinational input pin inside a unit, tied in a copy of the netlist.
The generator was run again with 4 threads instead of 8 and wrote the same patterns and fault
classes, byte for byte (on r42's model, with the first solver).

Test time: 1,229 patterns, longest chain 790 flops, 971,700 shift cycles with load and unload
overlapped and 1,243 capture and release cycles, 38.9 ms at 25 MHz.

After the review: r43's grading
-------------------------------

The production-test review (``doc/design_review.rst``, findings T1 to T7) found that the 102
registers capturing from another clock's registers hold only while the tester's three clock pins
are within about 0.22 ns of each other, since the trees differ by more. The model now leaves their
captured values unknown (commit cf5e938). The faults that only they observe moved from detected to
AU-procedure, and ``u_ahb_if`` fell to 73.77% of its testable faults.

In the same run the first SAT solver stalled for 14 minutes on one fault's problem (2,341
variables). The generator now runs the second solver with a limit of 200,000 conflicts, which gives
the same answer on every machine, and 17 faults end as aborted at the limit. A random reset pattern
could also leave every reset port high; each now asserts one.

::

    DT detected                          246109     158907
    TI tied                               10247       7774
    BL blocked by a test-mode constant     4567       3445
    RE redundant                            369        344
    UU unused                              1760       1705
    AU-shadow                              6018       3066
    AU-procedure                           3179       2207
    AB aborted                               21         17
    Test coverage  96.78% collapsed, 96.39% uncollapsed
    Fault coverage 89.54% collapsed, 90.39% uncollapsed
    PATTERNS PASS: 1264 patterns, 6482190 compares (parallel, 69 s)
    PATTERNS PASS: 33 patterns, 165146 compares (serial, 4 s)
    PATTERNS FAIL: 908 mismatches in 1264 patterns, 6482190 compares (parallel, 81 s)
    PLANTED FAULT SEEN: u_ahb_if/_061_ A_N 0

=====================  ===========  =========  =========
Figure                 r40 (1.4)    r42        r43
=====================  ===========  =========  =========
Test coverage          88.88%       97.34%     96.78%
Fault coverage         84.30%       90.05%     89.54%
Patterns               1,422        1,229      1,264
Test time at 25 MHz    45.0 ms      38.9 ms    40.0 ms
=====================  ===========  =========  =========

The 98% target is missed after three attempts: the grading with the macros unknown (r40), the
wide loop that did not route (r41), and the loop of the release (r42, r43). The miss of 1.22
points (about 2,010 faults) is made up of the macro shadow (3,066, of which 768 are the tie cells
of the BIST write mask), the loop selects stuck towards the macro and what they hide (about
1,300), and the faults seen only at the 102 registers across clocks (about 900). A capture that
pulses one clock at a time would let those registers be compared again, and is the next step.

r43: sign-off of both grades with the capture mode
--------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit 146e030. Both configurations passed 29
checks, the capture mode's slack among them, and failed the DRC deck's global Metal2 density:

::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    layer_area_um2    : 903489.291
    ratio_percent     : 34.778
    area_gap_um2      : 5770.507

=====================================  ==================  ==================
Figure                                 133 MHz             160 MHz
=====================================  ==================  ==================
Setup, every mode and corner           +1.310 ns           +0.097 ns
Hold, every mode and corner            +0.029 ns           +0.029 ns
Capture mode, setup and hold           +9.924, +0.106 ns   +9.924, +0.106 ns
Power on the workload                  42.34 mW            50.67 mW
Static drop, VDD and VSS               0.74%, 0.57%        0.88%, 0.69%
=====================================  ==================  ==================

The loop's wiring took Metal2 from the fill. The Metal2 fill now keeps 0.42 um between its shapes,
the deck's minimum filler space (``M2Fil.b``), where it kept 0.6 um. On the same routed layout
that adds 25,938 um² of Metal2 fill (345,759 to 371,697 um² by a layer count of both GDS files),
about one point of density, against the 5,771 um² that were missing.

r44 and r45: record and release runs of e1f9519
-----------------------------------------------

The record runs r44 (``make signoff THREADS=8 SIGNOFF_ARGS=--record``) and the release runs r45
(the same with ``--release``, from a fresh clone with ``build/`` linked to an empty folder) ran
side by side. The clone's final DEF and netlist equal those of the working tree byte for byte.
With four sign-off runs at once the machine ran out of memory and the kernel stopped r44's run of
``pdc``. The other three failed one check, before the DRC deck had finished:

::

    FAIL  rebuilt      1 of 4 items passed, 1 s
        fail views/pdc_slow_1p08V_125C.lib: 891 entries differ from build/handoff/views/pdc_slow_1p08V_125C.lib

The committed timing models were those of the layout before the Metal2 fill change, and the fill
moves the extracted capacitance. They were written again from r44's hand-off (equal to r45's) and
committed, and the runs were stopped. The release runs r46 are the clean runs of that commit.

r46: release runs of release 1.5
--------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` and then ``make atpg THREADS=8`` from a fresh clone
of eea857a, with ``build/`` linked to an empty folder, the lock compared:

::

    SIGNOFF PASS pdc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc160: 31 passed; not applicable: frozen, levels, faults
    SCAN SHIFT PASS: 8 chains, 1612 cycles at 25 MHz
    build/pnr/final.v: RESET X PASS: 1070 samples of six control outputs, none unknown
    TARGET MISSED: test coverage 96.78% against 98%
    ATPG FAIL: test coverage under the target

The final DEF and netlist equal those of the working tree, and ``make atpg`` wrote the same
patterns and fault classes as r43's, byte for byte; every pattern passed on the final netlist
again, and the planted fault failed them. ``make atpg`` ends with its error for the coverage
target, as it must while the target is missed. The figures are those of r43 (setup +1.310 and
+0.097 ns, hold +0.029 ns, power 42.34 and 50.67 mW, static drop 0.74% and 0.88% of VDD), and
the record check passed against them.

.. image:: final_r46.png
   :width: 480

What was not checked
--------------------

The STIL file was expanded into tester cycles and applied to the final netlist by a scratch
reader of IEEE 1450 that is not kept in the project: r42's file passed with 972,944 cycles and
6,336,130 compares. r43's file was not run through it. No tester's tools have read either. The generator's model holds the scan path free
of faults while loading and unloading, and tests it with the chain-test patterns, and the serial
sample is the only simulation in which a chain shifts for real.
