=================
Known limitations
=================

This page lists what is known to be weak or unchecked in the main line, whose layout (runs r64 to
r66) replaces release 1.5's, which releases 1.6 and 1.7 kept. The droop within a cycle misses its
budget, and its check ends with an error. The weaknesses after this open item fail no check, and
each stays listed until a run settles it. A figure of an earlier layout in this list was not
measured again on the new one unless a run of r64 to r66 is named. The README gives the targets and
a short form of the closed and open items.


What is closed
==============

These are closed: the specification (``doc/``), the reference model, the RTL of release 1.2 with its
72 clock gates, 1.5's test loop and the threshold and swap mend of the main line, the locked bench,
the memory-BIST benches, the gate bench and the threshold and latency bench (coverage 97.7% and
95.5% of lines and branches with all benches, 29 of 30 mutants and 19 of 20 in control logic, 27
and 17 with the main bench alone as a release counts them, run r64), equivalence (every compare
point of the final netlist in r64: 211 outputs, 4,948 registers, 3,436 macro inputs), every check
of the sign-off command in all four configurations (both grades on the workload and on the
memory-BIST march) with the capture mode, the block's static share of 0.96% as a goal of every
configuration, grid and signal electromigration within the kit's limits, the memory BIST and scan
within the static share, the chip's slot of 2.60 mm² (goal), the power goals of 48.65 mW at 133 MHz
and 60.82 mW at 160 MHz with the macros' access power counted per access (47.95 and 57.42 mW, run
r64; restated from release 1.1's counted figure in ``doc/plan.rst``, section Power goals
restated), the production-test coverage of 98% (98.16% with the memory BIST, run r65), the own
checks of ``scripts/`` (floorplan with the slot, the aspect and 1.0's pin order, decap, spares with
their flip-flops, chains, taps, scan shift, four-state reset), and the hand-off views. The goal at
133 MHz holds by 0.70 mW. The timing models agreed with the routed block within 2.4 ps at every
port and corner on 1.4's layout (``runs/r38_handoff.rst``), and ``make handoff`` checked them
against r64's within 2.2 ps.

The reviews are closed. The speed-grade plan was reviewed twice (``doc/design_review.rst``,
section Speed-grade review): eleven findings, each closed or covered. The compact outline was
reviewed once (section Compact-outline review): six findings, each corrected in the plan or covered
by a run. The production test was reviewed once (section Production-test review): seven findings,
T1 fixed in the pattern generator, T4 listed below. The power-integrity methods were reviewed once
before the first measurement (section Power-integrity review): nine findings, four serious, each
fixed in the methods and covered by a check. The droop method of release 1.7 was reviewed once
before its first full measurement (section Supply-droop review): twelve findings and the row on
1.6's resistive term, D10 listed below and the rest fixed in the method.

``make atpg`` writes 1,275 patterns that all pass on the final netlist with the kit's cell models
(parallel load, 6,551,475 compares), 36 of them also through the scan ports, and two planted
faults fail them (run r65). The setup slack at 160 MHz, which was +0.006 ns on 1.3's layout and
+0.097 ns on 1.5's, is +0.148 ns on the main line's (r64).


Open items
==========

Droop within a cycle
--------------------

The droop in time misses its budget of 32 mV a rail at both grades, in the BIST window and in scan
(run r66): worst 187.8 mV (VDD) and 164.1 mV (VSS) on the workload, 144 of the 198 squares over
on each rail, 140.4 and 88.6 mV in the BIST window, 204.2 and 192.1 mV in scan, and ``make -k
power-checks`` ends with an error for it. On release 1.5's layout it was 247.5 and 188.1 mV (run
r55). The worst nodes are Metal1 rails far from their first stack (the west channel between the
projection macros), and the whole block fails on the clock-edge burst through the grid's shared resistance to
its six taps. Three remedies were tried on the model (run r56): decap in every filler site
(under 1 mV), stacks and short straps on every rail stretch far from a stack (166.6 and 117.0 mV),
and an ideal clock schedule over 1 ns (225.5 and 174.4 mV). All three together give 127.4 and
97.7 mV, the best figure on release 1.5's layout. None reaches the budget, and none was made in
the layout (``doc/power_grid.rst``, section Supply droop). The package and the chip's decap are not in the
analysis, and the integration page hands the chip the block's tap currents.

Release 1.8 not cut
-------------------

The main line's RTL takes each axis's thresholds whole and loses no map cycle at a swap or a clear,
on a new layout (runs r61 to r66, ``runs/r61_r66_threshold_swap.rst``). Its record runs r64 gave
SIGNOFF PASS in all four configurations, r65 the production test of 98.16% and r66 the power
checks, all on one build of commit 898f448 made in the working tree. The release runs of one
commit from a fresh clone with ``--release`` have not been made, so release 1.8 does not exist
yet.

Weaknesses
==========

* The memory BIST's credit needs a mismatch from an all-zero and an all-one start. A four-state
  run of 240 sample faults credited 38 where the two-state rule credited 69, with an X status bit
  in the rest (review finding R3). Five of those mismatched from twelve random starts each. The
  argument that the march fails a stuck mask tie or macro clock from any start is made by group,
  not proved for every fault.
* The production test needs ``clk``, ``hclk`` and ``tck`` pulsed apart for its 22 one-clock
  patterns, and the memory BIST run needs the port values of the integration notes. A chip that
  can't give either loses those patterns' or the BIST's share of the production figure.
* The memory BIST credits come from the tester comparing both Capture-IR values, 0001, and the
  status scan after a fixed wait of 6,000 ``tck`` cycles. A test that polls, or skips the
  Capture-IR compares, loses some credits (review findings R1 and R2).
* The functional port's write data, write mask and controls of every macro (1,715 collapsed
  faults, run r65) and the loop selects stay untested. Write-then-read patterns with the kit's
  macro model in the generator were not made.
* In the one-clock phase of r65 the SAT solver found no pattern, random blocks made all 22, and
  14 faults had no answer within the conflict limit (with 16 aborted faults of the first phase).

What remains weak, though no check fails on it:

* The clock schedule is asked of the tree relative to its own arrival, not to each macro's clock,
  and synthesis and placement do not see it. Only the repairs after the tree and the ECO's trim
  do. No check by pair holds the capture registers after their macros. On 1.4's layout they come
  at least 0.407 ns after their macro (``make capture-arrivals``), against 0.320 ns on 1.3's.
* The compact layout's static drop is about twice 1.3's (0.69% at 133 MHz and 0.82% at 160 MHz,
  within 1.6%), with its worst point at the west end of the passing bus's first stage, since the
  middle column's rails start 71 um from their first two-cut stack. The chip's share of the 2%
  budget was fixed at 0.8% in release 1.6, which the block's 0.96% at the workload leaves it.
* The east corridor between the map column and the die edge carries 21 to 23 of its 24 vertical
  tracks in the global route, and holds its whole overflow of 3 tracks. The detailed route cleared
  it. The slot leaves no area to widen it.
* The densest 100 um square of the compact layout, at the band's west end beside the west pins,
  holds 93% logic and no free site, so a metal-only fix there would find no room. Its decap is
  over 10%, and a spare group stands in its 200 um square.
* The outlines were judged at placement by the slack after the tree and its repair. The
  placement's own report, which times long nets before any timing repair, read -2.57 ns on 1.3's
  layout and -3.16 ns on 1.4's, and was not taken as the judge.
* The scan stitch may put a capture register at a chain's end, on a scan port's path, about
  0.27 ns above the mean arrival. Sign-off's clock check passes on this layout at both grades.
* The gate bench (``tb/pdc_gate_tb.sv``) runs on the RTL only. Sign-off's gate simulation runs the
  main bench alone, and in a netlist the bench would find no clock-gate cells by its probes. For 17
  of the 53 gates its per-cycle check compares the gated clock with the gate's own enable pin,
  which proves little. The bus and TAP groups are checked by totals over the workload, and the BIST
  status gate in one direction only. Up to release 1.2 it raced the core clock and failed at
  6.25 ns. Its drives now start on the core clock's grid.
* The luma port's gate (``u_port_gate``) runs in every idle cycle, because its enable is
  ``luma_ready``, which is high while the block waits.
* Gated register groups with a reset also open their gate while the reset is low, and rely on the
  removal check, which the capture mode now times from the reset ports as the tester drives them.
* Faults that ``test_mode`` holds or blocks (tied and blocked, 11,031 collapsed in r65) leave the
  coverage as untestable, the functional reset paths among them (review finding T4). The memory
  BIST run detects 419 of the 7,626 tied and 1,548 of the 3,405 blocked ones (r65), which the
  coverage figures do not count. The bench and the four-state reset check cover those paths.
* The pattern generator's model holds the scan path free of faults while loading and unloading.
  The chain-test patterns and the serial sample are what test the chains themselves. The STIL file
  has been read by no tester's tools, only by a scratch reader of our own on r42's patterns.
* The loop multiplexer sits on every macro read. At 160 MHz the worst read has 0.147 ns against
  the block's 0.097 ns (r42), about 0.25 ns less than without the loop.
* Two mutants survive (24 and 99, in the BIST engine). The tests that this list named are now extra
  benches (``tb/pdc_mbist_rerun_tb.sv``: runs aborted by ``rst_n`` and ``trst_n`` and run again, a
  ``trst_n`` sweep across a run's exit, and a fault at the last read of the last march element).
  They catch nine planted faults of the engine, collars and TAP, but not these two. Mutant 24
  changes ``done`` only when the TAP reset is seen in the core for five cycles or fewer, which a
  legal ``trst_n`` of 100 ns cannot give. Mutant 99 lowers ``A_BIST_EN`` four cycles early after the
  last read, which no output shows. Both were shown by out-of-rule or pin-level runs only.
* Power and IR rest on the kit's SRAM power values and on activity from a simulation without cell
  delays, so glitch power is left out. The macros' access power is counted per access and given to
  sign-off as a mean per macro type (``[power] macro_mw``), which spreads the busy map macro's
  1.39 mW over six macros in the static drop. Our window analysis with each macro's own figure
  gives 0.761% (VDD) at 133 MHz and 0.912% at 160 MHz, within the 0.96% share (run r52). The count
  charges a disabled port's clock edge the Liberty's small energy (up to 1.9 pJ), which the model,
  using one port at a time, may never spend.
* Sign-off's IR analysis ties each cell's supply pin to its Metal1 mesh by 1 mOhm, which shorts a
  rail under a wide cell. The droop's grid model reproduces it to pass its calibration. A model of
  plain rails reads the static drop 13% (VDD) and 32% (VSS) higher, which would bring 160 MHz near
  or over the block's 0.96% share, still within the specification's 1.6%. The droop's worst cases
  were solved on both models (234.4 and 210.9 mV on plain rails).
* The droop's pulses: the widths rest on four cells measured alone in ngspice with lumped loads;
  an output toggle's internal charge is capped at its Liberty arc energy, which leaves 124 of
  901 pC of ``func160_block1`` (504 of 1,839 pC of the scan flush) as a constant current; the glitch
  margin of 25% on multi-input logic is our judgement, not a measurement; arrivals are the late
  ones at the typical corner; pulses from before a window that land in it are left out. The
  windows are picked by a square's charge over a cycle, not by the charge near each clock edge at
  the nodes of highest resistance (review D10). The macros hold no supply capacitance, since the
  kit gives none.
* The tap charges per cycle for the chip take the harness's weighting of sign-off's instance
  powers, without the macros' counted access power (about 6 mW at 133 MHz).
* The kit's current-density limits hold for 11 years at 105 C. The Metal1 rails reach 66% of them
  at 160 MHz, which would be 114% to 132% of limits derated to 125 C by Black's equation with
  constants that the kit does not give. The chip's mission profile decides.
* RMS and peak currents of signal nets have no limit in the kit and are only reported. They take
  the slow corner's slew, so the peak is understated.
* Scan's power and drop are our own check (``make scan-power``), because the locked bench has no
  scan run that a sign-off configuration could use as its workload. The power-integrity scripts
  run in OpenROAD, since the router's program stopped on them (``tools/README.rst``).
* The memory-BIST windows come from the bench's ``mbist`` run, whose host also polls the status
  and restarts the run once, and the configurations sign off one element window found by our
  analysis of the marches and of the elements of three macros, not of all 84 elements. The
  element that they sign off, P4's down(r1,w0), was the worst on release 1.5's layout, and on the
  main line's it lies 0.005 points or less below the worst element found (run r66).
* A TAP reset shorter than the 100 ns that the interface asks for could end a BIST run with a
  wrong status or start it again. The rerun bench saw this in an out-of-rule copy.
* The threshold and latency bench (``tb/pdc_update_tb.sv``) uses one picture, in which every axis
  has index 7 and 8P/TOTAL = 2.41, so a torn threshold shows only where the mixed value changes
  that picture's verdict. That its writes land at every step of an axis's test rests on nine
  write spacings, an ``hclk`` that drifts against ``clk`` and about 3,000 writes a run, not on a
  measurement at the ports. KEEP is used only with an unchanged index, never at a distance of one.
  The latency runs hold ``vec_ready`` high, swap from a confident map to a flat one only, and do
  not cover a MAP_CODE read, a clear by BIST entry or a CTRL write in flight. A hysteresis read
  looks like the old fault at the ports, so the swap run judges only the 150 cycles on either side
  of the swap, which holds no hysteresis read at six lanes.
* The extra benches repeat the locked bench's clocks, port connections and bus tasks, because the
  locked bench can include no shared file.
* ``tb/pending`` holds the lock's one row ``*``, which names no check.

The weaknesses of releases 1.0 and 1.1 that belonged to the ECO are listed in the README at
release 1.1's record commit (5fbed29).


Not checked
===========

These were not run for release 1.7 (``runs/r50_r58_power_settled.rst`` and
``doc/power_grid.rst``, section What was not run):

* the 66 element windows of the other eleven macros
* the BIST entry and exit cycles
* glitch power, by a simulation with delays
* a droop analysis with the package and the chip's decap, or of two rails coupled
* the remedies of the droop as layout changes (they were tried on the model only)
* an analysis of the drop at 1.25 times the workload, which is scaled from the workload's drop
