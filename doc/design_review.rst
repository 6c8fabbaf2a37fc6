=============
Design review
=============

The plan was reviewed twice against the requirements, and its power section
of release 1.2, its speed-grade section of release 1.3, its compact outline of release 1.4,
its production test of release 1.5 and its power-integrity methods of release 1.6
once more, each time by working
concrete cases through it. Every finding below is a case that failed on the
plan as it then stood, with its severity, the change made to the plan (or the
reason for none), and the bench run or check that covers it. Faults that the
implementation turned up later are listed the same way in the last table.

Bench runs are named by their ``+test`` argument in ``tb/pdc_tb.sv``. The
sign-off command runs all eleven on the RTL, and again on the synthesized and
the final netlist from three random start states and from all ones (its gate
simulation), so a bench run passes in a run only when all of these do. Layout
and sign-off runs are named as in ``runs/``.

One more run, ``+test=coupling``, has a bench of its own (``tb/pdc_mbist_fault_tb.sv``),
because it reaches inside the design. It places a coupling fault in the model of macro P6,
marches all fourteen macros through the TAP, and passes only when MBIST_STATUS reads 0x4040
(done, P6 failed). March C- finds that fault only while element 3 runs downwards. Sign-off runs it
on the RTL for coverage and mutants, and not at gate level.

The last column names the newest run in ``runs/`` in which the cover passed.
It is the only column that a later run changes. When a closure run (r07 on)
passes the same bench run or check, we put its name there. A row whose cover
was not repeated in that run keeps the older name, so an old name shows what
has not been checked again. Where part of a finding has no cover, the cover
column says so.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 25 21 9

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - 1
     - ``vec_ready`` falls while ``cand_ready`` is registered and the whole
       pipeline stalls on ``vec_ready``. The candidate taken on the next edge
       has nowhere to go and is lost. A combinational ``cand_ready`` would
       leave 7.5 - 3.4 - 3.4 - 0.225 = 0.475 ns from pin to pin, too little.
     - serious
     - A two-entry skid buffer at each constrainer port, bypassed when empty.
       ``cand_ready`` is a register and ``vec_ready`` enables only the
       output stage.
     - ``+test=stalls``, ``+test=constrainer`` (random and bursty
       ``vec_ready`` with candidates every cycle)
     - r10
   * - 2
     - One map capture register per pair. A stalled candidate's word is
       overwritten by a hysteresis or register read of the same macro, or the
       pair mux flips at a swap between read and capture, and the candidate
       takes another region's code.
     - serious
     - Two capture registers per map pair (constrainer, other readers), each
       loaded in the cycle after its own read, with the map select
       registered alongside the read.
     - ``+test=stalls``, which fails unless candidates are in flight while
       a swap is due
     - r10
   * - 3
     - After reset or BIST, the first frame's hysteresis reads a map that was
       never written. Its power-up contents or the march's last background
       (0xFFF, a confident period) shape the codes of frame 1.
     - serious
     - A map-valid flag, cleared by reset, BIST and abort, under which every
       previous code counts as no period. An index of 0 with its conf bit set
       is never confident.
     - ``+test=frames`` (first frames from power-up contents, and both maps
       filled with confident codes before a core reset), also in the gate
       simulation from random starts
     - r10
   * - 4
     - A reset of one clock domain alone. A core reset clears the
       acknowledge toggle and the last AHB access is replayed, an AHB reset
       clears write data that the core is still sampling, and thresholds
       kept in both domains disagree.
     - serious
     - All registers in the core domain, the AHB side only a bus interface.
       Both ends of each crossing restart at idle when either side is reset.
     - ``+test=reset_core``, ``+test=reset_ahb``, ``+test=reset_tap``, and
       the crossings check of sign-off (reset and handshake crossings)
     - r10
   * - 5
     - An early ``luma_sof`` leaves a region row half accumulated. The
       spectrum engine waits for it forever or skips it, and two rows later
       the bank is never released, so ``luma_ready`` stays low. BIST or a
       core reset in mid-row does the same.
     - serious
     - A cut-short row releases its bank, discards its sums and does not
       advance R. Beats are dropped until ``luma_sof``, and surplus lines are
       dropped and counted.
     - ``+test=sof``, with BIST in mid-frame in ``+test=mbist`` and a core
       reset in mid-frame in ``+test=reset_core``
     - r10
   * - 6
     - One period for both axes. An 8 by 12 pixel grid coded with one period
       of 32 quarter pixels moves y from 0 to 32 for a prediction of 44,
       which is not an alias of 0.
     - serious
     - A conf bit and a 5-bit half-bin index for each axis in the 12-bit
       code. The divide by the period becomes a multiply by (n+1)/256.
     - ``+test=constrainer`` (case ``constrainer_grid``, 8-pixel bars
       across and 12-pixel bars down)
     - r10
   * - 7
     - Every wire of a macro pair enters its channel from the ends. A map
       pair with BIST data and masks routed in needs about 354 wires against
       about 284 tracks in a 60 um channel, before the straps.
     - serious
     - 80 um channels, with the BIST collar and the write masks built inside
       the channel from a few control wires, about 180 wires a pair.
     - global-route congestion map of the first placement (runs r02, r03).
       r03: no overflow in the projection channels, 24 to 55 gcells at
       the map channel mouths. r05: the routed design has 0 router
       markers and 0 antenna violations, and sign-off's routing check
       passes. r06: the same with an overflow of 1,005 tracks at global
       route, after the scan and test-mode nets were buffered.
     - r10
   * - 8
     - Memory BIST on all fourteen macros at once draws far more than the
       functional peak the grid is sized for, and one capture register per
       pair cannot compare both macros of a pair in one cycle.
     - serious
     - The march runs on one macro at a time and is compared in each pair's
       collar into a sticky fail flag.
     - ``+test=mbist``, also on the final netlist. The march of all
       fourteen macros must take at least 14 x 2,560 cycles, which shows
       that the macros run one after another. Not covered: the power of the
       march itself is never measured, because the power and IR runs use
       the workload window only.
     - r10
   * - 9
     - A block outside the programmed picture reads the code of another
       region (block (10, 170) lands on region (6, 5)), a small test frame
       leaves words unwritten, and more than 80 regions a row overrun the
       column-sum area.
     - moderate
     - Blocks outside the picture pass unchanged without a map read.
       Geometry is clamped to 1 to 80 and 1 to 45 and takes effect at
       ``luma_sof``.
     - ``+test=edges``, ``+test=frames``
     - r10
   * - 10
     - Four pairs with 60 um channels and a fixed 400 um band need 1,590 um
       against a core of about 1,600 um, and the default macro halo of 40 um
       would fill the channels.
     - moderate
     - The band takes the rest of the height, at least 200 um, and holds
       only the pins, the luma port and the accumulator. Halos are set by the
       floorplan script. The column fits any core from 1.49 mm up.
     - floorplan check script in CI (``scripts/check_floorplan.tcl``).
       r07: every item passes, with channels of 88 and 100 um and 269 um
       of rows in the west band.
     - r07
   * - 11
     - A cell limit of 60,000 lets a netlist of 90,000 cells through the size
       check.
     - moderate
     - None to the limit. The count is an estimate that synthesis settings
       alone move by half, and the sizing rule with the per-unit count holds
       the size.
     - per-unit cell table of the first synthesis (r01, 30,836 cells at
       six lanes), and the size check of sign-off (r06, 29,107 cells
       without buffers and ties, against 60,000 planned)
     - r10
   * - 12
     - The unit table's sum was not stated, five lanes gain no cycle over
       four, and the 3,400 hold buffers on the macro inputs were counted
       nowhere.
     - moderate
     - The plan states the sum, allows 3, 4 or 6 lanes, and counts the hold
       buffers separately in the channel area.
     - per-unit cell table of the first synthesis (r01). Not covered: no
       run records the hold buffers on their own. The final DEF of r08
       holds 1,145 cells of the hold repair (instances whose leaf names
       start with ``hold``), against the plan's 3,400.
     - r08
   * - 13
     - The macro's timing model has no check on A_BIST_EN, so a net from a
       central engine to a macro 1.9 mm away is never held to the idle
       cycles that protect the switch.
     - minor
     - A_BIST_EN is driven from a register in each pair's collar.
     - mbist-mode timing of the collar paths (run r05). The worst
       memory-BIST setup slack at the slow corner is +0.175 ns, on a
       fetch path, and no collar-to-macro path is among the 25 worst;
       hold at the fast corner is +0.112 ns. r06: worst memory-BIST setup
       +0.290 ns on the same fetch path, and the collar-to-macro paths have
       at least +2.861 ns of setup at the slow corner and +0.115 ns of hold
       at the fast one. A_BIST_EN itself has no check in the timing model,
       so the idle cycles around its change rest on the collar register.
     - r10
   * - 14
     - With two banks a row's spectrum must end while the next row
       accumulates, so the 720p60 budget is 592 cycles a region, not 617.
     - minor
     - The plan states 592 as its own bound, and the measured figure is
       still held to the limit of 617.
     - ``+test=workload``, 227 cycles (``FIGURE region_cycles``)
     - r10

The review also recomputed these and found them sound: the projection address
map (240 of 256 words) and the lifetimes of the row-sum areas, the
accumulator's three of four macro cycles, the map layout (720 of 768 words),
the 720p rates, the SRAM read path into a channel register, the passing bus
budgets, the column widths, the IR conversion to 1.6%, and the clock and port
figures of the limits.


Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 25 21 9

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - 1
     - The window's mean leaks into bin 1. Vertical bars of luma 100 and 160,
       four pixels each, read m_1 = 33.9 M against m_4 = 10.9 M, so an
       8-pixel period is reported as 32 pixels, and a flat grey region looks
       periodic.
     - serious
     - 508 x SUM of the unweighted samples is added to re_1, which removes
       the mean exactly for the exact tables. A flat region now leaves at
       most 6% of the ENTER magnitude.
     - ``+test=frames`` (case ``bars_100_160``, the bars next to flat
       grey, against the model), and the constant-window check of
       ``model/check_model.py``
     - r10
   * - 2
     - Periods in whole quarter pixels. For n = 27 (9.14 quarter pixels)
       and d = 640, k = 70 and a period of 9 move the vector by 630, ten
       quarter pixels short of the prediction and more than a period off.
     - serious
     - P_n with 10 fraction bits, k x P_n rounded once to a quarter pixel,
       and ties rounded upward in both steps. The example now gives v' = u.
     - ``+test=constrainer``, ``+test=edges``. The example itself (n = 27,
       d = 640) is checked only by ``model/check_model.py``, which passes
       but is run by hand, not by make, CI or sign-off.
     - r10
   * - 3
     - A crossing end takes the other domain's reset asynchronously. An AHB
       reset just before a ``clk`` edge clears the write strobe and data that
       the core is capturing, and a threshold going from 0x0FF to 0x100 can
       become 0x000 or 0x1FF.
     - serious
     - The other domain's reset is synchronized on assertion too and applied
       as a synchronous clear. Payload registers have no reset and are held
       until the receiving end is idle.
     - ``+test=reset_ahb``, ``+test=reset_core``, and the crossings check
       of sign-off
     - r10
   * - 4
     - A write issued in the first ``hclk`` cycle after ``hresetn`` rises is
       accepted by the fabric while the bus interface is still held by its
       reset synchronizer, and is silently lost.
     - serious
     - ``hresetn`` is used directly, since the fabric releases it
       synchronously, and its release is timed as a recovery check.
     - ``+test=reset_ahb`` (the access after release is presented in the
       first ``hclk`` cycle), and sign-off timing. r06: recovery from
       ``hresetn`` +3.840 ns at the slow corner, removal +0.254 ns at the
       fast corner.
     - r10
   * - 5
     - Candidates A and B read different words of one map pair on
       consecutive cycles. A stalls in the capture stage, B's word lands in
       the capture register, and A is constrained with B's code.
     - serious
     - The held candidate's own 12-bit code is saved before the newer word
       lands, and words are used in order.
     - ``+test=stalls``
     - r10
   * - 6
     - After two frames at 10 by 5 regions, software programs 80 by 45.
       Map-valid stays set, so a candidate in region (20, 40) reads word 328,
       which no frame has written, and the hysteresis read uses it too.
     - serious
     - The picture size is stored with each completed map, and a region
       outside it has no period for the constrainer, the hysteresis read and
       MAP_CODE.
     - ``+test=frames``, ``+test=edges`` (regions beyond the stored size
       read code 0, and blocks beyond it pass unchanged until the larger
       frame completes)
     - r10


Found during implementation
===========================

I1 was found in the reference model before the RTL. The others came from the
layout and sign-off runs, and each is told in the record of its run.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 25 21 9

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - I1
     - The half-bin step at a neighbour of P/2. A Hann window gives an
       on-bin tone neighbours of exactly P/2, and the rounded tables put
       them 0.3 to 0.6% over it. The 0/255 picket fence and the 100/160
       bars (8-pixel period, n = 7) came out as n = 6 or 8, so the
       constrainer would snap vectors to 36.6 or 28.4 quarter pixels instead
       of 32. Found by the reference model's own check of a bin-4 tone.
     - serious
     - The step moves to a neighbour above 5/7 of the peak, the ratio at a
       quarter-bin offset (7b > 5P).
     - ``model/check_model.py`` (bin-4 tone, run by hand, not by make or
       CI), ``+test=workload``, ``+test=frames``
     - r10
   * - I2
     - The placer takes a wire across a macro as short, although nothing
       below Metal5 crosses one. It pulled each pair's logic into the
       neighbouring channel and let other logic fill the channels, so 350
       to 960 nets crossed the mouths of the middle channels and global
       route overflowed 15,858 tracks (r02).
     - serious
     - Each pair's own logic is fenced into its channel during global
       placement, the capture registers are placed first next to their
       pins, and halos are 10 um.
     - global route of r02 (1,315 tracks) and r03, detailed route of r05
       and r06 (0 markers)
     - r10
   * - I3
     - Repair buffered every macro read-data net in vain against the
       capacitance limit of ``A_DOUT`` (r02).
     - moderate
     - The read-data nets are kept out of repair.
     - electrical check of sign-off. r06: 28 of 28 items pass, and the
       largest ``A_DOUT`` load is 32.1 fF at the typical corner. Note that
       the limit is 0.064 pF (64 fF) in the macro's Liberty, not the
       6.4e-14 pF of the r02 record.
     - r10
   * - I4
     - The four-lane placement put 155 register and 139 peak-picker cells
       in the M1/M4 map channel, whose wires all leave through its west
       end. Detailed route stopped with 8,627 markers, 94% of them at that
       mouth (r04).
     - serious
     - The back end moved to the six-lane placement of r03, which routes.
       The four-lane placement was not mended, since ``LANES`` is 6.
     - detailed route of r04 on six lanes, r05 and r06 (0 markers, 0
       antenna violations)
     - r10
   * - I5
     - The ECO stage timed the routed design without its wires. It padded
       hold on the long BIST broadcast nets and left their slew alone, so
       sign-off found setup at -0.192 ns (``u_mbist/bist_addr[6]`` to a
       projection collar), 130 slew and 88 load misses (r04).
     - serious
     - The ECO extracts for timing, repairs slew and load with a 20%
       margin, and repairs setup to 0.6 ns, because sign-off times the slow
       corner with 1.12 times the extracted capacitance.
     - slack and electrical checks of sign-off, r04 after the fix
       (+0.046 ns, no misses), r05 (+0.175 ns) and r06 (+0.290 ns)
     - r10
   * - I6
     - The platform's fill shapes reach only 28.5 to 33.4% on Metal1 to
       Metal4, against the kit's global minimum of 35% (r04).
     - serious
     - ``flow/fill.json`` fills with shapes of 5, 3, 2 and 1 um, 0.6 um
       apart, which reach 36.1 to 51.4% on Metal1 to Metal5.
     - DRC of sign-off, where every metal density rule passes in r05 and
       r06
     - r10
   * - I7
     - 15 AHB inputs are never read and were not listed, so the structure
       check of sign-off failed (r04).
     - minor
     - They are listed under ``[[allow]]`` with the reason.
     - structure check of sign-off, 15 listed and 0 unlisted unread
       inputs in r06
     - r10
   * - I8
     - The tck chain ended on the falling-edge ``tdo`` flop and shifted in
       98 cycles for 99 flops, so the scan shift check failed (r04).
     - serious
     - Falling-edge flops start their chain.
     - scan shift simulation of ``scripts/scan_shift/`` through all eight
       chains in 1,612 cycles, and the chain checks of
       ``scripts/check_targets.tcl``, in r05 and r06
     - r10
   * - I9
     - The global Activ density of the filled GDS is 32.8% against the
       kit's 35% (rule AFil.g). Metal fill adds no Activ, the kit's Activ
       filler fits in no row, and fill cells carry only 29% (r05, r06).
     - serious
     - Every free site takes decap (42% Activ) in place of a fill cell
       before routing, with a gap of ten sites after every four cells in
       squares with logic. The density is measured on the GDS by
       ``scripts/activ_density.py``.
     - DRC of sign-off. r07: 37.06% by the script, and the deck passes,
       density included.
     - r10
   * - I10
     - Repair built the ``scan_en`` tree as 1,131 buffers strung along the
       net, and the global route reached detailed routing with 1,005
       tracks of overflow (r06).
     - moderate
     - The stitch stage builds its own trees for ``scan_en`` and
       ``test_mode`` by location, fanout at most 8, 733 buffers for 4,959
       loads.
     - stitch stage's fanout check, scan shift run and the electrical
       check of sign-off. r07: overflow 463 after this change alone.
     - r10
   * - I11
     - At 80 um the channels' open ends overflowed the global route by up
       to a fifth of their horizontal tracks (map channels) and a tenth
       (projection channels), because every wire of a pair leaves by
       that end (r06, r07).
     - moderate
     - The map channels are 100 um and the projection channels 88 um.
     - floorplan check and the global route of the layout. r07: 34 tracks
       of overflow, at most one in any gcell, and 0 markers after detailed
       routing.
     - r10
   * - I12
     - An address input of map macro M0 missed its slew limit at sign-off
       (0.619 ns against 0.595 ns), driven by an ``o21ai_1`` over a long
       wire that repair had left alone (r07).
     - moderate
     - The ECO gives every macro input that reaches four fifths of its
       slew limit a buffer beside the pin.
     - electrical check of sign-off, 28 of 28 items.
     - r10
   * - I13
     - Four Metal1 rails beside the projection macros, the outermost
       full-width rail on the band's and the core's side of a macro, have
       no via stack over the macro column (about 640 um). They are fed
       along Metal1 from the middle column alone and hold the worst
       static drop, 4.90 mV on VDD and 4.45 mV on VSS (r08). The grid
       stage warns about them.
     - minor
     - None in releases 1.0 and 1.1, where the drop passed (0.41% against
       1.6%). In release 1.2 the macro grid's halo stops 0.5 um short of the
       macros' placement halo above and below them, which gives the four
       rails 32 via stacks and changes no other supply shape. The grid stage
       no longer warns.
     - IR check of sign-off, 2 of 2 items; grid check, 7 of 7.
     - r20
   * - I14
     - The plan put a flop into every spare group, but the flow places a
       tie cell, NAND2, NOR2, inverter, buffer, AND-OR-invert and mux and
       no flop. A metal-only ECO can therefore change logic but never add a
       register. Found while planning revision 2, which needs none.
     - minor
     - In release 1.2 every spare group holds a ``sg13g2_dfrbp_1`` as well,
       with its clock, data and reset on the group's tie net and on no chain,
       placed after the clock tree. ``doc/spares_decap.rst`` lists the flop
       of each group.
     - ``scripts/check_targets.tcl`` (spare share, squares and a flop in
       every group), the spare tables of ``doc/spares_decap.rst``
     - r20
   * - I15
     - Revision 2's CONSTRAIN_EN reset of 0 can't come from a flop reset in
       the metal layers: the kit's flops reset to 0 only, and 1.0 kept the
       inverse of the bit. A first reading of the change as a new reset
       value would have needed a new cell.
     - minor
     - The ECO turns the flop's storage round with two spare inverters, one
       before D and one after Q, so the flop holds the bit and resets it to
       0 (``runs/eco1_plan.rst``).
     - ``+test=registers``, ``+test=constrainer`` and ``+test=reset_core``
       of revision 2's bench, equivalence of the ECO netlist in sign-off
     - r12


Power review (release 1.2)
==========================

The power section of the plan and its RTL (53 clock gates and the held
pipeline stages) were reviewed once, by working cases through the RTL and the
routed layout of the first gated netlist (run r17). Each enable was compared
with the old load condition of its group, every enable was forced to 1 and to
0 in turn under both locked benches, and the enables, the reset release and
``scan_en`` were timed on the routed database. No case was found in which a
gate stops a group that must load, in any mode or under any reset. The
enables meet their checks on the routed layout of r17 with at least
+1.405 ns of setup (``u_ctrl_regs.u_read_gate``, slow corner) and +0.338 ns
of hold, and the reset removal at the gated groups with +0.431 ns. Scan
capture is not a timed mode of the constraints, so the enables were timed in
the functional and BIST modes only, and a tester's release of ``rst_n`` in
test mode was not checked against the gated groups.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 25 21 9

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - P1
     - An enable held at 1 is invisible at the ports for 26 of the 53 new gates. With the
       ``GATE`` pin of ``u_peak_pick.u_abs_gate`` forced high, the abs stage loads in every
       cycle as it did in 1.1, and all eleven runs of the main bench and ``+test=coupling``
       still pass. The same holds for ``u_luma_if`` port and beat, ``u_proj_acc`` stage 1 and
       column, the four ``u_acc_capture_gate``, all seven collar ``u_capture_gate``,
       ``u_peak_pick`` split, magnitude, sum and code, ``u_ctrl_regs`` access and window,
       ``u_mbist`` selected and status, ``u_ahb_if.u_payload_gate`` and
       ``u_jtag_tap.u_mask_gate``. By the plan's own estimate these gates carry about 7.0 mW
       of the 11.33 mW, so an enable stuck at 1 there could cost most of the margin to
       43.8 mW without any check failing. The gate list expects the mutant tool to replace such
       mutants as proved, but the idle-pin proof did not finish on this design before, and
       the issue asks for an extra bench instead. Neither the plan nor the gate list
       describes such a bench.
     - moderate
     - The gate bench (``tb/pdc_gate_tb.sv``, ``+test=gates``, an extra bench of sign-off)
       is the cover, and the plan's section on checking the gates describes it. With each of
       the 26 enables forced to 1 it fails, naming that gate, in all 26 cases.
     - Review runs: each new gate forced to 1 in turn, every run of both locked benches in
       the simulator (seed 1, 7.5 ns), 26 pass. The same 26 mutants under the gate bench, all
       26 caught (with the rewrite of P6, see there).
     - r20
   * - P2
     - The plan's derivation does not give its own table. It says a flop costs 21 fJ a clock
       edge, which is 2.8 uW at 133 MHz, plus a third for the leaf buffer. That would be
       3.7 uW a flop, or at most 6.8 mW for all 1,810 gated flops even if none ever loaded,
       well short of 11.33 mW. The table actually uses the 5.6 uW a flop of run r16 (21 fJ on
       each of the two clock transitions of a cycle). For example, the 384 collar capture
       flops give 2.15 mW of clock pins and 0.70 mW of leaf buffers in r16, which is the
       2.84 mW in the table. The operand-isolation paragraph also credits 1.93 mW to the
       held stages, while the same figures give 1.91 mW without the threshold sum and
       2.17 mW with it. The gate list, for its part, speaks of five valid groups and marks
       seven.
     - minor
     - The plan now gives 5.6 uW a flop (r16), the leaf share as about a third of that,
       and the held stages' share with the sum included (2.17 mW). The total 11.33 mW and
       the margin of 0.35 mW stand.
     - Review check: the table recomputed from the group figures of r16, unit by unit
       (sum 11.35 mW against 11.33 mW, within rounding).
     - r16
   * - P3
     - The tree below each gate is about twice what the plan allows for. The plan puts the
       gate two buffer delays (0.2 to 0.4 ns) ahead of its flops. On the routed layout a new
       ``clk`` gate sees the edge 0.41 to 0.76 ns before its flops (for example
       ``u_proj_acc.u_stage2_gate`` at 1.175 ns, its 60 flops at 1.886 to 1.924 ns), the
       ``hclk`` gates 0.57 ns and the ``tck`` gates 0.44 to 0.50 ns. The clock-tree log reports
       that ``clk`` reaches a gate up to 908 ps before its last register (CTS-0927). The plan
       leaves out the gate's own clock-to-output delay. The enables still meet their checks
       with margin (P4).
     - minor
     - None to the design. The plan now gives the measured 0.4 to 0.8 ns and the time left
       for the enable from it.
     - Review check: clock arrival at each gate's ``CLK`` and at every register below it,
       slow corner, routed parasitics of the final layout.
     - r17
   * - P4
     - The depth column of the gate list does not predict which enables are late. The
       slowest new enable is ``u_ctrl_regs.u_read_gate``, 13 cells from
       ``u_map_store/map_cols[1]`` through the map size compare, whose last ``o21ai_1``
       reaches ``GATE`` with a 1.38 ns slew. ``u_peak_pick.u_abs_gate``, listed at depth 0,
       arrives at 6.40 ns because ``stage3_drain`` also drives the six lanes and sits behind
       a long buffer chain. Both meet, at +1.405 ns and +1.799 ns.
     - minor
     - None to the design, because every enable meets its check at both corners. The run
       record of the final layout gives the routed slack of the gate enables.
     - Review check: clock gating checks of all 72 ``sg13g2_slgcp_1`` cells, func and mbist
       modes, slow and fast corners, routed parasitics (results below).
     - r19
   * - P5
     - The ``~rst_n`` term moves the reset release into the timing. The gate is open in the
       cycle before release, so the 268 flops of the 14 groups with that term get a clock
       edge at the very edge on which ``rst_n`` rises. In 1.1 their D input was Q at that
       edge, since no load was possible in reset. Now D is the loaded value, for example
       ``frames + 1`` or a ``cfg_cols`` decoded from ``access_wdata``, which has no reset. A
       removal miss at one of these flops would leave FRAMES at 1, or a wrong GEOMETRY,
       after a reset. The plan's "the extra edges fall in reset and change nothing" is true
       only because removal is met.
     - minor
     - None to the RTL, because removal is met with at least 0.431 ns
       (``u_ctrl_regs/frames[1]``, fast corner). The plan now names the removal check as the
       reason the term is safe.
     - Review check: removal and recovery at the ``RESET_B`` pins of the 14 groups, func
       mode, both corners, routed parasitics.
     - r19
   * - P6
     - The enable of the spectrum row, issue and tag gates is unknown after reset in the
       four-state simulator. ``start`` in ``spec_fetch`` takes ``bank_full[done_count[0]]``,
       and ``done_count`` has no reset and first loads at the end of the first region row.
       Until then the index is X, so ``start`` is X even though both bits of ``bank_full``
       are 0, and the three gates pass X edges to ``row_*``, ``issue_*`` and ``out_*``. In 1.1
       the ``if (start)`` simply fell through. The registers are unknown at that time anyway,
       so the locked benches still pass, but the gate bench fails on the unchanged RTL from
       613.2 ns on ("u_spec_fetch.u_row_gate pulsed while the block was idle", 2,451
       errors). In silicon ``start`` is 0, so nothing is wrong outside simulation.
     - minor
     - The select is now written as ``done_count[0] ? bank_full[1] : bank_full[0]``, which
       is the same logic and gives 0 when both inputs are 0. Equivalence covers the rewrite,
       and the gate bench passes on it in the simulator.
     - Review runs: the gate bench in the simulator on the unchanged RTL (fails) and with
       the rewritten select (passes). Not run in Verilator.
     - r20


Speed-grade review (release 1.3)
================================

The 160 MHz section of the plan was reviewed twice, each time by a review that had no part in it.
The first took the plan's first attempt, in which each reader captured both macros of its pair
(run r25), and worked cases through the old and the new RTL: a four-state comparison bench ran
both versions of the two stores and their collars side by side for 5 seeds of 200,000 cycles
(the accumulator and a spectrum read in one pair in one cycle, all three map readers, BIST,
``scan_en`` and ``test_mode`` bursts, core resets at random times) and found no output that
differed, and three planted faults in the new selects were each caught. It also timed 1.2's
routed layout at 6.25 ns. The second took the plan as it now stands, the late clock of the
capture registers, and timed an earlier routed layout of this flow, before the ECO stage's capture
clock trim, with placement parasitics. Findings S1 to
S7 are the first review's, T1 to T4 the second's.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 25 21 9

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - S1
     - With two capture registers for each reader, synthesis may merge a reader's bank mux
       into its pair select, which spans all pairs, so that two words of every reader leave
       the channel, and 12 rows of each channel hold fixed capture flops. The channels'
       cells would fill about 69% of their rows, against 46% in 1.2.
     - major
     - The attempt was dropped after its global route overflowed by 2,938 tracks, and by
       632 with the picked words kept as nets. The plan clocks the capture registers late
       instead, with 1.2's RTL.
     - Global route of r25 (overflow 2,938 and 632) and of r27 (11)
     - r29
   * - S2
     - The accumulator's column sums cannot pay for a mux and a late clock: on 1.2's layout at
       6.25 ns, ``capture_pair`` to ``column_write_data`` already misses by 0.218 ns, and
       ``acc_capture`` to ``column_write_data`` has +0.023 ns. The stage cannot be pipelined,
       since a sum goes back into the macro within three cycles of its read.
     - major
     - No RTL change. Synthesis and repair at 6.25 ns brought these paths to +0.30 ns or
       more in the flow's estimate, and the ECO stage trims the clock of a capture gate only
       while the paths out of its registers keep twice the trim margin (0.335 ns for P0's
       accumulator gate in r27).
     - Sign-off's setup check of pdc160, func and mbist, slow corner
     - r29
   * - S3
     - With the split capture, the spectrum engine's held bank puts one more mux level ahead
       of ``window_sample``, whose select path had only +0.010 ns on 1.2's layout.
     - moderate
     - None needed: the split capture was dropped (S1). With 1.2's RTL the paths into
       ``window_sample`` keep +1.687 ns (second review, estimate).
     - Sign-off's setup check of pdc160
     - r29
   * - S4
     - The gate bench fails at 6.25 ns, also on 1.2's RTL (DROPPED reads 0x00010002, ABORTS
       reads 3, and eight gates pulse without their load condition). A beat driven on an
       ``hclk`` edge after a bus access can fall after the predictor's sample and before the
       next core edge, so the design takes it and the driver sends it again. pdc160's coverage
       and mutants checks run this bench.
     - major
     - Every beat and candidate now starts just after a core clock edge
       (``align_to_core`` in ``tb/pdc_gate_tb.sv``). CI runs the coverage check of pdc160 too.
     - Coverage and mutants of pdc160 (both pass), gate bench at 7.5 and 6.25 ns
     - r29
   * - S5
     - The schedule is asked relative to the tree's own arrival, not to each macro's
       ``A_CLK``, and nothing checks by pair that the capture registers come after their
       macros, nor the count of scheduled pins. On 1.2's tree the capture registers ran from
       0.070 ns before their macro to 0.348 ns after it.
     - moderate
     - The ECO stage's capture clock trim buffers the gated clock of a capture gate whose
       registers keep under 0.12 ns of setup from the macros (three gates of P0 in r27). No
       check by pair or of the count was added; the count is printed (1,128), and the second
       review found the same 1,128 by its own query.
     - Sign-off's setup check of pdc160, and the ECO log
     - r29
   * - S6
     - The mean clock arrival, from which every core-clock budget counts, moves with the
       scheduled registers: 1,128 of 4,753 registers at +0.35 ns move it by about 0.08 ns.
     - minor
     - None. The port paths meet their budgets at both grades.
     - Sign-off's setup, hold and clocks checks of pdc and pdc160
     - r29
   * - S7
     - The plan and the flow's comments disagree with the project's data: 0.3 ns said to be left
       for the wire and setup, where the plan's own figures leave 0.11 ns for the wire;
       access times of 5.15 to 5.40 ns in one section and 5.26 to 5.57 ns in another; three
       register inputs on each bit, where each bit drove three muxes; ``LAYOUT_GRADE`` still
       133 in the first attempt.
     - minor
     - Corrected: the plan quotes the kit's 5.26 to 5.57 ns, three mux inputs, and the comments
       of ``flow/settings.tcl`` and ``flow/place.tcl`` no longer give a figure;
       ``LAYOUT_GRADE`` is 160.
     - None (documents)
     - r29
   * - T1
     - The stitch by location puts capture registers at chain ends (chain 0 starts and chain
       1 ends with a projection pair's capture register), so they stand on the scan ports'
       paths, and the schedule puts them about 0.27 ns above the mean arrival before any
       spread of the tree. With placement parasitics one of them lies 0.373 ns from the mean,
       beyond the 300 ps that the clock rule allows a register on a port path.
     - major
     - None in the layout. Sign-off's clocks check passes on the routed layout of r27 at both
       grades (33 of 33 items each), so the rule as sign-off applies it is met; the stitch
       still lets a capture register end a chain, which a later layout could pay for.
     - Sign-off's clocks check of pdc and pdc160
     - r29
   * - T2
     - Synthesis and placement never see the schedule, so synthesis works on the read paths
       that the schedule mends and times the accumulator's sums with 0.35 ns that they will
       not have.
     - moderate
     - None. The repairs after the tree found the time (sums at +0.303 ns in the estimate);
       the plan now says that only these repairs see the schedule.
     - Sign-off's setup check of pdc160
     - r29
   * - T3
     - The power claims at both grades rested on r23, which measured 1.2's layout; the new
       layout has about 1,800 more cells and 2% more movable area after the tree.
     - moderate
     - Measured on r27's layout: 42.70 mW at 133 MHz (goal 43.8) and 51.08 mW at 160 MHz
       (goal 54.78).
     - Sign-off's power check and goals of pdc and pdc160
     - r29
   * - T4
     - The plan quoted slacks of the paths out of the capture registers that no run record
       held, and gave the macros' input pins as -0.6 to +0.6 ns, where r23 shows ``A_REN`` at
       +0.948 ns on P6.
     - minor
     - The r23 record now lists the paths out of the capture registers, and the plan gives
       each projection macro's worst input pin, -0.598 to +0.101 ns.
     - None (documents)
     - r29

Both reviews also recorded what they found sound: the 1,128 registers of the fanout query are
exactly the projection readers' 192 each, the constrainer's and the shared reader's 180 each and
the map collars' 192, with no other register; hold into the capture registers from the bank
selects keeps +0.044 ns at the fast corner in the estimate; the macros' fast-corner access
(1.89 to 2.05 ns) keeps hold at the capture inputs safe; no path runs from a capture register to
a macro input; the core chains keep 789 or 790 flops with no chain end on a synchronizer's first
stage; and no hold check depends on the period. Neither review ran the layout flow or a whole
sign-off run. The second measured on placement parasitics only, since openroad did not annotate
the flow's SPEF on this netlist, and its estimates show two scan links into capture registers
below zero in shift mode (-0.035 and -0.006 ns), which sign-off's hold check on extracted
parasitics does not show.


Compact-outline review (release 1.4)
====================================

The plan's section on the compact outline was reviewed once, by a review that had no part in it,
against the issue's requirements and r36's routed layout, with 1.3's layout beside it. It computed
from r36's final DEF, the router's guides and the logs: logic, decap and fill in every 100 um
square (on the check's grid and in windows stepped by 10 um), the rows of each channel, the
places of the straps and rail stacks and the stacks' resistance from the kit's technology LEF, the
passing bus's pins against the stack columns, two enable paths traced in both layouts, and the
scan chains. It ran no timing, IR or sign-off; its IR figures scaled r27's, and the sign-off run
r37 then measured them.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 25 21 9

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - C1
     - The TopMetal1 pair at the projection column's edge lies over the halo, where no rail
       runs, so every VDD rail of the middle column has four stacks and one-sided ends of 71 um
       (36 um in 1.3), and a two-cut stack has about 42 ohm against 9. The plan said that the
       stack drop stays small and that a tap feeds a smaller share of the core; each tap still
       carries a sixth of the current. The review estimated about 6.2 mV at 1.3's worst point.
     - minor
     - None in the layout, since the drop keeps well within 1.6%: sign-off measured 0.687%
       (8.24 mV) at 133 MHz and 0.824% at 160 MHz, at the west end of the passing bus's first
       stage (622.6, 1444.5 um), against 0.31% and 0.37% for 1.3. The plan now gives these
       figures and the cause. The chip's share of the 2% budget shrinks accordingly.
     - Sign-off's IR check of pdc and pdc160
     - r37
   * - C2
     - The east corridor beside the map column carries 21 to 23 of its 24 tracks along M2/M5
       and M1/M4, and r36's whole global-route overflow of 3 tracks lies in it. The plan said
       that r34 cleared the corridors. A third row of margin (5,501 um²) would break the slot,
       which leaves 2,115 um².
     - minor
     - None in the layout: the detailed route left no violation, and sign-off's routing and DRC
       checks pass. The plan now says that only the west corridor cleared. Moving the map
       column a row west was not tried.
     - Routing stage's global and detailed route, sign-off's routing check
     - r38
   * - C3
     - The plan gave the rows left beside the capture registers as 58 and 70 um; six rows are
       22.68 um, and the channels hold 16 and 19 whole rows, which leaves 37.8 and 49.1 um.
     - minor
     - Corrected: 10 and 13 rows are left, filled to 49% and 33% in r36.
     - ``scripts/area_demand.py`` channel table, floorplan check
     - r38
   * - C4
     - The densest 100 um square of the block is at the band's west end beside the 149 pins:
       93% logic, 10% decap and no free site, so a metal-only fix finds no room there. The
       plan named the channels as the squares at risk, and its Floorplan section still asked
       for 200 um of band rows.
     - minor
     - Corrected in the plan (the 200 um applies to 1.0 to 1.3, the compact band has
       141.5 um). No blockage was added over the band. The own decap and spare check passes
       (a group in every 200 um square, decap over 4% everywhere).
     - Own decap and spare check
     - r38
   * - C5
     - The plan budgeted only the passing bus's 136 vertical tracks, not the middle column's
       whole vertical demand, and said each bit runs straight; some bus pins sit on a rail
       stack's column and their bits jog.
     - note
     - Added to the plan: 1,377 tracks after the adjustment against 1.3's peak of 1,179 and
       r36's 1,133, the tightest area at the map column's south-west corner, and the jogs.
     - ``scripts/area_demand.py`` middle-column cuts
     - r38
   * - C6
     - The plan said the path classes meet longer distances; the middle column is also 144 um
       shorter, the two traced enable paths shrink (1,227 to 1,069 um and 1,274 to 1,252 um),
       and what grows is density (-0.977 ns before repair at the global route, against
       -0.614 ns). The run table did not say that its routed slack is after repair.
     - note
     - Corrected in the plan, and the run table's column is labelled.
     - Sign-off's setup check of pdc160
     - r38

The review found sound: the pins of every edge at the kit's pitch (149 x 0.84 um on the band's
141.5 um of rows, 98 x 2.52 um on 447 um, 136 x 2.40 um on 368.8 um between the halos), the
channels without overflow and with at most 249 of 400 and 301 of 456 tracks at their open ends,
the area budget (1,447.74 um of west column, 388.80 um of middle column, 2.598 mm², aspect 1.227,
62.5% at the floorplan), and the core chains of 789 and 790 flops with each chain in one clock
domain.


Production-test review (release 1.5)
====================================

The plan's production test (sections Modes and Scan, with the capture procedure, the fault
model and the test loop), ``constraints/capture.sdc``, the wrappers' test loop and the generator
of ``atpg/`` were reviewed once, by a review that had no part in them, against the requirements
and the r42 layout. It worked each case through the routed netlist, the capture mode's timing
reports and the generator's model with small scripts of its own. It ran no timing analysis,
simulation or pattern generation, and it did not read ``map_store.v``, ``mbist.v``,
``ahb_if.v``, ``ctrl_regs.v`` or the fault list of a run.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 25 21 9

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - T1
     - All three clocks pulse in one capture, but their trees differ (fast corner: ``clk``
       0.66 to 0.94 ns, ``hclk`` 0.31 to 0.34 ns, ``tck`` 0.50 to 0.53 ns after the pins). The
       102 registers that capture from another domain's flops hold only while the tester's
       clock pins are within about 0.22 ns of each other (``hclk`` to ``clk`` 0.216 ns at the
       fast corner), and 25 of them are first stages of synchronizers. The capture mode's
       50 ps of hold uncertainty does not cover a tester's skew between channels.
     - major
     - The generator's model now treats the value that these 102 registers capture as unknown
       (``atpg/model.py``), so no pattern compares it and the skew between the clock pins is
       free. The plan and the integration page say so.
     - ``make atpg``: model and pattern simulation
     - r42
   * - T2
     - With the loop, the worst reads at 160 MHz have 0.147 ns (a collar's capture register)
       and 0.164 ns (``spec_capture``) at the slow corner, against 0.40 to 0.48 ns without it.
       The plan quoted 1.4's 0.37 ns.
     - minor
     - The plan gives the new figures. The reads still do not set the margin (the block's worst
       path has 0.097 ns), so the loop stays as it is.
     - Sign-off's setup check of pdc160
     - r43
   * - T3
     - The test coverage is 97.34%, under the 98% target, and the report only printed a line
       that said so, with ``make atpg`` passing.
     - minor
     - ``make atpg`` now ends with an error when the target is missed, after writing every
       product. The README lists the miss as open, with the classes that make it up.
     - ``make atpg``
     - r46
   * - T4
     - Faults that ``test_mode`` blocks or holds (TI and BL, 14,814 uncollapsed) leave the
       coverage and are tested by nothing else in production. For example the mux that passes
       the synchronized core reset in functional mode, with its input stuck at the inactive
       level, would leave the core without a reset in the field.
     - minor
     - None in this release: the classes follow the definition of untestable that the plan
       adopted. The README lists the weakness, and the functional reset is checked by the bench
       and the four-state reset check only.
     - none
     - none
   * - T5
     - The port budgets of the shift and capture modes (8 ns, and 0 ns for hold) differ from
       the tester's timing (inputs 25 ns after an edge, strobe 5 ns before one).
     - note
     - The plan explains the difference and the margin: the worst input path to a rising edge
       needs less than 6 ns at the slow corner, and the tester leaves it 15 ns.
     - Sign-off's setup check of the capture mode
     - r43
   * - T6
     - The plan said that a chain test checks every flop, but the ``tdo`` flop's captured
       value is never compared.
     - note
     - Corrected in the plan.
     - none
     - none
   * - T7
     - The chain table of the integration page was r38's; chains 5 and 7 now end on other
       flops.
     - note
     - The table is written again from the record run by ``make doc-tables``.
     - ``make doc-tables``
     - r46

The review found sound: with the loop no unknown from a macro reaches a compared flop or an
output; the ``tdo`` flop's load and its unknown capture; the clock gates' latches holding the
enable computed from the load (gate hold 0.153 ns); every ``RESET_B`` pin driven only from the
reset ports and ``test_mode``, so the reset patterns' single-frame model is exact; the chain
test's ``scan_en``; outputs strobed before the edge, with no path from an input to an output;
the generator's chain list, the stitch's and the hand-off's, equal for all 4,940 cells; the
capture register that ends chain 5; and the capture mode's hold at the fast corner (0.106 ns
at worst, 0.319 ns through the loop).


Power-integrity review (release 1.6)
====================================

The methods and budgets of the power grid page's section Power integrity
(current-density limits, grid and signal electromigration, the dynamic-drop
estimate and its budget, and the test modes' windows) were reviewed once,
before the first measurement, by a review that had no part in them, against
the requirements and the plan. It worked each case in numbers from the r46
layout and its sign-off outputs with small scripts of its own. It ran no IR
solve, power run or simulation, so its shift figures are estimates from the
workload's instance powers, and it did not measure the decap cells or size
the glitch charge that a simulation without delays leaves out.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 25 21 9

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - P1
     - Sign-off holds the block to 1.6% at the workload, the whole of the
       specification's 2% at 1.25 times, while the integration page gives the chip's
       grid "the rest, 1.49%", worked out from r08's 0.51%. In r46 the block alone reaches
       8.85 mV x 1.25 = 11.07 mV (0.92%), so block and chip come to 29.0 mV (2.41%)
       against 24 mV.
     - serious
     - The block's share is 1.2% at 1.25 times (0.96% at the workload) and the chip's
       0.8%. Every configuration carries a goal of 0.96% on the static drop, since a
       locked limit can't be tightened by an including file, and the integration page
       gives the chip the 0.8%.
     - Sign-off's ir check and goal ``ir_drop_pct`` in every configuration
     - r49
   * - P2
     - The droop budget gave the block the whole 24 mV of static drop plus 18 mV of droop
       (42 mV a rail). With the chip's 17.9 mV of static drop and its own 18 mV, a square
       that just passes comes to 77.9 mV a rail, 156 mV for the pair, against 120 mV.
     - serious
     - The block's sum is its static share plus its droop share, 14.4 + 18 = 32.4 mV a
       rail, and the chip's 9.6 + 18 mV. The budget table stands in the power grid page.
     - ``scripts/dynamic_drop.py`` with a budget of 32 mV
     - r49
   * - P3
     - The lumped formula ``Q = C x dV + (dV / R) x t_w`` credits the grid with its full
       current for the whole window. With R = 20 ohm, C = 20 pF and t_w = 1 ns it passes
       2.94 pC at 42 mV, but that charge drawn evenly over 1 ns droops 54 mV, and drawn
       within 0.3 ns, 103 mV.
     - serious
     - The estimate judges the RC response ``(Q / t_w) x R x (1 - exp(-t_w / RC))``, with
       t_w cut to 0.5 ns, the time in which the registers and the clock trees switch. A
       simulation without delays gives no charge time per square, so t_w stays one figure.
     - ``scripts/dynamic_drop.py``, and a case in ``tests/cases/dynamic_drop/`` that the
       lumped formula passes and the RC response fails
     - r49
   * - P4
     - Charge was taken as energy over 1.2 V on both rails. A rising 28.75 fF net takes
       34.5 fC from VDD, and the method counted 17.3 fC.
     - minor
     - Each toggle counts ``(E_internal + 2 x E_switching) / V`` on each rail, which bounds
       a cycle whose outputs all rise or all fall.
     - ``scripts/activity/`` and ``scripts/dynamic_drop.py``
     - r49
   * - P5
     - Scan shift was left out of the droop check, although a shift cycle with the pattern
       loads takes about 744 pJ and one with every chain toggling about 1,141 pJ, against
       318 pJ for the workload's mean cycle. The planned scan window held patterns of average
       toggling only.
     - serious
     - The dynamic estimate runs on the scan windows too, and the scan power run adds a load
       of alternating data into every chain.
     - ``scripts/scan_power/``, ``scripts/window_power.tcl`` and ``scripts/dynamic_drop.py``
       on the scan windows
     - r49
   * - P6
     - The plan said that each tap carries a sixth of the current. At 160 MHz VDD taps 2 and
       3 carry 9.41 and 9.31 mA (22%) and tap 4 4.65 mA. With the factor, tap 2 carries
       11.76 mA, 118% of one TopVia2 cut, where a sixth would have given one cut.
     - minor
     - The plan says how the taps share the current, and the integration page gives each
       tap's current at 160 MHz times 1.25 and the TopVia2 cuts that it needs.
     - ``scripts/em_grid.py``, its tap table
     - r49
   * - P7
     - The signal check failed on every listed net without activity: all 544 nets of the
       ``scan_en`` tree and 337 of the 1,745 clock nets are idle in the workload, so it could
       never pass. The largest of those clock nets carries at most 36 uA when its gate is
       open every cycle, 9% of its limit.
     - minor
     - Clock nets are rated at two transitions a period with every gate open, and the
       ``scan_en`` tree at two transitions a shift cycle.
     - ``scripts/em_signal.tcl``
     - r49
   * - P8
     - A window over a whole march averages away its write-only element, whose 256 cycles of
       writes draw 12.3% more than the march's mean. The macro 12 um from the worst VDD point
       (``g_pair[0].u_high`` of the projection store) draws 5.75 mW over its march and
       6.46 mW in up(w0).
     - minor
     - One window for each element of each macro's march, and the worst signed off.
     - ``scripts/window_power.tcl`` on the element windows
     - r49
   * - P9
     - The kit's limits hold for 11 years at 105 C, and the slow corner is 125 C. The worst
       grid use at 160 MHz, a Metal1 rail at 52% with the factor, comes to 89% to 104% of
       limits derated to 125 C by Black's equation with assumed constants.
     - minor
     - None in the limits, which the kit gives for 105 C only. The grid check reports each
       layer's use against the derated limits as well, and the integration page asks the
       chip for its mission profile.
     - ``scripts/em_grid.py``, its derated column
     - r49

The review found these sound: the clock root at 160 MHz (22 uA by the method against
0.4 mA), the macros' supply pins and the Via4 arrays into them (at most 8% in the workload),
the rail stack at the worst point (28%), every grid layer (11% to 27%), the units of the
limits and the 1.25 factor, and counting half of the quiet nets' capacitance (51% of it is
held high).


Supply-droop review (release 1.7)
=================================

The method of the power grid page's section Supply droop in time was reviewed
once, before the first full measurement, by a review that had no part in it or
in its scripts. It worked five cases in numbers on the calibrated grid model
(a frozen copy) and the first case folders of the current waveforms, with a
transient solver of its own (backward Euler at 10 ps, one rail against an
ideal other rail, as the method takes them). It did not run the project's
solver, ngspice on the grid, a coupled two-rail solve or any cycle beyond the
five. The first row is the one that release 1.6's estimate failed on.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 25 21 9

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - D0
     - Release 1.6's estimate gave the worst square, (700, 1000) in ``u_peak_pick``,
       R = 3.1 mV / 67 uA = 45 ohm, its static drop over its own mean current. On the
       calibrated model the square's own charge pattern meets 1.9 to 2.4 ohm to the
       taps, 19 to 24 times less, and a single cell's Metal1 node 10 to 26 ohm, most of
       it its own rail and stack. 1.6's 0.78 V becomes 93 mV (VDD) and 132 mV (VSS) in a
       transient with the first case folders.
     - serious
     - The estimate leaves the flow. The droop is solved in time on the RC model of
       both rails, whose driving-point and transfer resistances are those of the
       layout.
     - ``scripts/droop/grid.py`` (``resistance``), ``solve.py``
     - r55
   * - D1
     - The verdict followed the 10 to 100 ps shape of the edge bursts, which came from
       pin slews unchecked: pulses three times wider took the worst drop of
       ``func160_block1`` from 621 to 374 mV. Every pin toggle carried the same charge,
       so a flop's falling CLK carried its Q switching, and a buffer's input toggle half
       its load's charge (``load_slew11858``, 441 fC over 51 ps).
     - serious
     - A cell's charge goes on its output transition. A register's or clock gate's CLK
       edge carries the Liberty clock-pin energy of that edge. The pulse widths come
       from ngspice transients of the cells that carry the edge charge (flop, clock root,
       buffer, inverter): a base of 2.2 times the output slew, and 80 ps at a CLK pin.
       The worst case is also reported with the widths halved and doubled.
     - ``scripts/droop/currents.py``, ``shapes.py``
     - r55
   * - D2
     - Counting each toggle's switching charge twice on each rail made the block's mean
       charge 1.33 times sign-off's, and 1.77 times with the glitch factor and the 1.25,
       so the mean drop at the worst static node (20.5 mV) already exceeded the static
       share of 14.4 mV. The 1.25 stacked a second margin on cycles that are already
       the peak ones.
     - serious
     - The dump's direction is used: a rising output draws twice its mean switching
       charge from each rail and a falling one none, which averages to sign-off's. The
       judged figure takes the selected cycles at 1.0, and every result names its
       scale; the figures at 1.25 are reported beside them.
     - ``scripts/droop/currents.py``, ``run.py``
     - r55
   * - D3
     - The calibration passes because the model copies sign-off's Metal1 mesh, which
       ties each cell's pin node by 1 mOhm to every mesh node inside its pin shapes and
       so shorts the rail under wide cells. Without the ties the IR analysis's own
       network gives 13.38 mV against 8.86 mV at 133 MHz, and a plain-rail model 18%
       (VDD) and 41% (VSS) more. At the north-edge node the driving-point resistance is
       11.9 ohm with the ties and 41.0 ohm without.
     - serious
     - The worst cases are also solved on the plain-rail model, and both results are
       given. The ties lower sign-off's own static drop as well, which is listed as a
       limitation of the static figure (doc/known_limitations.rst).
     - ``scripts/droop/grid.py`` (``--mesh rails``)
     - r55
   * - D4
     - The tolerance was derived from 5% of the static drop (0.5 mV), while a relative
       resistance error applies to the whole judged drop: 1.6 mV at the 32 mV limit.
     - minor
     - The derivation takes 5% of the judged drop at the limit. The figure stands.
     - The power grid page
     - r53
   * - D5
     - The page called the per-rail solve optimistic. With the decap between the rails,
       a per-rail solve gives each rail the whole capacitance, and a 5 ps burst reads
       80.2 mV per rail against 44.5 mV coupled; at 500 ps both give 3.8 to 3.9 mV.
     - minor
     - The page says that the per-rail solve is pessimistic while the decap holds the
       burst and exact once the grid carries it.
     - The power grid page
     - r55
   * - D6
     - The 1.25 was neither in the case files nor the solver's default (1.0), so a run
       without the flag lost it silently.
     - minor
     - The runner takes the scale explicitly and writes it into every result.
     - ``scripts/droop/run.py``
     - r55
   * - D7
     - The intrinsic capacitance of every cell with a toggling pin was dropped for the
       whole window: 3,281 of 4,995 flops in ``func160_block1``, about 79 pF.
     - minor
     - Every placed cell keeps its intrinsic capacitance.
     - ``scripts/droop/currents.py``
     - r55
   * - D8
     - ``sg13g2_decap_4`` is taken at 17.56 fF while the deck measures 17.92 fF at 1.2 V
       and 25 C.
     - minor
     - None. 17.56 fF is the smallest value over 1.08 and 1.2 V, 25 and 125 C (release
       1.6's measurement), which the page now says.
     - The power grid page
     - r55
   * - D9
     - The glitch factor cited "published measurements" by no title, and went on every
       combinational cell (slew and hold buffers included) at the toggle's own time.
     - minor
     - The 25% is stated as our judgement, with no measurement behind it, and goes only
       on multi-input logic cells, spread from their earliest input arrival to their
       output. The worst case is reported without it too.
     - ``scripts/droop/currents.py``
     - r55
   * - D10
     - Cycles are picked by a square's charge over a whole cycle, while the droop is set
       by some 100 ps of current at nodes of high driving-point resistance (the north
       rail ends at 11.9 ohm, the west channel at 68.7 ohm).
     - minor
     - None in this release. The selection keeps every square's worst cycle, and a screen
       by the charge near each clock edge at the nodes of highest resistance is listed as
       a limitation.
     - doc/known_limitations.rst
     - r55
   * - D11
     - Resonance of the package with the die's capacitance and runs of heavy cycles
       belong to the chip, and two cycles of tap current can't show them. Inside the
       block the RC grid settles to 99% in 0.7 ns, so a cycle with its predecessor is
       enough there.
     - serious for the chip
     - The integration page gives the current into each tap over the worst windows and
       each tap's charge in every cycle of the workload.
     - ``scripts/droop/taps.py``, the integration page
     - r55
   * - D12
     - As written, every case failed by an order of magnitude (621 mV at 160 MHz, 715 mV
       in the scan flush), and the block's busiest 100 ps holds about 125 pC against 1.5
       to 1.8 nF, some 90 mV from the capacitance alone. A pass or fail at 32 mV could
       not rank the remedies.
     - serious
     - The verdict at 32 mV stands. Beside it the page gives the sensitivities (pulse
       width, margin, mesh) and the remedies tried against the worst nodes, each with its
       figure.
     - The power grid page, section Supply droop
     - r55

The review found sound: the DC calibration's arithmetic (worst VDD node within
0.03% and VSS within 0.26% of sign-off's at 160 MHz on its copy), the RC grid's
settling within a cycle, ideal taps inside the block, the macro access charge
at its clock pin with no macro capacitance (conservative by some 25 pF a
macro), and the macros' Liberty pin energies.


Production-test review (release 1.8)
====================================

The capture of one clock at a time and the fault simulation of the memory BIST
were reviewed once, before their first grading, by a review that had no part
in them. It read the plan's Scan sections, the integration notes, the capture
constraints and the changes, recounted the registers across clocks from the
test model on its own, and ran the BIST bench of the development run on single
faults (with the tester's fixed wait, in the bench's polling mode, and from
twelve random starts). It did not run the pattern generator, the SAT solver,
the timer or a four-state run of its own. The fault numbers are those of the
fault list of release 1.7's netlist, which 1.8 keeps.

.. list-table::
   :header-rows: 1
   :widths: 4 33 8 25 21 9

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Last run
   * - R1
     - The bench strobes ``tdo`` in both Capture-IR scans as well as in the status
       scan, and three faults were credited only there. ``u_jtag_tap/_329_`` A_N
       stuck at 0 makes ``_174_`` follow ``!dr_shift[0]``, so the second Capture-IR,
       after the MBIST_CTRL scan, reads 1111, while the status reads 0x4000.
       ``_330_`` A1 stuck at 0 and 1 differ only in the first Capture-IR. The
       integration notes named the first value and never asked for a compare.
     - serious
     - The tester compares both Capture-IR values (0001), as the integration notes
       now state with every strobed bit. A test that skips those compares loses the
       three credits.
     - The integration notes, section Memory BIST; ``atpg/bist/bist_tb.sv``
     - r60
   * - R2
     - The bench waits a fixed 6,000 ``tck`` cycles and then scans the status once,
       while the notes polled until done without a limit. Six of the 18 faults
       credited at the done or running bit (89132, 89144, 159625, 160670, 160699,
       189618) read 0x0000 through 60,000 cycles of polling, so the run never starts
       and a tester polling as written never ends.
     - serious
     - The production sequence is the fixed wait of 6,000 ``tck`` cycles at 50 ns in
       Run-Test/Idle and one status scan, as in the bench. Polling is for bring-up
       only, with a limit that fails the test.
     - The integration notes, section Memory BIST; the bench's short-wait case
     - r60
   * - R3
     - A fault is credited when the strobes differ from both the all-zero and the
       all-one start, which does not prove a difference from every start. A
       four-state run of 240 sample faults credited 38 where the two-state runs
       credited 69, with an X status bit in the other 31 (a stuck macro clock leaf,
       a BIST mask tie). Five of the 31 mismatched from each of twelve random
       starts.
     - minor
     - None in the rule. For a mask tie or a stuck macro clock the march writes and
       reads every word as 0 and as 1, so a bit that never changes fails from any
       start, and the X is the four-state run's pessimism. The argument is made by
       group, not for every fault, and stands in the known limitations.
     - The known limitations
     - r60
   * - R4
     - The bench holds ``luma_valid``, ``cand_valid`` and the bus idle and
       ``vec_ready`` high, runs ``hclk`` at 10 ns and pulses ``rst_n``, ``hresetn``
       and ``trst_n`` before the TAP reset through ``tms``. The notes asked only for
       the TAP reset, ``test_mode`` low and ``clk`` at its period. No credited fault
       lies on a reset or ``test_mode`` tree.
     - minor
     - The integration notes list what the chip holds at every port during the run.
     - The integration notes, section Memory BIST
     - r60
   * - R5
     - The 98% target is now decided on the patterns and the memory BIST together,
       while the plan's Fault model and grading defined a detected fault as one a
       pattern detects and said that the BIST's paths count as undetected.
     - serious
     - The plan and the notes define the patterns' test coverage and the production
       test's, give both side by side and say that the target applies to the
       production test, with the patterns' own figure at least release 1.5's. The
       untestable classes and the denominator are unchanged.
     - The plan, sections Fault model and grading and Coverage by unit
     - r60
   * - R6
     - The one-clock patterns need ``clk``, ``hclk`` and ``tck`` driven apart, while
       the plan and the notes said that one tester source drives all three and that
       their skew is free.
     - serious
     - Both documents state that the chip's test access must let the tester pulse
       each clock alone, and that only the all-clock patterns can run where it
       can't.
     - The plan, section Capture procedure; the integration notes, section Setup and
       procedures
     - r60
   * - R7
     - The clock comment of the capture constraints cited the plan by its file name.
     - minor
     - It cites the plan by title and section.
     - ``constraints/capture.sdc``
     - r60

The review found sound: the one-clock model in the generator, its SAT encoding,
the simulation of the patterns and the STIL procedures agree on which clocks
pulse, on held gates and on the ``tdo`` flop (held after a ``clk`` or ``hclk``
capture, unknown after a ``tck`` capture); the 102 registers across clocks
(49 ``clk``, 35 ``hclk``, 18 ``tck``) recounted from the model with the
``test_mode`` constants; every RESET_B constant high in a capture; no logic gate
taking a clock net as data; the capture constraints' argument for setup and
hold; the blocked and redundant classes, which are proved with every clock free,
so the one-clock phase moves no fault into an untestable class; no clock edge of
the BIST bench coinciding with an input change; and the site checks of the
fault injection. Neither a macro model in the generator nor a test point exists
in this change.
