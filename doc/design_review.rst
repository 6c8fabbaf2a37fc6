=============
Design review
=============

The plan was reviewed twice against the requirements, each time by working
concrete cases through it. Every finding below is a case that failed on the
plan as it then stood, with its severity, the change made to the plan (or the
reason for none), and the bench run or check that covers it. Bench runs are
named by their ``+test`` argument.


First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``vec_ready`` falls while ``cand_ready`` is registered and the whole
       pipeline stalls on ``vec_ready``. The candidate taken on the next edge
       has nowhere to go and is lost. A combinational ``cand_ready`` would
       leave 7.5 - 3.4 - 3.4 - 0.225 = 0.475 ns from pin to pin, too little.
     - serious
     - A two-entry skid buffer at each constrainer port, bypassed when empty.
       ``cand_ready`` is a register and ``vec_ready`` enables only the
       output stage.
     - ``+test=stalls``
   * - 2
     - One map capture register per pair. A stalled candidate's word is
       overwritten by a hysteresis or register read of the same macro, or the
       pair mux flips at a swap between read and capture, and the candidate
       takes another region's code.
     - serious
     - Two capture registers per map pair (constrainer, other readers), each
       loaded in the cycle after its own read, with the map select
       registered alongside the read.
     - ``+test=stalls``
   * - 3
     - After reset or BIST, the first frame's hysteresis reads a map that was
       never written. Its power-up contents or the march's last background
       (0xFFF, a confident period) shape the codes of frame 1.
     - serious
     - A map-valid flag, cleared by reset, BIST and abort, under which every
       previous code counts as no period. An index of 0 with its conf bit set
       is never confident.
     - ``+test=frames``
   * - 4
     - A reset of one clock domain alone. A core reset clears the
       acknowledge toggle and the last AHB access is replayed, an AHB reset
       clears write data that the core is still sampling, and thresholds
       kept in both domains disagree.
     - serious
     - All registers in the core domain, the AHB side only a bus interface.
       Both ends of each crossing restart at idle when either side is reset.
     - ``+test=reset_core``, ``+test=reset_ahb``
   * - 5
     - An early ``luma_sof`` leaves a region row half accumulated. The
       spectrum engine waits for it forever or skips it, and two rows later
       the bank is never released, so ``luma_ready`` stays low. BIST or a
       core reset in mid-row does the same.
     - serious
     - A cut-short row releases its bank, discards its sums and does not
       advance R. Beats are dropped until ``luma_sof``, and surplus lines are
       dropped and counted.
     - ``+test=sof``
   * - 6
     - One period for both axes. An 8 by 12 pixel grid coded with one period
       of 32 quarter pixels moves y from 0 to 32 for a prediction of 44,
       which is not an alias of 0.
     - serious
     - A conf bit and a 5-bit half-bin index for each axis in the 12-bit
       code. The divide by the period becomes a multiply by (n+1)/256.
     - ``+test=constrainer``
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
       passes.
   * - 8
     - Memory BIST on all fourteen macros at once draws far more than the
       functional peak the grid is sized for, and one capture register per
       pair cannot compare both macros of a pair in one cycle.
     - serious
     - The march runs on one macro at a time and is compared in each pair's
       collar into a sticky fail flag.
     - ``+test=mbist``, also on the final netlist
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
   * - 10
     - Four pairs with 60 um channels and a fixed 400 um band need 1,590 um
       against a core of about 1,600 um, and the default macro halo of 40 um
       would fill the channels.
     - moderate
     - The band takes the rest of the height, at least 200 um, and holds
       only the pins, the luma port and the accumulator. Halos are set by the
       floorplan script. The column fits any core from 1.49 mm up.
     - floorplan check script in CI
   * - 11
     - A cell limit of 60,000 lets a netlist of 90,000 cells through the size
       check.
     - moderate
     - None to the limit. The count is an estimate that synthesis settings
       alone move by half, and the sizing rule with the per-unit count holds
       the size.
     - per-unit cell table of the first synthesis (runs/)
   * - 12
     - The unit table's sum was not stated, five lanes gain no cycle over
       four, and the 3,400 hold buffers on the macro inputs were counted
       nowhere.
     - moderate
     - The plan states the sum, allows 3, 4 or 6 lanes, and counts the hold
       buffers separately in the channel area.
     - per-unit cell table of the first synthesis (runs/)
   * - 13
     - The macro's timing model has no check on A_BIST_EN, so a net from a
       central engine to a macro 1.9 mm away is never held to the idle
       cycles that protect the switch.
     - minor
     - A_BIST_EN is driven from a register in each pair's collar.
     - mbist-mode timing of the collar paths (run r05). The worst
       memory-BIST setup slack at the slow corner is +0.175 ns, on a
       fetch path, and no collar-to-macro path is among the 25 worst;
       hold at the fast corner is +0.112 ns.
   * - 14
     - With two banks a row's spectrum must end while the next row
       accumulates, so the 720p60 budget is 592 cycles a region, not 617.
     - minor
     - The plan states 592 as its own bound, and the measured figure is
       still held to the limit of 617.
     - ``+test=workload``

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
   :widths: 4 38 9 31 18

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The window's mean leaks into bin 1. Vertical bars of luma 100 and 160,
       four pixels each, read m_1 = 33.9 M against m_4 = 10.9 M, so an
       8-pixel period is reported as 32 pixels, and a flat grey region looks
       periodic.
     - serious
     - 508 x SUM of the unweighted samples is added to re_1, which removes
       the mean exactly for the exact tables. A flat region now leaves at
       most 6% of the ENTER magnitude.
     - ``+test=frames``
   * - 2
     - Periods in whole quarter pixels. For n = 27 (9.14 quarter pixels)
       and d = 640, k = 70 and a period of 9 move the vector by 630, ten
       quarter pixels short of the prediction and more than a period off.
     - serious
     - P_n with 10 fraction bits, k x P_n rounded once to a quarter pixel,
       and ties rounded upward in both steps. The example now gives v' = u.
     - ``+test=constrainer``, ``+test=edges``
   * - 3
     - A crossing end takes the other domain's reset asynchronously. An AHB
       reset just before a ``clk`` edge clears the write strobe and data that
       the core is capturing, and a threshold going from 0x0FF to 0x100 can
       become 0x000 or 0x1FF.
     - serious
     - The other domain's reset is synchronized on assertion too and applied
       as a synchronous clear. Payload registers have no reset and are held
       until the receiving end is idle.
     - ``+test=reset_ahb``, ``+test=reset_core``
   * - 4
     - A write issued in the first ``hclk`` cycle after ``hresetn`` rises is
       accepted by the fabric while the bus interface is still held by its
       reset synchronizer, and is silently lost.
     - serious
     - ``hresetn`` is used directly, since the fabric releases it
       synchronously, and its release is timed as a recovery check.
     - ``+test=reset_ahb``
   * - 5
     - Candidates A and B read different words of one map pair on
       consecutive cycles. A stalls in the capture stage, B's word lands in
       the capture register, and A is constrained with B's code.
     - serious
     - The held candidate's own 12-bit code is saved before the newer word
       lands, and words are used in order.
     - ``+test=stalls``
   * - 6
     - After two frames at 10 by 5 regions, software programs 80 by 45.
       Map-valid stays set, so a candidate in region (20, 40) reads word 328,
       which no frame has written, and the hysteresis read uses it too.
     - serious
     - The picture size is stored with each completed map, and a region
       outside it has no period for the constrainer, the hysteresis read and
       MAP_CODE.
     - ``+test=frames``, ``+test=edges``


Found during implementation
===========================

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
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
     - ``model/check_model.py``, ``+test=workload``, ``+test=frames``
