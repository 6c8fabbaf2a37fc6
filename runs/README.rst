====
Runs
====

Each row is a run that decided something. Slack is at the slow corner (1.08 V, 125 C) with the
specification's uncertainty and 5% derate, in the functional mode unless the record says
otherwise. Placement figures use placement parasitics and ideal clocks. Overflow is the global
router's total. The record of each run gives its commit, the report lines and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - `r01 <r01_first_synthesis.rst>`_ first synthesis, four lanes
     - 290d255
     - synthesis
     - +0.16 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 0.44
   * - `r02 <r02_channel_congestion.rst>`_ first floorplan, four lanes
     - 83766b5 (flow as it stood)
     - global route
     - -2.05
     - -12.59
     - -0.23 (ideal clocks)
     - 15,858
     - not run
     - 0.44
   * - `r02 <r02_channel_congestion.rst>`_ fenced channels, four lanes
     - 83766b5
     - global route
     - -1.45
     - -7.37
     - -0.24 (ideal clocks)
     - 1,315
     - not run
     - 0.44
   * - `r03 <r03_six_lanes_placed.rst>`_ six lanes
     - 83766b5
     - global route
     - +0.597
     - 0
     - -0.388 (ideal clocks)
     - 697
     - not run
     - 0.48
   * - `r04 <r04_first_signoff.rst>`_ first route, whole sign-off
     - 60f656b (flow before its last fixes)
     - sign-off
     - -0.192
     - -0.253
     - +0.070
     - 240
     - 0 router, 12 density
     - 0.62
   * - `r05 <r05_second_signoff.rst>`_ whole flow by make, whole sign-off
     - 60f656b
     - sign-off
     - +0.175
     - 0
     - +0.112
     - 167
     - 0 router, 1 density (Activ)
     - 0.63
   * - `r06 <r06_final_signoff.rst>`_ final layout, whole sign-off
     - 39f5748
     - sign-off
     - +0.290
     - 0
     - +0.095
     - 1,005
     - 0 router, 1 density (Activ)
     - 0.63
   * - `r07 <r07_closure.rst>`_ decap filler, own test trees, wider channels
     - b049768
     - sign-off
     - +0.790
     - 0
     - +0.127
     - 34
     - 0 router, 0 deck
     - 0.64
   * - `r08 <r08_clean_signoff.rst>`_ clean make signoff, SIGNOFF PASS
     - 782cf0d
     - sign-off
     - +0.790
     - 0
     - +0.126
     - 34
     - 0 router, 0 deck
     - 0.64
   * - `r09 <r09_r10_release.rst>`_ record run on the r08 layout, SIGNOFF PASS
     - 782cf0d (record in 7378527)
     - sign-off
     - +0.790
     - 0
     - +0.126
     - 34
     - 0 router, 0 deck
     - 0.64
   * - `r10 <r09_r10_release.rst>`_ release run, release 1.0, SIGNOFF PASS
     - 7378527
     - release
     - +0.790
     - 0
     - +0.126
     - 34
     - 0 router, 0 deck
     - 0.64
   * - `r11 <eco1_runs.rst>`_ revision 2, ECO stage on the 1.0 database
     - 1bb5513
     - ECO route
     - +0.820 (flow's timing)
     - 0
     - +0.115 (flow's timing)
     - 1.0's
     - 0 router
     - 0.64
   * - `r12 <eco1_runs.rst>`_ revision 2, sign-off runs in the working tree
     - 6e890e4, then 1300fdf
     - sign-off
     - +0.790
     - 0
     - +0.126
     - 1.0's
     - 0 router, 0 deck (first layout)
     - 0.64
   * - `r13 <eco1_runs.rst>`_ clean make signoff of 1.0 and revision 2, SIGNOFF PASS for both
     - bf762b9
     - sign-off
     - +0.790
     - 0
     - +0.126
     - 34 (1.0)
     - 0 router, 0 deck
     - 0.64
   * - `r14 <eco1_runs.rst>`_ record run of revision 2, SIGNOFF PASS
     - bf762b9
     - sign-off
     - +0.790
     - 0
     - +0.126
     - 1.0's
     - 0 router, 0 deck
     - 0.64
   * - `r15 <eco1_runs.rst>`_ release run of revision 2, release 1.1
     - eaa3482
     - release
     - +0.790
     - 0
     - +0.126
     - 1.0's
     - 0 router, 0 deck (extra rules in r13, r14)
     - 0.64

   * - `r16 <r16_power_analysis.rst>`_ power of release 1.1 by unit and register group (power check only)
     - bf762b9
     - power, 54.78 mW
     - not run
     - not run
     - not run
     - 1.0's
     - not run
     - 0.64

   * - `r17 <r17_r19_release12.rst>`_ first gated layout of release 1.2, power 43.16 mW; one load miss
     - 44aa6e5 (before its row-start rewrite)
     - power, slack, electrical, clocks
     - +0.735
     - 0
     - +0.098
     - not kept
     - not run
     - not kept
   * - `r18 <r17_r19_release12.rst>`_ spares with flops, I13 stacks; outline and pins found moved
     - 105b1a7
     - thirteen layout checks
     - not kept
     - 0
     - not kept
     - not kept
     - not run
     - not kept
   * - `r19 <r17_r19_release12.rst>`_ final layout of release 1.2, partial record runs, 42.02 mW
     - c7f7123
     - sign-off without drc, lvs and the netlist checks
     - +0.615
     - 0
     - +0.103
     - 4 (global route)
     - 0 router
     - 0.62

   * - `r20 <r20_r22_release12.rst>`_ clean make signoff of release 1.2, SIGNOFF PASS
     - dae2102
     - sign-off
     - +0.615
     - 0
     - +0.103
     - 4 (global route)
     - 0 router, 0 deck (extra rules included)
     - 0.62
   * - `r21 <r20_r22_release12.rst>`_ release run of release 1.2, SIGNOFF PASS
     - dae2102
     - release
     - +0.615
     - 0
     - +0.103
     - r20's
     - 0 router, 0 deck
     - 0.62
   * - `r22 <r20_r22_release12.rst>`_ record run of release 1.2, SIGNOFF PASS
     - dae2102
     - sign-off
     - +0.615
     - 0
     - +0.103
     - r20's
     - 0 router, 0 deck
     - 0.62

   * - `r23 <r23_r24_analysis_160.rst>`_ release 1.2's layout timed at 6.25 ns (pdc160)
     - 5c4c1c7
     - sign-off timing
     - -0.598
     - -58.29
     - +0.103
     - r20's
     - not run
     - 0.62
   * - `r24 <r23_r24_analysis_160.rst>`_ release 1.2's RTL synthesized and placed at 6.25 ns
     - 5c4c1c7
     - global route
     - -0.298
     - -73.61
     - +0.126
     - 33
     - not run
     - not read
   * - `r25 <r25_split_capture.rst>`_ capture registers split by macro (dropped)
     - 5c4c1c7 and an RTL change
     - global route
     - -0.070
     - -0.156
     - +0.100
     - 632 (2,938 before the kept nets)
     - not run
     - not read
   * - `r26 <r26_r29_release13.rst>`_ late capture clock, sign-off of pdc and pdc160, SIGNOFF FAIL on Metal2 density
     - 47d3668
     - sign-off
     - +1.102 (133 MHz), +0.006 (160 MHz)
     - 0
     - +0.086
     - 11
     - 0 router; density deck: 1 window
     - 0.64
   * - `r27 <r26_r29_release13.rst>`_ Metal2 fill nearer the wires, sign-off of both with --record
     - acf15ca
     - sign-off
     - +1.102 (133 MHz), +0.006 (160 MHz)
     - 0
     - +0.086
     - 11
     - 0 router, 0 deck
     - 0.64
   * - `r28 <r26_r29_release13.rst>`_ clean release runs of both from a fresh clone, without the lock (not the release)
     - 7d2c3bc
     - sign-off
     - +1.102 (133 MHz), +0.006 (160 MHz)
     - 0
     - +0.086
     - 11
     - 0 router, 0 deck
     - 0.64
   * - `r29 <r26_r29_release13.rst>`_ clean release runs of both from a fresh clone: release 1.3
     - 7d2c3bc
     - sign-off
     - +1.102 (133 MHz), +0.006 (160 MHz)
     - 0
     - +0.086
     - 11
     - 0 router, 0 deck
     - 0.64
   * - `r30 <r30_r39_compact_outline.rst>`_ 1.3's layout measured, slot goal fails on it
     - 85a0ee6
     - sign-off (placement, goals)
     - as r27
     - 0
     - as r27
     - 11
     - as r27
     - 0.64
   * - `r31 <r30_r39_compact_outline.rst>`_ compact outline, channels 84 and 96 um
     - working tree before 3dd5fb3
     - global route
     - +0.102 (160 MHz, after repair)
     - 0
     - not judged
     - 20
     - not run
     - not measured
   * - `r32 <r30_r39_compact_outline.rst>`_ projection channels at 80 um
     - working tree before 3dd5fb3
     - global route
     - -0.296 (160 MHz, after repair)
     - 0
     - not judged
     - 209
     - not run
     - not measured
   * - `r33 <r30_r39_compact_outline.rst>`_ placement density 0.65
     - working tree before 3dd5fb3
     - global route
     - +0.126 (160 MHz, after repair)
     - 0
     - not judged
     - 35
     - not run
     - not measured
   * - `r34 <r30_r39_compact_outline.rst>`_ two-row corridors, band 161.5 um
     - working tree before 3dd5fb3
     - global route
     - +0.013 (160 MHz, after repair)
     - 0
     - not judged
     - 24
     - not run
     - not measured
   * - `r35 <r30_r39_compact_outline.rst>`_ TopMetal1 phase from the projection column
     - working tree before 3dd5fb3
     - global route
     - +0.046 (160 MHz, after repair)
     - 0
     - not judged
     - 16
     - not run
     - not measured
   * - `r36 <r30_r39_compact_outline.rst>`_ two-cut rail stacks: the layout of release 1.4
     - 3dd5fb3
     - global route, then routed
     - +0.241 (160 MHz, after repair)
     - 0
     - not judged
     - 3
     - 0 router
     - 0.63
   * - `r37 <r30_r39_compact_outline.rst>`_ first sign-off of the r36 layout, SIGNOFF FAIL on Metal3 global density
     - 3dd5fb3 (views and taps uncommitted)
     - sign-off
     - +1.203 (133 MHz), +0.179 (160 MHz)
     - 0
     - +0.087
     - 3
     - 0 router; density deck: M3.j 34.76%
     - 0.63
   * - `r38 <r30_r39_compact_outline.rst>`_ Metal3 fill nearer the wires, sign-off of both with --record
     - d57492f
     - sign-off
     - +1.203 (133 MHz), +0.179 (160 MHz)
     - 0
     - +0.087
     - 3
     - 0 router, 0 deck
     - 0.63
   * - `r39 <r30_r39_compact_outline.rst>`_ clean release runs of both from a fresh clone: release 1.4
     - 319cc8c
     - sign-off
     - +1.203 (133 MHz), +0.179 (160 MHz)
     - 0
     - +0.087
     - 3
     - 0 router, 0 deck
     - 0.63
   * - `r40 <r40_r46_production_test.rst>`_ first stuck-at grading, 1.4's netlist: 88.88% test coverage
     - 7b19c6d (1.4's layout)
     - pattern generation
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.63
   * - `r41 <r40_r46_production_test.rst>`_ wide test loop (write data, mask, address, controls)
     - working tree before 37ac3bd
     - global route, stopped
     - -0.083 (160 MHz, after repair)
     - not judged
     - not judged
     - 2,178
     - not run
     - not measured
   * - `r42 <r40_r46_production_test.rst>`_ test loop of write data and address: the layout of release 1.5
     - 37ac3bd
     - routed, slack sign-off, patterns
     - +1.310 (133 MHz), +0.097 (160 MHz)
     - 0
     - +0.029
     - 81
     - 0 router
     - 0.64
   * - `r43 <r40_r46_production_test.rst>`_ sign-off of both with the capture mode, with --record, SIGNOFF FAIL on Metal2 global density
     - 146e030
     - sign-off, patterns
     - +1.310 (133 MHz), +0.097 (160 MHz)
     - 0
     - +0.029
     - 81
     - 0 router; density deck: M2.j 34.78%
     - 0.64
   * - `r44 <r40_r46_production_test.rst>`_ record runs of both after the Metal2 fill change, stopped (models not written again, pdc out of memory)
     - e1f9519
     - sign-off, stopped
     - not read
     - not read
     - not read
     - 81
     - not finished
     - 0.64
   * - `r45 <r40_r46_production_test.rst>`_ release runs from a fresh clone beside r44, stopped (models not written again)
     - e1f9519
     - sign-off, stopped
     - not read
     - not read
     - not read
     - 81
     - not finished
     - 0.64
   * - `r46 <r40_r46_production_test.rst>`_ clean release runs of both and make atpg from a fresh clone: release 1.5
     - eea857a
     - sign-off, patterns
     - +1.310 (133 MHz), +0.097 (160 MHz)
     - 0
     - +0.029
     - 81
     - 0 router, 0 deck
     - 0.64
   * - `r47 <r47_r49_power_integrity.rst>`_ power-integrity checks on r46's sign-off folders: EM passes, droop estimate fails
     - 2bb455b
     - own checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.64
   * - `r48 <r47_r49_power_integrity.rst>`_ record runs: pdc and pdc160 (lock failed on a case README), pdc_mbist and pdc160_mbist
     - 2bb455b
     - sign-off
     - +1.310 (133 MHz), +0.097 (160 MHz)
     - 0
     - +0.029
     - 81
     - 0 router, 0 deck
     - 0.64
   * - `r49 <r47_r49_power_integrity.rst>`_ clean release runs of the four configurations, the own and power checks and make atpg from a fresh clone: release 1.6
     - 3f5ad4f
     - sign-off, power checks, patterns
     - +1.310 (133 MHz), +0.097 (160 MHz)
     - 0
     - +0.029
     - 81
     - 0 router, 0 deck
     - 0.64
   * - `r50 <r50_r58_power_settled.rst>`_ SRAM macros' access power counted per access on the workload, BIST and scan windows, and release 1.1's RTL
     - b7784a6
     - own checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.64
   * - `r51 <r50_r58_power_settled.rst>`_ sign-off power, IR and goals with the macro_mw keys on pdc and pdc160
     - b7784a6
     - sign-off, partial
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.64
   * - `r52 <r50_r58_power_settled.rst>`_ window analysis with each macro's own counted gap
     - b7784a6
     - own checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.64
   * - `r53 <r50_r58_power_settled.rst>`_ DC calibration of the grid model against the four configurations' static drop
     - 51578a8
     - own checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.64
   * - `r54 <r50_r58_power_settled.rst>`_ record runs of the four configurations with the counted access power
     - b7784a6
     - sign-off
     - +1.310 (133 MHz), +0.097 (160 MHz)
     - 0
     - +0.029
     - 81
     - 0 router, 0 deck
     - 0.64
   * - `r55 <r50_r58_power_settled.rst>`_ droop in time: all 295 windows on both rails, and the sensitivities
     - 51578a8
     - own checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.64
   * - `r56 <r50_r58_power_settled.rst>`_ droop remedies tried on the worst windows: decap in fillers, stacks, clock schedule
     - 51578a8
     - own checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.64
   * - `r57 <r50_r58_power_settled.rst>`_ clean release runs of the four configurations from a fresh clone, then the own and power checks and make atpg on its build
     - 54d59c6, d5e23c9
     - sign-off, power checks, patterns
     - +1.310 (133 MHz), +0.097 (160 MHz)
     - 0
     - +0.029
     - 81
     - 0 router, 0 deck
     - 0.64
   * - `r58 <r50_r58_power_settled.rst>`_ clean release runs of the four configurations from a fresh clone of the fixed line: release 1.7
     - c4ee288
     - sign-off
     - +1.310 (133 MHz), +0.097 (160 MHz)
     - 0
     - +0.029
     - 81
     - 0 router, 0 deck
     - 0.64
   * - `r59 <r59_r60_production_test.rst>`_ fresh clone, release 1.5's layout byte for byte, sign-off of the four configurations and the power checks
     - 726ab68
     - sign-off, power checks
     - +1.310 (133 MHz), +0.097 (160 MHz)
     - 0
     - +0.029
     - 81
     - 0 router, 0 deck
     - 0.64
   * - `r60 <r59_r60_production_test.rst>`_ patterns with one-clock captures and the memory-BIST fault simulation on r58's netlist
     - 84e8add
     - patterns
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.64
   * - `r61 <r61_r66_threshold_swap.rst>`_ release 1.5's layout rebuilt on this machine, stopped after the layout
     - d36480c
     - layout
     - not run
     - not run
     - not run
     - 81
     - 0 router
     - 0.64
   * - `r62 <r61_r66_threshold_swap.rst>`_ first layout of the threshold and swap mend, record runs of both grades: 133 MHz power over its goal
     - 39e5703
     - sign-off
     - +1.202 (133 MHz), +0.144 (160 MHz)
     - 0
     - +0.096
     - 23
     - 0 router, 0 deck
     - 0.65
   * - `r63 <r61_r66_threshold_swap.rst>`_ two settings of the clock tree builder, power, slack and clock checks
     - 39e5703
     - power and timing checks
     - +1.191 (133 MHz), +0.148 (160 MHz)
     - 0
     - +0.105
     - 21
     - 0 router
     - 0.64
   * - `r64 <r61_r66_threshold_swap.rst>`_ layout with the 0.6 ns skew bound, record runs of the four configurations and the own checks
     - 898f448
     - sign-off
     - +1.191 (133 MHz), +0.148 (160 MHz)
     - 0
     - +0.105
     - 21
     - 0 router, 0 deck
     - 0.64
   * - `r65 <r61_r66_threshold_swap.rst>`_ patterns and memory-BIST fault simulation on r64's netlist
     - 898f448
     - patterns
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.64
   * - `r66 <r61_r66_threshold_swap.rst>`_ power-integrity checks on r64's layout
     - 898f448
     - power checks
     - not run
     - not run
     - not run
     - not run
     - not run
     - 0.64

The timing models that ``make handoff`` wrote from the r08 layout are compared with the routed
block in `r08_handoff.rst <r08_handoff.rst>`_. ``signoff.csv`` holds the main figures of the last
``signoff run --record`` of each configuration (the four of the main line from r64, ``pdc_eco1`` of
release 1.1 from r12 and r14), which later runs are compared with. The models of release 1.2 are compared
with the block in `r19_handoff.rst <r19_handoff.rst>`_, those of release 1.3 in
`r26_handoff.rst <r26_handoff.rst>`_, those of release 1.4 with the block and with 1.3's in
`r38_handoff.rst <r38_handoff.rst>`_. Revision 2's runs r11 to r15 and its plan are in
`eco1_runs.rst <eco1_runs.rst>`_ and `eco1_plan.rst <eco1_plan.rst>`_.
