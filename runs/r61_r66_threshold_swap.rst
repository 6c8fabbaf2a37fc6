=============================================================
Runs r61 to r66: thresholds taken whole, no lost map cycle
=============================================================

Two faults of the RTL of d36480c were found at the ports. A write to ENTER or KEEP that landed
during the nine-step threshold test of an axis judged the axis by a mix of old and new bits,
because the sequencer read one RATIO bit a step and the MAG fields at steps 4 and 8 straight from
the registers. And the constrainer's map address stage held its read for a cycle at every map
swap and every MAP_VALID clear, because its size check was registered from the map state before
the edge and marked stale when that state changed. Commit 39e5703 mends both (``doc/plan.rst``,
sections Peak picker and Pipeline) and adds ``tb/pdc_update_tb.sv``, whose four runs fail on
d36480c and pass on the mend in both simulators:

=================  ==============================================  =========================
Run                d36480c                                         39e5703
=================  ==============================================  =========================
threshold_none     14 wrong codes of 630 (confident axes)          0 wrong of 630
threshold_ratio    9 wrong codes of 630 (axes not confident)       0 wrong of 630
swap_latency       cand_ready low once, 4 candidates at L = 10     worst L 9, never low
abort_latency      cand_ready low once, 4 candidates at L = 10     worst L 9, never low
=================  ==============================================  =========================

::

    ERROR group 0, MAG 0xFFFF and RATIO 15 by KEEP: MAP_CODE of region (1, 19) 0x109e7, expected 0x101c7 (h_conf 1, v_conf 1)
    ERROR group 0, RATIO 2 and 1 by ENTER: MAP_CODE of region (0, 15) 0x101e7, expected 0x109e7 (h_conf 0, v_conf 1)
    ERROR candidate accepted at edge 2265 took 10 cycles, the map change was at edge 2265
    ERROR cand_ready low at edge 2269, the map change was at edge 2265

The RTL change needs a new layout, since a metal-only change can add no flop and the peak picker
needs ten. No ECO script or metal patch was needed, so none is kept.

r61: release 1.5's layout on this machine
-----------------------------------------

A clone of d36480c with ``build/`` linked to an empty folder ran ``make signoff THREADS=8`` and was
stopped in the pattern generator. The final DEF equals release 1.5's (sha256 f6325db6...), so this
machine gives the same layouts as the one before it.

r62: first layout of the mend
-----------------------------

The same flow on 39e5703: 31,188 cells (31,306 before), 4,948 registers (10 more in the peak
picker, 2 fewer in the constrainer), overflow 23 after repair, no router marker. The record runs
of ``pdc`` and ``pdc160`` passed every check but one::

    fail power_mw: 50.322 (at most 48.65)
    SIGNOFF FAIL pdc (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record
    figures: ... power_mw=60.263 period_ns=6.25 setup_slack_ns=0.14362 hold_slack_ns=0.095563 ...
    SIGNOFF PASS pdc160: 30 passed; not applicable: frozen, levels, faults, record

Sign-off's instance powers, summed by group against release 1.5's layout at 133 MHz (the power
check run again on that layout gave 48.379 mW), put 1.39 mW of the 1.94 mW in the ``clk`` tree and
0.42 mW in hold buffers. Everything else moved by less than 0.1 mW a unit. The tree builder had
held its 0.5 ns skew bound by padding the early branches with delay: 1,727 buffers against 1,565,
path depth 10 to 18 against 7 to 15, latency 1.55 to 2.37 ns against 1.15 to 1.97 ns, with levels
10 to 12 of the tree made of buffers that drive one or two others.

r63: two settings of the tree builder
--------------------------------------

Each trial took the stitched database of r62 through the tree, routing and the ECO stage, and then
sign-off's power, slack and clock checks at both grades.

============================  ===========  =========  =============  ===============  ==========
Tree builder                  Buffers      Latency    133 MHz power  Setup 133 / 160  Hold
============================  ===========  =========  =============  ===============  ==========
-max_skew 0.5 (r62)           1,727        1.55-2.37  50.322 mW      +1.202 / +0.144  +0.096
-max_skew 0.6                 1,635        0.99-1.94  47.948 mW      +1.191 / +0.148  +0.105
-max_skew 0.5, -load_ratio    1,652        1.17-1.99  49.278 mW      +1.091 / +0.072  +0.056
0.7
============================  ===========  =========  =============  ===============  ==========

The wider bound was taken (``tools/tools.mk``). Sign-off's clock check, which holds the port
registers to the mean arrival, passed at both grades with it. The slew aim was not taken, since it
saved less and cost slack. The tree stage now also runs again when the builder's options change
(898f448).

r64: the layout with the wider bound, record runs
-------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on 898f448, in the working tree's build, after
``make views``. The final DEF is c3bcbbd0..., the same as the trial's. Overflow 21 after repair,
no router marker, 1,635 clock buffers, 2,551 decap cells, 55 spare groups, chains of 791 to 792
flops. The four configurations end::

    SIGNOFF PASS pdc: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS pdc160: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS pdc_mbist: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS pdc160_mbist: 30 passed; not applicable: frozen, levels, faults, record
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SCAN SHIFT PASS: 8 chains, 1616 cycles at 25 MHz
    build/pnr/final.v: RESET X PASS: 1070 samples of six control outputs, none unknown

=======================  ==============  ==============  ==============  ==============
Figure                   pdc, 1.7 (r58)  pdc (r64)       pdc160 (r58)    pdc160 (r64)
=======================  ==============  ==============  ==============  ==============
Power on the workload    48.38 mW        47.95 mW        57.91 mW        57.42 mW
Setup slack              +1.310 ns       +1.191 ns       +0.097 ns       +0.148 ns
Hold slack               +0.029 ns       +0.105 ns       +0.029 ns       +0.105 ns
Static drop, VDD         0.749%          0.69%           0.897%          0.83%
Cells (synthesis)        31,306          31,188          31,306          31,188
Wire length              3.175 m         3.219 m         3.175 m         3.219 m
=======================  ==============  ==============  ==============  ==============

The worst setup path at 160 MHz is still the accumulator's column sum
(``u_proj_acc/stage2_line[1]`` to ``column_write_data[47]``, +0.148 ns), and the worst hold is a
collar's BIST address into its macro (+0.105 ns, mbist mode, fast corner). The own checks passed:
decap at least 14.55% in every 100 um square, 385 spare gates in 55 groups (0.96%), 4,948 of 4,948
flops on the chains, and the hand-off models within 2.2 ps of the block.

r65: production test
--------------------

``make atpg THREADS=8`` on r64's build. The fault list of the memory-BIST cases names instances of
the layout, so ``tests/cases/bist_faults`` was rewritten for this one with the same kinds of fault
(a BIST mask tie, a hold buffer on a map macro's write data, a spare buffer's open output and
input).

=================================  ==========  ==========================
Figure, collapsed                  r60         r65
=================================  ==========  ==========================
Patterns                           1,278       1,275 (22 one-clock)
Detected by the patterns           159,699     159,752
Detected by the memory BIST        1,421       1,530 of 4,548 candidates
Test coverage, patterns            97.26%      97.23%
Test coverage, production test     98.13%      98.16%
Test time                          40.5 ms     40.5 ms and 303.9 us
=================================  ==========  ==========================

::

    X ANALYSIS PASS: 1275 patterns, every X has a known reason
    PATTERNS PASS: 1275 patterns, 6551475 compares (parallel, 98 s)
    PATTERNS PASS: 36 patterns, 182633 compares (serial, 6 s)
    PLANTED FAULT SEEN: u_ahb_if/_060_ A 0
    BIST CASES PASS
    TARGET MET: production-test coverage 98.16% against 98%, patterns alone 97.23% against 96.78%

The memory BIST also detects 419 of the 7,626 tied and 1,548 of the 3,405 blocked faults, which
no coverage figure counts. The hand-off STIL (``views/pdc_stuck_at.stil.gz``) was written from
these patterns by ``make views``.

r66: power integrity
--------------------

``make -k power-checks THREADS=8`` on r64's build. Grid and signal electromigration, the macros'
access count and the memory-BIST windows passed in every configuration, with ``macro_mw as
committed`` in all four, so the counted access power is that of the committed files. The scan
power bench then failed::

    ERROR 76819 of 163440 scan_out compares differ from the expected unload
    SCAN POWER FAIL: the bench exited with 0 and verdicts BENCH FAIL

Its loads (``tests/cases/scan_loads.hex``) still held release 1.5's patterns and chain lengths.
They were written again from r65's hand-off patterns with ``atpg/bench_loads.py`` (patterns 29 to
60, 792 shift cycles), and the scan and droop steps ran again on the same build, with the BIST
windows' results of the first pass.

=================================  ===================  ===================
Figure                             1.5's layout         r66
=================================  ===================  ===================
Grid EM at 1.25 times, worst       55.4%, 66.4% (r57)   46.2%, 55.4%
Signal EM, workload, worst         33.4%, 40.1% (r57)   29.9%, 35.9%
Signal EM, BIST window, worst      37.2%, 44.7% (r57)   39.6%, 47.5%
BIST window, worst VDD drop        0.731%, 0.877% (r47) 0.676%, 0.806%
Scan, 32 patterns                  23.00 mW, 0.208%     22.98 mW, 0.233%
Scan, every flop toggling          34.96 mW, 0.316%     35.00 mW, 0.374%
Droop, workload, VDD and VSS       247.5, 188.1 mV      187.8, 164.1 mV
Droop, BIST window at 160 MHz      191.3, 101.9 mV      140.4, 88.6 mV
Droop, scan                        278.3, 203.9 mV      204.2, 192.1 mV
=================================  ===================  ===================

Figures are at 133 and 160 MHz where two are given. At 160 MHz the memory-BIST window draws
11.75 mA from tap 4 of VDD at 1.25 times, which needs a second TopVia2 cut, given to the chip in
the integration notes. The droop's 298 windows were solved on both rails (596 rail runs in 737 s)::

    func133 VDD: 147 cases, worst 187.8 mV in func133_c2942 at Metal1 (8.7, 673.2), 144 of 198 squares over 32 mV
    func160 VDD: 147 cases, worst 187.7 mV in func160_c2932 at Metal1 (8.7, 673.2), 144 of 198 squares over 32 mV
    FAIL: 10 family rails over 32 mV

Droop figures of 1.5's layout are r55's.
