=========
Interface
=========

``pdc`` looks at the luma of each frame, finds the regions whose texture
repeats, and uses what it found to correct the motion estimator's candidate
vectors. Luma enters on the west edge and candidates on the east edge, both
in the core clock ``clk``. Software reaches the registers over AHB-Lite in
the fabric clock ``hclk``, and memory BIST is run from an IEEE 1149.1 TAP in
``tck``. The frame store's passing bus crosses the block from north to south
and shares nothing with it but ``clk``.

The arithmetic behind the map codes and the results is in the plan, in its
sections Spectrum engine, Peak picker and Constrainer.


Ports
=====

Budgets are the delay outside the block, from the clock edge to the pin for
an input and from the pin to the capturing edge for an output. A budget in
percent is of the port's own clock period. Every input is driven by an
``sg13g2_buf_4`` and every output is loaded with 20 fF.

================  =====  ===  =====  =======  =====  ============================================
Port              Width  Dir  Clock  Budget   Edge   Meaning
================  =====  ===  =====  =======  =====  ============================================
``clk``               1  in                   west   Core clock, 7.5 ns (133 MHz)
``rst_n``             1  in   async           west   Core reset, active low
``luma_valid``        1  in   clk    3.0 ns   west   Beat offered
``luma_ready``        1  out  clk    3.0 ns   west   Beat can be taken
``luma_data``        32  in   clk    3.0 ns   west   Four pixels, pixel 0 in bits 7:0
``luma_sof``          1  in   clk    3.0 ns   west   First beat of a frame
``luma_eol``          1  in   clk    3.0 ns   west   Last beat of a line
``cand_valid``        1  in   clk    3.4 ns   east   Candidate offered
``cand_ready``        1  out  clk    3.4 ns   east   Candidate can be taken
``cand_vector``      21  in   clk    3.4 ns   east   Candidate vector {y[9:0], x[10:0]}
``cand_pred``        21  in   clk    3.4 ns   east   Neighbour prediction, same format
``cand_block``       15  in   clk    3.4 ns   east   Block address {by[6:0], bx[7:0]}
``vec_valid``         1  out  clk    3.4 ns   east   Result offered
``vec_ready``         1  in   clk    3.4 ns   east   Result taken
``vec_vector``       21  out  clk    3.4 ns   east   Result vector
``vec_block``        15  out  clk    3.4 ns   east   Block address of the candidate
``vec_replaced``      1  out  clk    3.4 ns   east   The vector was constrained
``pass_in``         136  in   clk    3.75 ns  north  Frame store read bus
``pass_out``        136  out  clk    3.75 ns  south  The same bus two cycles later
``hclk``              1  in                   west   AHB fabric clock, 10 ns (100 MHz)
``hresetn``           1  in   hclk   4.0 ns   west   AHB reset, active low, released on ``hclk``
``hsel``              1  in   hclk   4.0 ns   west   Slave select
``haddr``            12  in   hclk   4.0 ns   west   Byte address, bits 1:0 ignored
``htrans``            2  in   hclk   4.0 ns   west   Transfer type
``hwrite``            1  in   hclk   4.0 ns   west   Write
``hsize``             3  in   hclk   4.0 ns   west   Transfer size, only 3'b010 is accepted
``hready``            1  in   hclk   4.0 ns   west   Previous transfer complete, from the fabric
``hwdata``           32  in   hclk   4.0 ns   west   Write data
``hreadyout``         1  out  hclk   4.0 ns   west   Transfer complete
``hresp``             1  out  hclk   4.0 ns   west   ERROR response when high
``hrdata``           32  out  hclk   4.0 ns   west   Read data
``tck``               1  in                   west   TAP clock, 50 ns (20 MHz)
``trst_n``            1  in   async           west   TAP reset, active low
``tms``               1  in   tck    20%      west   TAP mode select
``tdi``               1  in   tck    20%      west   TAP data in
``tdo``               1  out  tck    20%      west   TAP data out, changes on the falling edge
``test_mode``         1  in          static   west   Scan test mode
``scan_en``           1  in   shift  20%      west   Scan shift enable
``scan_in``           8  in   shift  20%      west   Chain inputs
``scan_out``          8  out  shift  20%      west   Chain outputs
================  =====  ===  =====  =======  =====  ============================================

In scan shift every port has 20% of the 40 ns shift period (8 ns) each way.
``rst_n`` and ``trst_n`` are asynchronous and go to reset synchronizers.
``test_mode`` is held constant within each mode.

A vector holds two's complement components in quarter pixels, x in bits 10:0
(-1024 to 1023) and y in bits 20:11 (-512 to 511). A block address names an
8x8 block, bx in bits 7:0 and by in bits 14:8. Its region is
(r, c) = (by >> 1, bx >> 1).


Luma
====

A beat is transferred at a rising ``clk`` edge where ``luma_valid`` and
``luma_ready`` are both high. ``luma_ready`` is a register output and never
depends on ``luma_valid`` in the same cycle. The source may raise or drop
``luma_valid`` at any time.

A picture is ``cols`` regions wide and ``rows`` region rows tall, each region
16 by 16 pixels, as held in GEOMETRY. A line is 4 x ``cols`` beats. Beat i of
a line carries columns 4i to 4i+3, and column 4i is in bits 7:0. The last beat
of a line has ``luma_eol`` set. A frame is 16 x ``rows`` lines, and its first
beat has ``luma_sof`` set. The geometry is taken from GEOMETRY at the accepted
beat with ``luma_sof``, and the whole frame keeps it.

``luma_ready`` is low in these cases and high otherwise:

* while the core is in reset,
* while memory BIST owns the macros, from BIST entry to BIST exit,
* while the projection bank that the next accumulated line would use is still
  being read by the spectrum engine. This can only begin right after an
  accepted beat with ``luma_eol`` that completes a region row.

Beats that are to be dropped are still taken with ``luma_ready`` high and then
discarded. Input that is not a clean frame is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Outcome
   * - Beats after reset, after BIST or after an abort
     - Dropped until a beat with ``luma_sof``, and not counted.
   * - ``luma_sof`` while a frame is still short of lines
     - The frame is aborted (ABORTS + 1) and this beat starts a new one.
   * - ``luma_eol`` on a beat other than 4 x ``cols`` - 1
     - Bad line. The frame is aborted (DROPPED.BAD + 1, ABORTS + 1).
   * - Beat 4 x ``cols`` - 1 without ``luma_eol``
     - Bad line, as above.
   * - Lines after the last line of a frame, before ``luma_sof``
     - Dropped. DROPPED.SURPLUS counts one for each, at ``luma_eol`` or at
       beat 4 x ``cols`` - 1, whichever comes first.
   * - ``luma_sof`` after exactly 16 x ``rows`` lines
     - A normal new frame.

An abort discards the region row being accumulated. Region rows of the
aborted frame that were already complete are still analysed and written into
the write map, but no map swap follows for that frame, and MAP_VALID is
cleared. MAP_VALID falls at the second ``clk`` edge after the edge that takes
the aborting beat.


Candidates and results
======================

A candidate is transferred at a rising ``clk`` edge where ``cand_valid`` and
``cand_ready`` are both high. ``cand_ready`` is a register output. It is low
while the core is in reset and while memory BIST owns the macros, and it falls
when the input buffer fills.

Once ``vec_valid`` is high it stays high, with ``vec_vector``, ``vec_block``
and ``vec_replaced`` unchanged, until an edge where ``vec_ready`` is high.
Results leave in the order in which candidates came, each exactly once.
``vec_block`` equals ``cand_block``.

With ``vec_ready`` held high and no competing map read, a candidate accepted at
edge E has its result on the outputs with ``vec_valid`` high from edge E+L on,
where L is at most 9. The block then takes and delivers one candidate a cycle.
A map cycle lost to a hysteresis read or a MAP_CODE read delays that candidate
and those behind it by one cycle each, and ``vec_ready`` low stalls the whole
path without loss.

The result passes the candidate unchanged, with ``vec_replaced`` low, when any
of the following holds at the time the candidate's map read is issued:

* CTRL.CONSTRAIN_EN is 0,
* MAP_VALID is 0,
* the region lies outside the size stored with the completed map
  (r >= rows or c >= cols), in which case no map read is made,
* a confident axis would leave its vector range.

Otherwise every confident axis of the region's code is replaced as the plan's
Constrainer section gives, the other axis is kept, and ``vec_replaced`` is
high when at least one axis was confident, even if the value did not change.


Passing bus
===========

``pass_in`` is registered at a stage near the north edge and again at a stage
near the south edge, which drives ``pass_out``. A value sampled on ``pass_in``
at edge E appears on ``pass_out`` after edge E+1. The stages have no reset and
no enable. They run in every mode and through every reset, and their content
is unknown for the first two cycles of ``clk``. In scan test they are part of
the core chains.


AHB-Lite
========

The block is an AHB-Lite slave with one transfer outstanding at a time. An
address phase is taken at a rising ``hclk`` edge where ``hsel``, ``hready``
and ``htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY transfers get a
zero-wait OKAY. Every register is a 32-bit word at ``haddr[11:2]``, and
``haddr[1:0]`` are ignored. ``hwdata`` is taken in the data phase.

All registers live in the core clock, so every accepted transfer crosses to
``clk`` and back. ``hreadyout`` is low during the wait states and high in the
cycle that completes the transfer, with ``hresp`` low and, for a read,
``hrdata`` valid. ``hrdata`` then keeps that value until the next read
completes with OKAY, and is 0 after ``hresetn``. A write, an IDLE or BUSY
transfer and an ERROR response leave it unchanged. The number of wait
states depends on the phase of the two clocks and is at most 16 while the core
runs. A write has taken effect in the core when its transfer completes, so a
read that follows returns the new value.

The ERROR response is the two-cycle response of AHB-Lite. In the first cycle
``hresp`` is high and ``hreadyout`` low, and in the second both are high. It
may be preceded by wait states with ``hresp`` low. A transfer gets ERROR, and
has no effect, when

* ``hsize`` is not 3'b010 (word), or
* the core is in reset, as seen by the bus interface.

The bus interface learns of a core reset through a synchronizer. A transfer
whose address phase comes at least four ``hclk`` cycles after ``rst_n`` falls
gets ERROR while ``rst_n`` stays low, and one whose address phase comes at
least eight ``hclk`` cycles after ``rst_n`` rises gets the normal response. A
transfer that is waiting on the core when the core enters reset ends with
ERROR. Reads of unmapped addresses return 0, and writes to unmapped addresses
or to read-only registers are ignored, all with OKAY.

While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` is low.


TAP
===

The TAP follows the state machine of IEEE 1149.1. ``tms`` and ``tdi`` are
sampled on the rising edge of ``tck``, and ``tdo`` changes on the falling
edge. ``tdo`` carries data only in Shift-IR and Shift-DR. The instruction
register is 4 bits wide, Capture-IR loads 4'b0001, and Test-Logic-Reset
selects IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 10 16 6 68

   * - IR
     - Instruction
     - DR
     - Data register
   * - 0001
     - IDCODE
     - 32
     - Captures 0x10000001 (version 1, part 0, manufacturer 0).
   * - 1000
     - MBIST_CTRL
     - 16
     - [13:0] macro mask, [14] START. Update-DR with START set requests a run
       on the macros in the mask. Capture-DR loads the mask of the last
       Update-DR (0 after ``trst_n``, and kept through Test-Logic-Reset
       reached with ``tms``) with bits 15:14 clear.
   * - 1001
     - MBIST_STATUS
     - 16
     - Capture-DR loads [13:0] fail flags, [14] done, [15] running. Update-DR
       has no effect.
   * - 1111
     - BYPASS
     - 1
     - Captures 0.
   * - others
     - BYPASS
     - 1
     - As BYPASS.

Mask bit i selects macro i, where the projection macros P0 to P7 are 0 to 7
and the map macros M0 to M5 are 8 to 13. A run takes 2,560 core cycles for
each selected macro plus the entry and exit sequence of the plan's Memory BIST
section, so all fourteen take about 270 us. done and the fail flags are
cleared when a run starts, running stays high until the macros are back in
functional use, and done is then set. The fail flags are valid when done is
1. A request while a run is in progress is ignored, and a run with an empty
mask goes through entry and exit and sets done. Only ``trst_n`` and a core
reset abort a run. Reaching Test-Logic-Reset through ``tms`` does not.


Scan
====

``test_mode`` high selects scan test. The two reset synchronizers then pass
``rst_n`` and ``trst_n`` straight through, so the tester controls every
reset, the macros are disabled, and the clock gates are held open by
``scan_en``. ``scan_en`` high shifts and low captures. There are eight chains,
and none mixes clocks.

================  =================  =====  ===============================
Input             Output             Clock  Registers
================  =================  =====  ===============================
``scan_in[5:0]``  ``scan_out[5:0]``  clk    Core, balanced within 20%
``scan_in[6]``    ``scan_out[6]``    hclk   Bus interface
``scan_in[7]``    ``scan_out[7]``    tck    TAP
================  =================  =====  ===============================

The chains are stitched during layout, and their lengths are given with the
netlist. In functional use ``test_mode`` and ``scan_en`` are low.

With ``test_mode`` high and ``scan_en`` low the core and the TAP work as in
functional use, but every macro stays disabled, and a disabled macro keeps
the output of its last read. A BIST run started in this state therefore
fails every selected macro, because March C- reads both all-zero and all-one
words, and leaves the fail flag of every other macro clear.


Registers
=========

All registers are 32 bits wide. Bits not listed read 0 and ignore writes, and
read-only registers ignore writes. Only a core reset returns a register to its
reset value, and no read has a side effect other than the map read of
MAP_CODE. Two reset values differ by revision (see Revisions below), and the
table gives both.

=======  ==========  ===  ==========  ==========  ============================================================
Address  Name        Acc  Reset r1    Reset r2    Fields
=======  ==========  ===  ==========  ==========  ============================================================
0x000    ID          RO   0x50444301  0x50444302  Block identifier and revision
0x004    CTRL        RW   0x00000001  0x00000000  [0] CONSTRAIN_EN
0x008    GEOMETRY    RW   0x00002D50  0x00002D50  [6:0] cols (1 to 80), [13:8] rows (1 to 45)
0x00C    ENTER       RW   0x00021000  0x00021000  [15:0] MAG, [19:16] RATIO, thresholds for a new period
0x010    KEEP        RW   0x00010800  0x00010800  [15:0] MAG, [19:16] RATIO, thresholds for a kept period
0x014    STATUS      RO   0x00000000  0x00000000  [0] MAP_VALID, [1] write map, [2] BIST, [14:8] map cols,
                                                  [21:16] map rows
0x018    FRAMES      RO   0x00000000  0x00000000  [15:0] map swaps, wraps
0x01C    REGIONS     RO   0x00000000  0x00000000  [31:0] codes written into a map, wraps
0x020    DROPPED     RO   0x00000000  0x00000000  [15:0] SURPLUS lines, [31:16] BAD lines, each saturates
0x024    ABORTS      RO   0x00000000  0x00000000  [15:0] aborted frames, saturates
0x028    MAP_REGION  RW   0x00000000  0x00000000  [6:0] column, [13:8] row
0x02C    MAP_CODE    RO   (none)      (none)      [11:0] code, [16] valid, [17] BIST
0x030    REPLACED    RO   0x00000000  0x00000000  [31:0] results with ``vec_replaced`` high, wraps
=======  ==========  ===  ==========  ==========  ============================================================

CTRL
  With CONSTRAIN_EN at 0 every candidate passes unchanged. A write applies to
  candidates accepted after the write completes, and candidates in flight
  may use either value. In revision 2 CONSTRAIN_EN resets to 0, so after a
  core reset every candidate passes unchanged, with ``vec_replaced`` low,
  until software writes it to 1. Firmware writes GEOMETRY, ENTER and KEEP for
  the panel first and then sets CONSTRAIN_EN.

GEOMETRY
  A written field is clamped (0 becomes 1, and values above 80 or 45 become
  the maximum) and reads back clamped at once. The luma port takes the value
  at the next accepted beat with ``luma_sof``, so a write in mid-frame leaves
  the frame in progress alone. If the write and that beat fall in the same
  core cycle, the frame may take either value.

ENTER and KEEP
  A peak passes a threshold pair when P >= MAG x 1024 and 8 x P >= RATIO x
  TOTAL, in the terms of the plan's Peak picker section. KEEP applies when
  the region's previous code for the axis is usable and its index is within
  one of the new index, and ENTER applies otherwise. Each axis is tested
  when its own peak is picked, the horizontal axis about half a region
  before the vertical one. A write applies to each axis whose peak is picked
  after the write completes. An axis picked while the write lands takes the
  old or the new value whole, so a frame, and the two axes of one region,
  may mix the two values.

STATUS
  MAP_VALID is set by a map swap and cleared by a core reset, an abort and
  BIST entry. The write map bit is the index (0 or 1) of the map being
  written. BIST is high from BIST entry to BIST exit. BIST entry is the hold
  of step 1 of the plan's Memory BIST, and BIST exit its release in step 5.
  The map cols and rows are the size stored with the completed map, and are
  0 after reset. BIST leaves the write map bit and the stored size as they
  are.

FRAMES, REGIONS, DROPPED, ABORTS and REPLACED
  FRAMES counts map swaps and REGIONS counts codes written. DROPPED and ABORTS
  count as the Luma section gives, and a BIST entry does not count as an
  abort. REPLACED counts results delivered with ``vec_replaced`` high.

MAP_REGION and MAP_CODE
  A read of MAP_CODE returns the code of region (row, column) of MAP_REGION
  from the completed map, read at the time of the access. valid is high when
  MAP_VALID is set and the region lies inside the completed map's stored
  size, and the code reads 0 when valid is low. While BIST owns the macros,
  MAP_CODE returns bit 17 high with code 0 and valid 0, and no map read is
  made.

The 12-bit code is {h_conf, h_index[4:0], v_conf, v_index[4:0]} with h_conf in
bit 11. An index n from 1 to 31 means a period of 256/(n+1) quarter pixels,
and 0 means no period. The index is stored even when its conf bit is 0.


Revisions
=========

Software tells the revisions apart by ID. Everything that this document
describes holds for both, except the two reset values below.

========  ===========  ==========  =====================================================
Revision  Release      ID          Differences
========  ===========  ==========  =====================================================
1         1.0          0x50444301  CONSTRAIN_EN resets to 1, so candidates are
                                   constrained from the first complete map after a core
                                   reset.
2         1.1          0x50444302  CONSTRAIN_EN resets to 0, so candidates pass
                                   unchanged after a core reset until software sets it.
2         1.2          0x50444302  Revision 2's registers, reset values and ID, in a new
                                   layout with clock gates on its register groups. It
                                   draws less power, and software sees no difference.
2         1.3          0x50444302  Revision 2's registers, reset values and ID, in one
                                   layout for both speed grades: the core clock at
                                   133 MHz or at 160 MHz. Software sees no difference.
2         1.4          0x50444302  Revision 2's registers, reset values and ID, in a
                                   compact layout of 2.598 mm² for the chip's smaller
                                   slot, at both speed grades. Software sees no
                                   difference.
2         1.5          0x50444302  Revision 2's registers, reset values and ID, with a
                                   test loop at each macro for the stuck-at patterns.
                                   Software sees no difference.
2         1.6          0x50444302  Release 1.5's layout, byte for byte, with its power
                                   integrity measured. Software sees no difference.
2         1.7          0x50444302  Release 1.5's layout, byte for byte, with the macros'
                                   access power counted and the droop analysed in time.
                                   Software sees no difference.
========  ===========  ==========  =====================================================

In release 1.1, revision 2 is a metal-only change of revision 1's layout (see
the plan's section on the ECO), and its ports, pins and timing at the ports
are those of revision 1. Release 1.2 makes revision 2 again from synthesis on
the same floorplan, so its pins and outline are those of revision 1 and its
timing at the ports is given by its own models (see the integration notes).
Release 1.3 does the same with the core clock at 6.25 ns, and the same layout
and models serve the chips that clock the block at 133 MHz and at 160 MHz.
At 160 MHz the core-clock port budgets are 2.5 ns for the luma port, 2.83 ns
for the candidate and vector ports and 3.125 ns for the passing bus, each way.
Release 1.4 is 1.3's netlist on a smaller outline, with every port on the
same edge in the same order, so the chip takes a new abstract and new timing
models and the same constraints for each grade.


Where requests meet
===================

Requests that meet on one resource are resolved as below. Where either
outcome is allowed, the order is free and a testbench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Accumulator and spectrum reads on one projection macro
     - The accumulator wins every time. It uses at most three of every four
       cycles of a macro, so a spectrum read waits at most three cycles. Only
       throughput shows it.
   * - A line for a projection bank that is not yet released
     - ``luma_ready`` stays low at the line boundary until the spectrum engine
       has finished the row that holds the bank. No beat is lost.
   * - Three readers of the completed map
     - The hysteresis read goes first, then MAP_CODE, then the constrainer. The
       loser waits a cycle. No code or result changes because of it.
   * - Map swap with a candidate in flight
     - MAP_VALID, the size check and the code all come from the map that was
       complete when the candidate's read was issued, never a mix. A candidate
       accepted after FRAMES has shown the swap uses the new map.
   * - MAP_VALID cleared by an abort or BIST entry with a candidate in flight
     - As for a swap, the state at the candidate's read decides.
   * - Map swap with a MAP_CODE read
     - code and valid both come from the map that was complete at the read.
   * - Peak picker writes against map reads
     - They use different maps and never meet.
   * - MAP_CODE during BIST
     - Bit 17 high, code 0 and valid 0. No map read is made.
   * - Other registers during BIST
     - Read and written as usual. STATUS.BIST is high.
   * - BIST entry against luma
     - The frame is aborted without counting, and ``luma_ready`` falls and
       stays low until exit. Beats are then dropped until ``luma_sof``.
   * - BIST entry against candidates
     - ``cand_ready`` falls. Every accepted candidate is delivered before the
       macros change hands, so BIST mode, not entry, waits until the
       constrainer is empty, which lasts as long as ``vec_ready`` holds a
       result back. A candidate whose read comes after entry passes unchanged,
       because MAP_VALID is then 0.
   * - BIST exit
     - ``luma_ready`` and ``cand_ready`` return. Candidates pass unchanged until
       the first full frame after exit has been swapped in.
   * - START while a run is in progress
     - Ignored.
   * - GEOMETRY write in mid-frame
     - Takes effect at the next accepted ``luma_sof``. The size stored with the
       completed map changes at the swap of the first frame that uses it.
   * - Threshold or CTRL write with work in flight
     - Items in flight may use either value, as the Registers section gives.
   * - Core reset with an AHB transfer waiting on the core
     - The transfer ends with ERROR.


Resets
======

Each clock has its own reset port, and a reset of one domain alone does what
the table gives. No port accepts a transfer while the logic behind it is in
reset. ``luma_ready``, ``cand_ready`` and ``vec_valid`` are low during a core
reset, AHB transfers get ERROR during a core reset, the fabric issues no
transfer during ``hresetn``, and the TAP holds Test-Logic-Reset during
``trst_n``. The passing bus has no reset and keeps flowing.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - Every core register, counter, flag, buffer and state machine returns
       to reset, and candidates in flight are lost. A running BIST is aborted
       and done stays 0. ``luma_ready``, ``cand_ready`` and ``vec_valid`` go
       low at once. AHB transfers get ERROR. The TAP keeps its state.
     - The core leaves reset on the second or third ``clk`` edge after
       ``rst_n`` rises. Beats are dropped until ``luma_sof``, and candidates
       pass unchanged until the first frame is swapped in. AHB transfers get
       the normal response again as the AHB-Lite section gives. No BIST run
       starts and no AHB transfer is replayed.
   * - ``hresetn``
     - The bus interface and its end of the crossing return to idle. A
       register write in flight either completes whole or has no effect.
       Core registers keep their values, and luma and candidate traffic go
       on.
     - A transfer in the first ``hclk`` cycle after release is taken. A read
       returns the registers as they were before the reset.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected. A running BIST
       is aborted, done stays 0, and the macros return to functional use
       within 16 core cycles. A START that has not reached the core when
       ``trst_n`` falls starts no run, or starts one that is aborted at once.
       If no run is in progress the core sees nothing.
     - The TAP leaves reset on the second or third ``tck`` edge. After an
       aborted run, beats are dropped until ``luma_sof`` and candidates pass
       unchanged until the first frame is swapped in, as after any BIST.

Every reset must be held low for at least 100 ns, so that the synchronizers at
both ends of each crossing see it. ``hresetn`` must be released synchronously
to ``hclk``, and ``rst_n`` and ``trst_n`` may change at any time. ``tck`` may
be stopped while the TAP is idle, since the core needs no ``tck`` edge to
leave reset.
