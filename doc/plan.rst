====
Plan
====

Phalanger-PDC is the periodicity detector and vector constrainer of a 720p
frame-rate converter that drives 60 to 120 Hz LCD panels. A motion estimator
that searches a picture of window blinds, fences or text will often lock onto
the wrong repeat of the pattern, because every shift by a whole period looks
equally good. We look at each 16 by 16 region of the incoming luma, measure
its horizontal and vertical period, and keep a map of the periods of the last
complete frame. Each candidate vector that the motion estimator sends us is
then moved, within its own alias class, to the member nearest its neighbour
prediction.

The block is ``pdc``, one flat level in IHP SG13G2 with about 30,000 cells
and fourteen single-port SRAM macros, clocked at 133 MHz. Its ports and
registers are specified in the interface page.


Picture and rates
=================

A 720p60 picture is 1280 by 720 pixels, sent at 74.25 MHz with 1,650 pixel
clocks a line and 750 lines a frame. We cut it into 80 by 45 regions of 16 by
16 pixels. GEOMETRY holds the active size (1 to 80 regions per row, 1 to 45
region rows) so that a testbench can run small frames, and the luma port takes
it at each ``luma_sof``.

Luma arrives four pixels a beat. The core clock is 7.5 ns, so a line takes
22.22 us, or 2,963 core cycles, of which a full line needs only 320 beats.
The luma port therefore runs far below one beat a cycle in real use, and the
spectrum engine is what sets the throughput.

Two budgets follow from these rates.

* A frame lasts 16.67 ms, which is 2,222,222 core cycles, or 617 cycles for
  each of the 3,600 regions. This is the requirement's limit on the measured
  region time.
* With two projection banks, the spectrum of one region row must finish
  while the next row accumulates (see Bank lifetimes). Sixteen lines take
  16 x 2,963 = 47,407 cycles, which is 592 cycles for each of the 80 regions.
  This is the tighter bound of our own architecture, and every accepted lane
  count meets it.

The testbench measures the mean time between finished regions in its
workload run, with luma and candidates offered every cycle, and holds it to
617.


Units
=====

=================  ===========================  =====  =====================================================
Unit               Module                       Clock  Job
=================  ===========================  =====  =====================================================
Luma port          ``luma_if``                  clk    Port register, beat, line and row counters, checks
Accumulator        ``proj_acc``                 clk    Row sums per line, column-sum read-modify-write
Projection store   ``proj_store``               clk    Eight 256x48 macros, bank mux, capture registers
Sample fetch       ``spec_fetch``               clk    Reads a region's 64 window samples, applies the window
DFT lanes          ``spec_lane`` x LANES        clk    Complex multiply-accumulate of one bin a pass
Peak picker        ``peak_pick``                clk    Magnitudes, peak, interpolation, confidence, map writes
Map store          ``map_store``                clk    Six 256x64 macros, map mux, capture registers, map state
Constrainer        ``constrainer``              clk    Nine-cycle candidate pipeline with skid buffers
Registers          ``ctrl_regs``                clk    Register map, counters, map read window
AHB interface      ``ahb_if``                   hclk   AHB-Lite slave and the bus end of the crossing
TAP                ``jtag_tap``                 tck    IEEE 1149.1 TAP and the TAP end of the BIST crossing
Memory BIST        ``mbist``, ``mbist_collar``  clk    March engine, and one collar in each macro pair
Passing bus        ``pass_pipe``                clk    The frame store's two 136-bit pipeline stages
Wrappers           ``sram_256x48`` and others   all    Kit cells behind our own ports
=================  ===========================  =====  =====================================================

The wrappers are ``sram_256x48``, ``sram_256x64``, ``clock_gate``,
``sync_2ff`` and ``reset_sync``. The lane count ``LANES`` is a parameter of
4, 3 or 6, and no result depends on it.


Projection store
================

Sums
----

For each region row the accumulator keeps two kinds of 12-bit sums. A column
sum adds the 16 pixels of one column over the 16 lines of the row, and a row
sum adds the 16 pixels of one region on one line. Both reach at most
16 x 255 = 4,080. A 48-bit macro word holds four sums, sum f in bits
12f+11 to 12f.

Address map
-----------

The eight 256x48 macros form bank 0 (P0 to P3) and bank 1 (P4 to P7). Region
row R goes into bank R mod 2, where R counts complete region rows since core
reset across frames, so consecutive rows always alternate. Macro q of bank b
is P(4b+q).

==================================  ============  ==================================  ==========
Data                                Macro q       Address                             Field
==================================  ============  ==================================  ==========
Column sums of beat i of a line     i mod 4       i div 4 (0 to 79)                   pixel in beat
Row sum of region c on line y       y div 4       80 + 80 x ((R div 2) mod 2) + c     y mod 4
==================================  ============  ==================================  ==========

Region c's 16 column sums are then word c of all four macros, and its 16 row
sums for one row are one word at the same address in all four macros. Row
sums are written with the bit mask set on their field only. A macro uses 240
of its 256 words.

Line 0 of a region row writes its column sums without reading, and lines 1
to 15 read, add and write back. With one region per row a line is only four
beats, so beat i of the next line reads the word that beat i of this line
wrote, four cycles later at full rate. The accumulator must therefore write a
sum back within three cycles of reading it.

Bank lifetimes
--------------

The spectrum of row R reads the column and row sums of row R from bank R mod
2, and the row sums of row R-1 from the other bank, because its vertical
window spans both rows. Meanwhile row R+1 accumulates into that other bank.
Its column sums overwrite those of row R-1, which nobody needs any more, and
its row sums go into the other row-sum area, so the row sums of R-1 survive.
We can follow the first rows of a run.

===  ====  ========  ===========================  ===========================  ==========================
Row  Bank  Row-sum   Accumulates while            Row sums last read by        Row-sum area next written
           area
===  ====  ========  ===========================  ===========================  ==========================
0    0     80        start                        spectrum of row 1            row 4
1    1     80        spectrum of row 0            spectrum of row 2            row 5
2    0     160       spectrum of row 1            spectrum of row 3            row 6
3    1     160       spectrum of row 2            spectrum of row 4            row 7
4    0     80        spectrum of row 3            spectrum of row 5            row 8
===  ====  ========  ===========================  ===========================  ==========================

Bank R mod 2 is released when the spectrum of row R ends. Row R+2 may then
accumulate into it. Its column sums replace those of row R, whose last reader
has just finished, and its row sums replace those of row R-2, whose last
reader was the spectrum of row R-1. So releasing a bank at the end of its own
row's spectrum is enough, and no row-sum area is written while it is still to
be read. A line that would start row R+2 before the release waits with
``luma_ready`` low.

The first row of a frame does not read the previous row, so a frame never
sees its predecessor's sums.

Accumulator and spectrum reads
------------------------------

At one beat a cycle, each macro gets one column-sum read and one write back
in every four cycles, and macro y div 4 also gets one row-sum write for every
four beats (one region). That is at most three of every four cycles, so at
least one cycle in four is free on every macro. The accumulator always wins,
and a spectrum read waits at most three cycles. A region needs 16 spectrum
reads (8 words of column sums and 4 of row sums for each of the two rows) in
its 226 cycles at six lanes, so these waits hardly matter.

Each pair has two capture registers, one for the accumulator and one for the
spectrum engine. Each is loaded in the cycle after its own read, with the
bank select registered alongside the read so that the right macro's output is
taken.

Cut-short rows
--------------

A row that is cut short by an abort (an early ``luma_sof`` or a bad line), by
memory BIST or by a core reset releases its bank and discards its sums. R does
not advance, and nothing partial reaches the spectrum engine. After a core
reset, BIST or an abort, beats are dropped until ``luma_sof``. Complete rows of
an aborted frame still go through the spectrum engine. BIST entry is the
exception and stops the spectrum engine and the peak picker at once.


Spectrum engine
===============

Windows
-------

Each region has a horizontal and a vertical window of 32 unsigned 12-bit
samples x[n].

* Horizontal: x[n] = colsum(16c - 8 + n) of row r, which is the region's own
  16 columns with 8 of each neighbour. A column left of the picture is
  mirrored as colsum(-1-k) = colsum(k), and one at or right of 16 x cols as
  colsum(16 x cols + k) = colsum(16 x cols - 1 - k), for k = 0 to 7. With one
  region per row both sides are mirrored.
* Vertical: x[n] = rowsum(r-1, c, line n) and x[16+n] = rowsum(r, c, line n)
  for n = 0 to 15, because the region below is not complete when row r is.
  In the first row of a frame x[n] = rowsum(0, c, line 15-n).

For example, region c = 0 takes x[0] to x[7] from columns 7 down to 0, and
x[8] to x[31] from columns 0 to 23.

Tables
------

The window is a periodic 32-point Hann table, h[n] = round(128 x (1 -
cos(2 pi n/32))), from 0 to 256. The twiddles are C[m] = round(127 x cos(2 pi
m/32)) and S[m] = round(127 x sin(2 pi m/32)), signed 8 bits. Rounding is to
the nearest integer, and no value falls on a tie. The values below were
computed from these formulas.

==  ====  ====  ====  ==  ====  ====  ====
 n  h[n]  C[n]  S[n]   n  h[n]  C[n]  S[n]
==  ====  ====  ====  ==  ====  ====  ====
 0     0   127     0  16   256  -127     0
 1     2   125    25  17   254  -125   -25
 2    10   117    49  18   246  -117   -49
 3    22   106    71  19   234  -106   -71
 4    37    90    90  20   219   -90   -90
 5    57    71   106  21   199   -71  -106
 6    79    49   117  22   177   -49  -117
 7   103    25   125  23   153   -25  -125
 8   128     0   127  24   128     0  -127
 9   153   -25   125  25   103    25  -125
10   177   -49   117  26    79    49  -117
11   199   -71   106  27    57    71  -106
12   219   -90    90  28    37    90   -90
13   234  -106    71  29    22   106   -71
14   246  -117    49  30    10   117   -49
15   254  -125    25  31     2   125   -25
==  ====  ====  ====  ==  ====  ====  ====

Bins
----

The windowed sample is ws[n] = (x[n] x h[n]) >> 4, unsigned 16 bits (at most
65,280). For bins k = 1 to 16,

* re_k = sum over n of ws[n] x C[(k n) mod 32],
* im_k = sum over n of ws[n] x S[(k n) mod 32],

in 30-bit signed accumulators. A sum is at most 127 times the sum of ws[n],
which is 132,648,960 for a white window. With the bin-1 correction below
added, every value stays under 2^28, so nothing overflows.

Mean removal
------------

A window's mean is not texture, but a Hann-weighted window leaks it into bin
1. For a constant window x[n] = M and exact tables,

* re_1 = (127 M/16) x (128 x sum cos(2 pi n/32) - 128 x sum cos^2(2 pi n/32))
  = (127 M/16) x (0 - 128 x 16) = -16,256 M,
* im_1 = 0, and re_k = im_k = 0 for k = 2 to 16.

With SUM = sum of x[n] = 32 M, bin 1 therefore carries -508 x SUM. Since the
bins are linear in x, the same term is the mean's share of any window, so we
add 508 x SUM to re_1 and leave every other bin as it is. SUM is the
unweighted 17-bit sample sum, which the sample fetch adds up as it goes, and
the correction needs no extra pass.

The rounded tables and the shift leave a small residue. A flat region gives
at most m = 236,640 in any bin (flat white, M = 4,080), about 6% of the reset
ENTER magnitude of 4,194,304, so it is never confident.

As an example, take vertical bars of luma 100 and 160, four pixels each. The
column sums alternate between 1,600 and 2,560 every four columns, an 8-pixel
period, which is bin 4. Without the correction bin 1 reads m_1 = 33,902,810
against m_4 = 10,894,080, and the picker would report a 32-pixel period.
With it, m_1 falls to 90,330 and the peak is bin 4.

Lanes and passes
----------------

Lane l (0 to LANES-1) computes bin k = l + 1 + p x LANES in pass p, for p = 0
to ceil(16/LANES) - 1. Bins above 16 are computed and dropped. All lanes see
the same windowed sample each cycle, and each forms its own phase (k n) mod 32
by adding k every cycle. The horizontal passes come first, then the vertical
ones. Each pass takes 32 sample cycles, and then one cycle for each of its
bins up to bin 16, in which the lanes shift their sums down to lane 0, which drives the bin
stream. The first pass of each axis takes one more cycle for the bin-1
correction. A region therefore takes 2 x (32 x ceil(16/LANES) + 17) cycles
plus any read waits. We spend
these 34 cycles rather than a second result register in every lane (about
240 flops at four lanes).

=====  ======  ===============  ===================
LANES  Passes  Cycles a region  Cycles a region row
=====  ======  ===============  ===================
3      6       418              33,440
4      4       290              23,200
6      3       226              18,080
=====  ======  ===============  ===================

Five lanes would still need four passes, so they gain nothing over four. All
three counts are well inside the 592 cycles of the row window and the 617 of
the requirements.

The bins go to the peak picker at most one a cycle, with no backpressure, in
the order horizontal 1 to 16, then vertical 1 to 16, then the next region.
Each bin carries its region, axis and the geometry of its frame.


Peak picker
===========

Each axis is judged from its 16 bins.

* Magnitude: m_k = max(abs(re_k), abs(im_k)) + ((3 x min(abs(re_k),
  abs(im_k))) >> 3). It is within -3% and +7% of the true magnitude.
* Peak: K is the smallest k with the largest m_k, P = m_K, and TOTAL is the
  sum of all 16 m_k.
* Interpolation in half bins: with a = m_(K-1) (0 for K = 1) and b = m_(K+1)
  (0 for K = 16), n = 2K if b > a and 7b > 5P, else n = 2K-2 if a >= b and
  7a > 5P, else n = 2K-1. If P = 0, n = 0.

The 5/7 comes from the Hann main lobe. A tone exactly on bin K gives its
neighbours P/2, and a tone a quarter bin off gives the nearer neighbour 0.714
of the peak, which is where the index should step to the half bin. A first
draft stepped at P/2, and the rounded tables then put an on-bin tone's
neighbours 0.3 to 0.6% over it: the 0/255 picket fence and the 100/160 bars
(8-pixel period, n = 7) came out as n = 6 or 8.

The index n from 1 to 31 names the bin (n+1)/2, so the period is
256/(n+1) quarter pixels, from 128 down to 8. All comparisons are on exact
integers.

A threshold pair passes when P >= MAG x 1024 and 8 x P >= RATIO x TOTAL.
Both pairs are sampled from the registers with P and TOTAL at the end of the
axis, because the tests then take nine cycles, one RATIO bit a cycle, and a
register write in between must not mix old and new bits. The axis is
confident when P is not 0 and it passes KEEP, if its previous code is
usable and within one of the new index (abs(n - n_prev) <= 1), or ENTER
otherwise. The previous code is the same region's code in the completed map,
and it is usable when MAP_VALID is set, the region lies inside the size
stored with that map, and its conf bit is 1 with a non-zero index. KEEP is
the lower pair, so a period that has been found once holds through a frame
or two of weaker texture.

The code is {h_conf, h_n[4:0], v_conf, v_n[4:0]}, h_conf in bit 11. n is
stored even when conf is 0. A code with conf set and index 0 cannot be
written, and a reader treats it as not confident.

The peak picker reads the previous codes once for every word of five regions
(when c mod 5 = 0), and takes MAP_VALID and the stored size when it decides
each region's code. It writes each code into the write map with the bit mask
on its field. Its reads have the highest priority on the map and its writes go
to the other map, so it never waits.


Map store
=========

The six 256x64 macros hold two frame maps, map 0 in M0 to M2 and map 1 in M3
to M5, paired as M0/M3, M1/M4 and M2/M5. A 64-bit word holds five codes.

=============  ===========================  ==========================
Item           Rule                         Example, region (20, 40)
=============  ===========================  ==========================
Word           16r + c div 5                328
Field          c mod 5, bits 12f+11:12f     0, bits 11:0
Macro          3m + (word div 256)          M1 in map 0, M4 in map 1
Address        word mod 256                 72
=============  ===========================  ==========================

A full map takes 720 of its 768 words, and bits 63:60 of a word are never
written.

Frame F is written into one map while the three readers use the other,
completed map. When the last region (rows-1, cols-1) of a frame has been
written, the maps swap. The write map index toggles, the completed map takes
that frame's size as its stored size, MAP_VALID is set and FRAMES counts one.
MAP_VALID is cleared by a core reset, BIST entry and an abort. Because the
previous codes always come from the completed map, one flag serves both the
constrainer and the hysteresis read. The stored size keeps a larger picture
programmed after a smaller one from reading words that no frame has written.

The completed map's readers are, in order of priority, the hysteresis read,
the register window (MAP_CODE) and the constrainer. Each pair has two capture
registers, one for the constrainer and one for the other two readers. Each is
loaded in the cycle after its own read whatever a stall does, with the map
select registered alongside the read, so a swap between read and capture does
not change which macro is taken.


Constrainer
===========

Arithmetic
----------

The constrainer takes one candidate a cycle. Its region is (by >> 1,
bx >> 1), and whether it is constrained at all is given in the interface
page. For each confident axis, with component v, prediction u and index n,

* d = u - v (12 bits signed for x, 11 bits for y),
* q = d x (n+1),
* k = (q + 128) >>> 8, the number of periods, rounded,
* disp = (k x P_n + 512) >>> 10, the move in quarter pixels, rounded,
* v' = v + disp.

The shifts are arithmetic, which floors, so both roundings take a tie upward,
toward plus infinity (q = 128 gives k = 1, and q = -128 gives k = 0). Because
the code holds the bin rather than the period, the divide by the period is
the multiply by (n+1) and the shift by 8. The period itself comes from the
18-bit table P_n = round(262,144/(n+1)), which is 256/(n+1) quarter pixels
with 10 fraction bits. No entry falls on a tie.

==  ===  ======  ======  ==  ====  =====  =====
 n  bin      qp     P_n   n   bin     qp    P_n
==  ===  ======  ======  ==  ====  =====  =====
 1    1  128.00  131072  17     9  14.22  14564
 2  1.5   85.33   87381  18   9.5  13.47  13797
 3    2   64.00   65536  19    10  12.80  13107
 4  2.5   51.20   52429  20  10.5  12.19  12483
 5    3   42.67   43691  21    11  11.64  11916
 6  3.5   36.57   37449  22  11.5  11.13  11398
 7    4   32.00   32768  23    12  10.67  10923
 8  4.5   28.44   29127  24  12.5  10.24  10486
 9    5   25.60   26214  25    13   9.85  10082
10  5.5   23.27   23831  26  13.5   9.48   9709
11    6   21.33   21845  27    14   9.14   9362
12  6.5   19.69   20165  28  14.5   8.83   9039
13    7   18.29   18725  29    15   8.53   8738
14  7.5   17.07   17476  30  15.5   8.26   8456
15    8   16.00   16384  31    16   8.00   8192
16  8.5   15.06   15420
==  ===  ======  ======  ==  ====  =====  =====

The fraction bits matter. Take n = 27, whose period is 9.14 quarter pixels,
and d = 640. Then q = 17,920, k = 18,048 >>> 8 = 70, and disp = (70 x 9,362 +
512) >>> 10 = 655,852 >>> 10 = 640, so v' = u as it should be. A table of
whole quarter pixels (9) would have moved the vector by 630, ten quarter
pixels short, which is more than a period.

If any confident axis gives v' outside its range (x from -1024 to 1023, y
from -512 to 511), the whole candidate passes unchanged with ``vec_replaced``
low. Otherwise the confident axes take v', the others keep v, and
``vec_replaced`` is high when at least one axis was confident.

Pipeline
--------

A candidate accepted at edge E moves one stage an edge. The map address
register is loaded at E+2 and requests the read in the cycle that follows, the
macro takes the address at E+3, and the word is in the pair's capture register
at E+4.

====  ====================  =================================================================
Edge  Stage                 Work
====  ====================  =================================================================
E     Port register         Candidate from the input skid buffer
E+1   Region and            Region address, d for both axes
      differences
E+2   Map address           Word and field, inside check and MAP_VALID, request to the map store
E+3   Macro access          The macro registers the address
E+4   Map capture           Word in the constrainer's capture register of the pair
E+5   Field select          12-bit code, confident axes
E+6   Quotient multiply     q = d x (n+1) for both axes, P_n looked up
E+7   Rounding              k for both axes
E+8   k x P_n               Products for both axes
E+9   Sum and range check   disp, v', range check, output register, ``vec_valid``
====  ====================  =================================================================

So the latency from the accepting edge to the edge that presents
``vec_valid`` is nine, with the registered ports and the map read included.
The inside check and MAP_VALID are registered with the map address from the
map state that the same edge leaves, a swap or a clear included, so they always
belong to the map that the request reads and no swap or clear costs a cycle.
The testbench measures the largest latency with ``vec_ready`` high and the map
otherwise idle, and holds it to 9, and a second bench holds it to 9 with
``cand_ready`` high across a swap and across an abort's clear.

Skid buffers and stalls
-----------------------

Both ports have a two-entry skid buffer that is bypassed when empty, so it
adds no latency. ``cand_ready`` comes from a register, and ``vec_ready``
enables only the output stage. When ``vec_ready`` falls, the stall reaches
the inner stages one edge later, and the output buffer takes the results that
are still moving. In the same way the input buffer takes the candidates that
arrive in the cycle before ``cand_ready`` falls.

A candidate that loses the map cycle to a reader of higher priority waits in
the map address stage, and the stages behind it hold. A capture register is
loaded in the cycle after its read whatever a stall does. When a candidate is
held in the capture stage and a newer candidate's word is about to land on
top of it, the held candidate's own 12-bit code is saved first, so a stall
never gives one candidate another's code. A candidate's size check and code
always come from the map that was complete when its read was issued.

BIST mode, not BIST entry, waits until the constrainer is empty, which is
when every accepted candidate has been delivered.


Clocks, resets and modes
========================

Clocks
------

=======  ======  =======  ==================================================
Clock    Port    Period   Registers
=======  ======  =======  ==================================================
Core     clk     7.5 ns   Everything but the two below, and every macro
AHB      hclk    10 ns    ``ahb_if``
TAP      tck     50 ns    ``jtag_tap``
=======  ======  =======  ==================================================

The three clocks are asynchronous to each other. Every crossing uses a
two-flop ``sync_2ff`` on a toggle or a handshake while its data is held
stable, and is bounded by a maximum delay of 7.5 ns. There are three
crossings: the register access between ``hclk`` and ``clk``, the BIST request
and status between ``tck`` and ``clk``, and the resets. The macros' A_CLK and
A_BIST_CLK both take ``clk``. The lanes run on a gated copy of ``clk``
through ``clock_gate``, enabled while the spectrum engine works.

Resets
------

Each clock has its own active-low reset port, asserted asynchronously.

* ``rst_n`` goes through a ``reset_sync`` in ``clk`` (two flops on the
  release).
* ``hresetn`` is released synchronously to ``hclk`` by the AHB fabric, so the
  bus interface uses it directly, and its release is timed as a recovery
  check against ``hclk``. Without a synchronizer in the way, a transfer in
  the first cycle after release is taken.
* ``trst_n`` goes through a ``reset_sync`` in ``tck``.
* In test mode both ``reset_sync`` outputs are the reset ports themselves.
* Each end of a crossing takes the other domain's reset through a plain
  two-flop synchronizer, which also delays its assertion, and applies it as
  a synchronous clear of its control state. Payload registers have no reset
  and are held until the receiving end is idle.

So a reset of one domain never clears, in the middle of a cycle, logic that
the running domain samples. Without the last rule, an AHB reset that arrived
while a threshold write was being taken could leave the threshold with some
bits old and some new. All registers live in the core domain, so a core reset
returns them to their defaults and an AHB reset alone touches only the bus
interface. What each reset alone does at the ports is given in the interface
page.

Modes
-----

=======  ================  ===================================  ======================
Mode     Name              Clocks                               Held
=======  ================  ===================================  ======================
func     functional        clk 7.5, hclk 10, tck 50 ns          test_mode 0, scan_en 0
shift    scan shift        all three at 40 ns (25 MHz)          test_mode 1, scan_en 1
capture  stuck-at capture  all three at 40 ns (25 MHz)          test_mode 1, scan_en 0
mbist    memory BIST       as func                              test_mode 0, scan_en 0
=======  ================  ===================================  ======================

In the mbist mode the BIST paths into the macros are timed at ``clk`` as
well. Setup uncertainty is 3% of each period (0.225 ns on ``clk``) and hold
uncertainty 50 ps. Timing is checked in every mode at the slow corner
(1.08 V, 125 C) and the fast corner with 5% on-chip variation.


Memory BIST
===========

A run is requested through the TAP and carried out by the engine in ``clk``.

1. The engine raises its hold, which drops ``luma_ready`` and ``cand_ready``,
   aborts the frame and clears MAP_VALID.
2. It waits until the constrainer is empty.
3. After two idle cycles it sets BIST mode, and each collar registers
   A_BIST_EN. After two more idle cycles the march starts.
4. It runs March C- on each selected macro in index order, one macro at a
   time: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0).
   That is 10 x 256 = 2,560 cycles a macro, with all-zero and all-one words
   and the full mask.
5. It drains the last compare, clears BIST mode, idles two cycles, releases
   the hold and sets done.

Macros P0 to P7 are numbered 0 to 7 and M0 to M5 are 8 to 13. The engine
broadcasts address, operation and background to the collar in each pair's
channel. The collar registers them, drives the pair's A_BIST pins from
registers, captures A_DOUT the cycle after a read, compares it one cycle later
and keeps a sticky fail flag for each of its two macros. A_BIST_EN comes from
a register in the collar because the macro's timing model has no check on it,
so only a short, registered path can be trusted to change it within the idle
cycles that the datasheet asks for.

We test one macro at a time. All fourteen at once would draw far more than
the functional peak that the power grid is sized for. One macro accessed
every cycle stays below that peak, in which the accumulating bank, the
spectrum reads, the map writes and the constrainer's reads keep several
macros busy in the same cycle. A run over all fourteen takes 35,840 cycles
plus entry and exit, about 270 us. ``trst_n`` or a core reset aborts a run
and returns the macros to their functional ports.


Scan
====

There are eight scan chains. ``scan_in[5:0]`` and ``scan_out[5:0]`` are the
core chains, balanced so that the shortest is at least 80% of the longest.
``scan_in[6]`` is the ``hclk`` chain and ``scan_in[7]`` the ``tck`` chain.
No chain mixes clocks, and no chain ends on the first stage of a
synchronizer. Reset asserts asynchronously and releases synchronously, and in
test mode the reset ports reach the registers directly so that the tester
controls them. These are the practices of "Scan Chain Design, Advanced:
Multiple Chains, Balancing, Clock and Reset", sections 4.2 to 4.5.

Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with ``scan_en`` on
the test enable. In test mode both enables of every macro are held low. The
RTL ties ``scan_out`` low, and the chains are stitched by location after the
first global placement.

Capture procedure
-----------------

A pattern is loaded through all eight chains at once, captured with one pulse,
and unloaded while the next pattern is loaded. The tester drives ``clk``,
``hclk`` and ``tck`` from one source, so in most patterns all three pulse
together in the capture, exactly as in the shift. The paths between the domains
are timed in the capture mode on one 40 ns period (``constraints/capture.sdc``).
That timing holds only while the three clock pins rise together, and our trees
differ: at the fast corner ``clk`` arrives 0.66 to 0.94 ns after its pin,
``hclk`` 0.31 to 0.34 ns and ``tck`` 0.50 to 0.53 ns. A register that captures
from another domain would see the tester's skew between its clock channels,
which we can't bound. The 102 flops whose data or clock-gate enable comes from
another domain's flops (the first stages of the synchronizers among them) are
therefore never compared after an all-clock capture. In the shift no path
crosses a domain, since no chain mixes clocks.

Those 102 registers are tested by a capture of one clock at a time (release
1.8). Its three procedures pulse ``clk``, ``hclk`` or ``tck`` once and hold the
other two low through the cycle, with ``scan_en`` low and the resets high. The
registers of the held clocks keep their loaded values, so a register that
captures from another clock sees sources that the load set and that nothing
moves, and it is compared after a capture of its own clock. After a capture of
another clock it holds its load and is compared like any held register. The
generator keeps release 1.5's patterns unchanged for the bulk and adds
one-clock patterns only for the faults that those leave.

In a one-clock capture a path between clocks starts at the last shift edge of
its source, one period before the capture pulse, and the source does not pulse
again until the first edge of the unload, one period after it. Setup therefore
has 40 ns less the tester's skew and the difference of our trees (under 1 ns),
and hold has a full period, which the same-edge hold check of the capture mode
covers with margin. At the last shift edge the capturing register is itself
shifting, so the path from the other clock is not sampled there. Within the
pulsed clock the paths are those of the all-clock capture.

A held clock's gates see their clock low through the cycle and pass no pulse.
The ``tdo`` flop takes the falling edge of ``tck``. In the ``clk`` and ``hclk``
captures it keeps the value of the last shift and is compared, and after a
``tck`` pulse its value is unknown, as in the all-clock capture. The macro
outputs are unknown in test mode and reach no compared point through the test
loop. ``make atpg`` writes an X analysis that gives every unknown flop and
output of each procedure its reason, and stops on an unknown without one.

Every cycle is 40 ns. Inputs change at 5 ns, outputs are strobed at 15 ns, and
a pulsed clock rises at 20 ns and falls at the start of the next cycle. The
port budgets of the shift and capture modes (a fifth of the period) are the
chip's, for its own scan pins. The tester's inputs arrive 25 ns after the
previous edge, later than that budget, and still 15 ns before the next one.
That is enough: with the budget, the capture mode's worst input path to a
rising edge has 25.86 ns of slack at the slow corner (``rst_n`` to a clock
gate of ``u_ctrl_regs``), so it needs less than 6 ns. The one path to the
falling edge, ``scan_in[7]`` to the ``tdo`` flop, gets 35 ns from the tester.

==========  =====================================================================
Pattern     Capture cycle
==========  =====================================================================
capture     ``scan_en`` 0, the resets high, every clock pulsed once
one clock   ``scan_en`` 0, the resets high, one of ``clk``, ``hclk`` and ``tck``
            pulsed once, the other two low
reset       ``scan_en`` 0, no clock pulse, one or more reset ports asserted, then
            released in one more cycle without a pulse before the unload
chain test  ``scan_en`` 1, every clock pulsed: one more shift cycle
==========  =====================================================================

``test_mode`` stays high from the test setup to the end. Outputs are compared
in the capture cycle before the pulse, and never in a reset pattern, since the
reset changes them within the cycle. The reset patterns test the reset trees
from the ports to every ``RESET_B`` pin, as "Scan Chain Design, Advanced:
Multiple Chains, Balancing, Clock and Reset", section 4.4, asks for the reset
network. The flop that drives ``tdo`` takes the falling edge of ``tck``, after
the rest of the block has captured, so its captured value is compared only
after a capture that leaves ``tck`` low. Its load still counts: it is the first
cell of chain 7. A chain-test pattern therefore checks every flop's load and
every flop's shift but the ``tdo`` flop's, which the next cell of chain 7
shows. The 102 registers across clocks are compared in a chain test too
(release 1.8): ``scan_en`` selects their chain neighbour, which has their own
clock, and their clock gates are held open by it, so nothing from another
clock is sampled. Only their functional input counts as unknown there, so a
scan enable stuck low on one of them is not credited to a chain test.

The clock gates follow their functional enables in the capture, so a gated
group captures only where its enable is high, and holds otherwise. A held
register is compared like any other, which is how the enables are tested.

Fault model and grading
-----------------------

Faults are single stuck-at faults on every pin of every logic cell of the
routed netlist, tie and spare cells included. Decap, fill and antenna cells are
left out. Faults are collapsed by equivalence inside each cell (equal faulty
functions) and along each net with a single load. ``make atpg`` runs our own
generator (``atpg/``): random patterns first, then one SAT problem a remaining
fault over its cone, with the patterns merged where their care bits agree.
Each fault ends in one of these classes:

==============  ================================================================
Class           Meaning
==============  ================================================================
DT              detected by a pattern in the simulation of the final set
TI              tied: the site is constant from the tie cells and ``test_mode``
BL              blocked: no pattern detects it with ``test_mode`` high, the SAT
                problem being unsatisfiable, but one could with it low
RE              redundant: unsatisfiable with every input free
UU              unused: no path from the site to an output or a chain flop
AU-shadow       every path from the site ends at a macro input
AU-procedure    testable only with a macro output known, or with inputs that
                no capture procedure applies together
AB              no pattern detects it, no proof either
==============  ================================================================

TI, BL, RE and UU are untestable. Test coverage is DT over all faults less the
untestable ones, and fault coverage is DT over all faults.

From release 1.8 a fault also counts as detected in production where the
memory BIST, run through the TAP after the patterns, detects it in a fault
simulation of the final netlist with the kit's cell and macro models, the
fault forced, the integration notes' TAP sequence at the core clock and the
``tdo`` bits that the tester compares differing from the good run, from both an
all-zero and an all-one start. The production test's coverage is then the
faults that the patterns or the BIST detect over the same denominator, all
faults less TI, BL, RE and UU, so neither the classes nor the denominator
change. Both figures are always given side by side. The target is 98% for the
production test, and the patterns' own test coverage must stay at release
1.5's 96.78% or above.

The simulation is three-valued. A macro output is unknown (X) in test mode, and
so is the value that the ``tdo`` flop captures. The model holds the scan path
free of faults during the load and unload, and tests the scan path itself with
the chain-test patterns, in which every flop takes its neighbour's value.

Test loop
---------

The first grading, on release 1.4's netlist, gave 88.9% test coverage. Almost
all of the miss was at the macros. The readers of the projection and map
stores select between the two macros of a pair before their capture
registers, and the collars compare the read data. With the macro outputs
unknown, none of that logic could be tested (11,720 faults), nor could the
logic that only drives the macros' inputs (6,192 faults).

Each macro wrapper therefore has a test loop. In test mode the read data is
the write data, with the address folded into the low eight bits by XOR, so the
readers see values the patterns control and the write path and address are
observed through them. The loop is a multiplexer on each read-data bit,
selected by ``test_mode``, so it adds one cell to the macro's read path in
functional mode. That read path does not set the 160 MHz margin. The worst
read of 1.4 had 0.37 ns at the slow corner against 0.18 ns for the worst path
of the block. With the loop, the worst reads have 0.147 ns (a collar's capture
register) and 0.164 ns (a spectrum capture register), and the block's worst
path, elsewhere, has 0.097 ns. A wider loop that also folded in the write mask and the
controls was tried and dropped, because its 1,100 more cells left 2,178 tracks
of global-route overflow at the channel mouths.

Coverage by unit
----------------

With the loop, and with the registers across clocks left unobserved, the test
coverage was 96.78% (run r43), short of the 98% target. Release 1.8 adds three
things, graded in run r65 on the main line's final netlist. The one-clock
captures and the chain tests compare the registers across clocks, which takes
the patterns to 97.23% with 1,275 patterns. The memory BIST, simulated as the
tester runs it, detects 1,530 of the 4,548 faults that the patterns leave,
every BIST mask tie and every BIST data and address fault among them, which
gives the production test 98.16%. Every unit without a macro or a crossing is
at 99.9% or more of its testable faults.

==================================================  ==========  ==========
Undetected, collapsed                               r43         r65
==================================================  ==========  ==========
Macro shadow (BIST mask ties 768, BIST data and     3,066       1,715
address 688, write data 674, write mask 467,
controls and mixed 623)
Loop selects stuck towards the macro, and the       2,207       1,287
logic seen only across clocks
Aborted at the SAT solver's conflict limit          17          16
==================================================  ==========  ==========

What is left at the macros is the functional port's write data, write mask and
controls, which the march never uses, and the loop selects. Patterns that
write a macro in one capture and read it in the next would reach the first
group, and are not made.


Floorplan
=========

Outline
-------

We expect about 0.5 mm² of standard cells at the first synthesis (estimate),
and the macros take 8 x 70,850 + 6 x 93,181 um² = 1.126 mm². Utilization is
cells plus macros over the core, so 53% gives

* core area = (0.5 + 1.126) / 0.53 = 3.07 mm²,
* height = sqrt(3.07 / 1.2) = 1.60 mm, width = 1.2 x 1.60 = 1.92 mm.

The outline is computed again from the synthesized area and frozen at RTL
freeze. The RTL was frozen at commit 8f1371b, with 484,316 um² of synthesized
cells at six lanes, which gives the frozen outline:

==========  =================  ==============
            Width x height     Area
==========  =================  ==============
Die         1917.00 x 1598.94  3.065 mm²
Core        1908.96 x 1591.38  3.038 mm²
==========  =================  ==============

The core sits about 4 um inside the die on every side. After freeze an
RTL change needs a reason from a report, a review or a failing test, named in
its commit. The flow takes the frozen outline as a setting, so a later
netlist of another size keeps it (release 1.2 synthesizes to 465,775 um²
of cells, against 484,316 at freeze).

Macro pairs
-----------

A macro is 118.78 um tall, 596.48 um (256x48) or 784.48 um (256x64) wide, with
all its pins on one long edge on Metal2 and Metal1 to Metal4 blocked over it.
We stack the macros in pairs that face each other across a channel, 88 um
for a projection pair and 100 um for a map pair. The lower macro of each pair
is mirrored about the x axis (MX) so that its pins face up, and the upper one
is placed unrotated. A projection pair is 2 x 118.78 + 88 = 325.56 um tall and
a map pair 2 x 118.78 + 100 = 337.56 um.

The channels were 80 um at first. Every wire of a pair leaves through the open
end of its channel, and at 80 um the global route of the first routed layouts
overflowed there: by up to a fifth of the horizontal tracks at the west ends
of the map channels and by a tenth at the east ends of the projection
channels (run r07 in runs/). The map column had room to grow into the open
south-east and the band between the projection pairs had room to lose 32 um,
so we widened the channels by those shares.

The channel holds the bank or map mux, the capture registers, the BIST
collar, the field enables that build the write masks, and the hold buffers on
the macro inputs. The macros' input hold reaches about 1 ns at the slow corner
(1.38 ns at the slowest slews of their tables), so nearly every input needs
delay cells, about 3,400 in all. The floorplan script sets a 10 um halo on
every macro edge that faces rows of cells and none where two pairs abut, so
68 um of a projection channel's height and 80 um of a map channel's are left
for rows. The channel content (estimate) is about 25,000 um², against
40,600 um² of rows in a projection channel (68 x 596) and 62,800 um² in a map
channel (80 x 784).

Columns
-------

* West: the four projection pairs P0/P4, P1/P5, P2/P6 and P3/P7 in one column,
  4 x 325.56 = 1,302 um tall. Two pairs sit north and two south of a band that
  takes the rest of the core's height, 1,591 - 1,302 = 289 um, with 269 um of
  rows inside the halos (at least 200 in releases 1.0 to 1.3; the compact
  outline of 1.4 has 141.5). The band holds every west pin, the
  luma port and the accumulator.
* East: the three map pairs M0/M3, M1/M4 and M2/M5 in one column,
  3 x 337.56 = 1,013 um tall, in the north-east. The constrainer sits below
  them in the south-east, next to the candidate and result pins. The rows
  there are 579 um by 784 um.
* Middle: the rest, 1,920 - 596 - 784 - 2 x 10 = 520 um wide. The bus
  interface, registers, TAP and BIST engine sit at its west side, and the
  sample fetch, lanes and peak picker fill the rest.

The open south-east
-------------------

The constrainer takes only the east half of the rows below the map column,
next to its pins (80% of its cells lie between x = 1,556 and 1,830 um), and
the rest of those rows, about 0.4 mm², holds no logic. We kept it so, and let
no unit spread into it, for three reasons that the routed layout r07 shows.
The global route overflows only at the open ends of the channels and at the
west and east pins, never inside the middle column (3 tracks in its 100 um
squares in all), so the lanes and the peak picker gain nothing from more room.
The lanes feed from the projection store in the west column and into the peak
picker beside them, so moving them east would lengthen their busiest wires by
some 500 um. The worst paths run from the sample fetch's load strobe into the
lanes' accumulators and inside the peak picker (+0.79 ns at the slow corner
in r07), all within the middle column, and none runs through the south-east.
The map
column's wider channels took 60 um of its height, and its rows carry decap
filler like every free row.

Pins
----

========  =========================================================  ====
Edge      Ports                                                      Pins
========  =========================================================  ====
West      ``clk``, ``rst_n``, luma, AHB, TAP, scan                   149
East      candidates and results                                     98
North     ``pass_in``, within the middle column                      136
South     ``pass_out``, within the middle column                     136
========  =========================================================  ====

The 149 west pins fit the 289 um band at a pitch of about 1.9 um. The pin
placer set them for release 1.0 within these sides, and from release 1.2 on
the flow places every pin where 1.0's abstract has it, so a new netlist
cannot move a pin.

Read path
---------

The macros' access time is about 5.5 ns at the slow corner (5.26 to 5.57 ns
over the slews and loads of the timing model), so their outputs
go straight into the capture registers in the channel. The path is the
access time, the pair's 2:1 mux (about 0.3 ns), a short wire (about 0.1 ns)
and the setup of a scan flop (about 0.4 ns), 6.3 ns in all, or 6.6 ns with
5% derate. That is against 7.5 - 0.225 = 7.275 ns, which leaves about 0.7 ns
(estimate). A register in the middle column, 300 um or more away, would need
that margin for its wire alone.

Channel wiring
--------------

Every wire of a pair enters the channel at its ends, because Metal1 to Metal4
are blocked over the macros. We build the BIST data and the write masks
inside the channel from a few control wires, so a pair needs about 180
through wires (write data, two sets of read data, address, enables, field
enables and the BIST broadcast). The channel's horizontal layers are Metal3
and Metal5 at a pitch of 0.42 um, which gives 88 / 0.42 = 209 tracks on each
in a projection channel and 238 in a map channel. The estimate said that 180
through wires would leave room at 80 um, but it left out the wires of the
channel's own cells to the middle column (scan, clock, reset, test control
and the hold buffers' detours), which all leave at the same end. The global
route is the check, and after the widening it left 34 tracks of overflow in
the whole core, at most one track in any gcell (run r07).

Passing bus
-----------

The 136 wires of the passing bus run from the north pins to the south pins
through the middle column on the vertical layers Metal2 and Metal4. They take
136 of the 1,080 tracks that one such layer has across 520 um, and never cross
a macro, so they do not compete with the Metal5 straps. Stage one sits near
the north pins and stage two near the south pins. The input leaves
7.5 - 3.75 - 0.225 = 3.53 ns for the pin buffer, the wire and the setup of
stage one, the output leaves the same for stage two's clock to output and its
wire, and the 1.6 mm between the stages has a whole cycle. These long nets
carry the worst antenna exposure of the block and get diodes where the
router finds them.

Power
-----

The grid is Metal1 rails, Metal5 horizontal straps, which also cross the
macros' Metal4 supply pins, and TopMetal1 vertical straps. Signals use Metal1
to Metal5, and TopMetal2 belongs to the chip. The block still carries
TopMetal2 fill, because the kit's deck asks at least 25% TopMetal2 density of
any layout, but two bands of 60 um over the rows of taps are kept free of it
for the chip's straps (see the integration notes). The chip feeds each rail through
six TopMetal2 taps in a 3 x 2 array over TopMetal1 straps, and those six points
per rail are the only sources in the IR analysis.

Static drop is linear in current, so 2% at 1.25 times the peak workload is
2% / 1.25 = 1.6% at the workload itself, which is what we check. The peak
workload is the sustained picket-fence run with luma every cycle and
candidates every cycle. The macros' share of the power rests on their scalar
power values, so the IR figures are estimates.

Decap fills at least 4% of the cell area in every 100 um square of logic. At
53%, a square holds about 5,300 um² of cells and so needs 212 um² of decap,
some 17 ``sg13g2_decap_8``. Decap is placed with the cells before routing.

The kit's deck also asks at least 35% Activ over the outline (rule AFil.g).
The macros carry 37% Activ, the logic 39%, a decap cell 42% and a fill cell
only 29%, and the kit's own Activ filler squares fit in no row, so with plain
fill cells in the free rows the block reached 32.8% (run r06). Every free
site therefore takes decap in place of a fill cell before routing, with a gap
of ten sites after every four cells in squares that hold logic so that repair
and the ECO still find room, and the block reaches 37.1% (run r07). The
filler decap adds about 60 uW of leakage at the typical corner.
Spare cells make up about 1% of the instances, some 300 cells with their
inputs tied. The core has 77 squares of 200 um, of which about 60 hold logic
(estimate), and each of those gets at least one group. A group holds a tie
cell, a flip-flop with Q and Q_N, a NAND2, a NOR2, an inverter, a buffer, an
AND-OR-invert and a 2:1 mux, so a metal-only fix can change logic and add a
register. Releases 1.0 and 1.1 had no flip-flop in their groups, which came
with release 1.2.


Size
====

The planned counts below come from the unit estimates, and the measured ones
from synthesis at six lanes (run r01 in runs/, commit 0b60657). The hold
buffers on the macro inputs (about 3,400) are placed by the flow and are not
counted here.

==================  ======================  =======  ========
Unit                Module                  Planned  Measured
==================  ======================  =======  ========
Luma port           ``luma_if``                 600       649
Accumulator         ``proj_acc``              2,500       803
Projection store    ``proj_store``            1,500     2,284
Sample fetch        ``spec_fetch``            1,500     1,575
DFT lanes           ``spec_lane`` x 6         8,400    10,338
Peak picker         ``peak_pick``             3,500     3,524
Map store           ``map_store``             1,000     1,114
Constrainer         ``constrainer``           4,000     3,912
Registers           ``ctrl_regs``             1,500     1,424
AHB interface       ``ahb_if``                1,000       285
TAP                 ``jtag_tap``                600       312
Memory BIST         ``mbist``                 1,000       359
BIST collars        ``mbist_collar`` x 7      2,100     2,492
Passing bus         ``pass_pipe``               400       272
Wrappers and glue                               300     1,493
Total at 6 lanes                             29,900    30,836
==================  ======================  =======  ========

A lane was planned at 1,400 cells and measures 1,723, because the library has
no full-adder cell. The first synthesis gave 25,332 cells at three lanes,
27,029 at four and 30,799 at six, so ``LANES`` is 6, the accepted value whose
total is nearest 30,000. A region then takes 226 cycles. The specification's
cell limit of 60,000 is looser than that on purpose, since synthesis settings
alone can move the count by half, and this sizing rule and the per-unit table
are what hold the size.


Metal-only ECO (revision 2)
===========================

Revision 2 resets CTRL.CONSTRAIN_EN to 0 and reads ID as 0x50444302. It was
made on the signed-off layout of release 1.0 in the metal layers alone, with
the spare gates, so the base layers, the placement, the clock tree and the
pins stay as they were and the masks below Metal1 can be reused. The RTL and
the bench changed as patches in ``eco/``, applied to a copy under ``build/``,
so release 1.0 still built from its own files. Release 1.2 folded the patches
into the main line, and the ECO's files now stand only at release 1.1's
commit (eaa3482).

Neither change can be copied from a new synthesis, which renames cells all
over the design. We found the logic by hand in 1.0's final netlist, and the
plan record (``runs/eco1_plan.rst``) gives every edit:

* The kit's flops reset to 0 only, so 1.0 keeps the inverse of CONSTRAIN_EN,
  and an inverter gives the bit to its users. The ECO makes the flop hold the
  bit itself. A NOR2 of group ``spare_36``, both inputs joined, inverts the
  next value into D, and the group's inverter turns Q back into the inverse in
  front of the old inverter. The flop then resets the bit to 0, and its users
  see it with the polarity of before.
* The ID is folded into the read mux, where bit 0 takes the decode of
  ``access_addr`` = 0 on one pin of an AND-OR-invert. The ECO ties that pin
  low from the tie cell of group ``spare_35`` and ORs the same decode into bit
  1 with the group's AND-OR-invert and inverter. The decode is gated there by
  the access load term, as every other term of the read word is, so that no
  other state of the access machine sees it.

The scripted stage ``flow/eco_rev2.tcl`` reads 1.0's final database, makes
the fifteen pin edits, destroys the wires of the eleven nets that they touch,
routes those nets again after an incremental global route, and draws the
metal fill again in windows 10 um around them. No cell is added, moved,
removed or resized. The sign-off configuration ``signoff/pdc_eco1.toml``
compares the result with 1.0's final DEF: ports, pins, outline, placement,
the base layers and the clock tree must be equal, and every metal and via
layer too, apart from the eleven nets and the fill. The patched bench covers
the new reset values, candidates passing unchanged until CTRL is written, the
first constrained candidate after the write, a core reset in mid-traffic and
an access in the first cycle after it.



Power recovery (release 1.2)
============================

Release 1.1 draws 54.78 mW on the workload (run r15). Release 1.2 is the same
revision 2, implemented again from synthesis, at 43.8 mW or less, so we have
to find 10.98 mW. The workload, its window, the typical corner and the bench
stay as they are. Power comes down only where registers load nothing or logic
computes a result that nobody takes.

Where the power goes
--------------------

Run r16 split 1.1's power run by cell (``scripts/power_groups.py``, record
``runs/r16_power_analysis.rst``). The registers draw 29.92 mW, the clock tree
11.14 mW, the combinational logic 11.22 mW and the SRAM macros 2.45 mW. Of
the register power, 22.0 mW is the clock pins alone: a scan flop costs
21 fJ on each clock edge whether it loads or not, which is 5.6 uW at
133 MHz, and its leaf clock buffer adds about a third of that again. Only 19 clock gates
stood in front of 4,940 flops, so most registers that load once a frame were
clocked 7.5 million times a second.

Of the 4,940 flops, 2,754 load in every cycle and cannot be gated without a
new function: the passing bus (5.3 mW with its clock and buffers), the lanes'
products and sums, whose gate ``u_lane_gate`` is open in 89% of the cycles,
and the constrainer's back stages, whose gate is open in every cycle of the
workload. The rest is spread over about 120 register groups that load in a
few percent of the cycles or never in the workload.

Clock gates
-----------

Each register group that has a load condition gets one ``clock_gate`` whose
enable is that condition, and the flops lose their own load term. The gate's
test enable is ``scan_en``, so every flop shifts. The estimate for a group
is its flops' clock-pin power and their share of the leaf buffers, times the
fraction of cycles in which the group does not load, less 2 uW for the gate
itself. The fractions are the enables' duty in the workload run of the RTL.

=====================  ====================================================  =====  =========  ========
Unit                   Gated groups                                          Flops  Loads      Estimate
=====================  ====================================================  =====  =========  ========
``mbist_collar``       read capture of the 7 collars                         384    never      2.84 mW
``proj_store``         accumulator and spectrum captures of the 4 pairs      384    5 to 8%    2.52 mW
``ctrl_regs``          access, read data, 4 setting and 6 event registers,   270    0 to 38%   1.74 mW
                       map window
``peak_pick``          result code, threshold sum, 3 stages (see below)      207    0 to 13%   1.33 mW
``proj_acc``           pending write, 3 stages (see below)                   202    6 to 25%   1.10 mW
``luma_if``            port, beat, frame and row-done registers              131    0 to 47%   0.71 mW
``spec_fetch``         row, issue, request and tag registers                 67     0 to 19%   0.40 mW
``ahb_if``             request payload and read data (hclk)                  63     8%         0.31 mW
``mbist``              selected macros and status                            28     never      0.20 mW
``map_store``          map swap                                              14     never      0.14 mW
``jtag_tap``           data shift, control and mask registers (tck)          60     never      0.06 mW
Total                  53 gates                                              1,810             11.33 mW
=====================  ====================================================  =====  =========  ========

Against the 54.78 mW of 1.1 the estimate gives 43.45 mW, which leaves only
0.35 mW in hand. Two effects are not counted and work in our favour: the
tree above the gates drives 53 gate pins where it drove 1,810 flops, so
upper levels of the tree shrink, and the held stage registers below keep the
logic behind them still. Operand isolation of the lanes' multipliers is held
in reserve: their results are used in 90% of the cycles, so holding their
inputs in the other 10% would give at most 0.40 mW, plus 0.16 mW for the
sums. The layout's own power run decides whether the reserve is needed.

Groups that stay on the free clock, and why:

* The lanes and the constrainer's back stages load in nearly every cycle
  behind their existing gates.
* The collars' address and data registers (77 flops) have no load term. A
  gate on BIST mode would be a new function, and with its enable held at 0
  the bench still passes for four collars, so a stuck gate would go unseen.
* The window and sample registers of the spectrum fetch load in 76% of the
  cycles.
* The AHB address phase registers take their enable straight from the bus
  pins, which leaves no time for the gate's latch.
* Groups of fewer than eight flops with no enable shared with a larger group.

Operand isolation
-----------------

Three pipeline stages of the peak picker (``abs``, ``split`` and
``magnitude``, 157 flops), three of the accumulator (``stage1``, ``stage2``
and ``column_write``, 176 flops) and the threshold sum (38 flops) had no load
term and took a new value in every cycle, valid or not. Every reader of these
registers qualifies them with the valid of the same stage, so we let each
stage load only when its valid is set. The register then holds, and with it
the inputs of the logic that reads it, which is the operand isolation of the
magnitude, compare and adder logic behind. No port and no register that is
read sees another value, and the locked bench runs unchanged. Their clock
savings are in the table above, and the logic behind
them is not credited. With the threshold sum, the held stages carry
2.17 mW of the estimate.

Checking the gates
------------------

An enable held at 0 stops a group that must load, and the locked bench
fails for every gate, often in one run only (ENTER and KEEP in
``registers``, the line counters in ``sof``, the collar captures in
``mbist``). An enable held at 1 only costs power and shows at no port, so
a bench of its own (``tb/pdc_gate_tb.sv``) watches every new gated clock
through a short workload and idle intervals. It fails when a gated clock
misses a cycle in which its group loads, when it runs while its group is
idle, or when it never runs at all.

Where the gates sit in the tree
-------------------------------

A gate is placed with its group, since it drives every flop of it. The tree
builder treats its clock pin as one sink of the ``clk`` tree and builds a
subtree of its own below the gated net, in clusters of at most eight sinks
as everywhere. A group of 48 flops therefore has six leaf buffers and one
level above them. With the gate's own delay, a gate on ``clk`` sees the
clock edge 0.4 to 0.8 ns before its flops in the routed layout, and the
enable must settle at the gate's latch before that edge. That leaves about
6 ns for the enable's logic at the slow corner. The slowest enable is the
end of an access in the register file, which comes through the map size
compare, and the run record gives the routed slack of every gate. The gates of ``ahb_if`` and ``jtag_tap`` sit on the ``hclk``
and ``tck`` trees in the same way.

Modes and resets
----------------

* Scan shift: ``scan_en`` forces every gate open, so each chain shifts
  through gated and free flops alike. A gated branch of ``clk`` is still
  ``clk``, so no chain mixes clocks and the chains are stitched by location
  as before, within 20% of each other.
* Scan capture: the gates follow their enables, so a flop captures only
  where its group would load in functional use, as the old load term did.
* Memory BIST: the collars' capture enables are the BIST read strobes, which
  are the load condition they had. The address and data registers stay on
  the free clock.
* Resets: every flop keeps its asynchronous reset. Gated groups on ``clk``
  and ``tck`` with a reset also enable their gate while the synchronized
  reset is low. The reason is the two-state simulators, where the
  synchronized reset starts low and never falls, so a flop only takes its
  reset value on a clock edge. The gate is then also open on the edge that
  releases the reset, where D is already the loaded value (``frames + 1``,
  say) and no longer the held one, so these flops rely on the removal check
  at their reset pins, which sign-off times in every mode.
* A stopped ``hclk`` or ``tck`` stops their gates too, and nothing in
  ``clk`` waits on them.

Layout
------

The layout is made again on 1.0's floorplan: the same outline, pins and
macro places, so the abstract's pins equal 1.0's. Two findings of 1.0's
review are closed on the way. Every spare group gains a flip-flop, with
its clock, data and reset tied off and off the chains, so that a later
metal-only fix can add a register. The four Metal1 rails beside the
projection macros get via stacks over the macro column (finding I13).


Speed grade of 160 MHz (release 1.3)
====================================

A variant of the converter runs the core clock at 160 MHz, where 720p60
leaves 740 core cycles a region. Release 1.3 is revision 2 made again from
synthesis so that one layout is signed off at both grades: ``pdc`` with the
specification's limits at 133 MHz, and ``pdc160`` with the core clock at
6.25 ns, 3% setup uncertainty, and the core-clock port budgets at the same
share of the period (luma 2.5 ns, candidates and vectors 2.83 ns, passing bus
3.125 ns). Function, registers, ID, ports, pins, outline and macro places stay
those of 1.0 and 1.2, so one abstract and one set of timing models serve both
chips. Power at 133 MHz stays within 1.2's goal of 43.8 mW, and at 160 MHz
within 54.78 mW.

Both configurations read the same constraint files. The grade's period,
uncertainty and budgets come from ``constraints/grade_133.sdc`` or
``grade_160.sdc``, chosen by ``PDC_GRADE`` in each mode's variables, and the
layout is made with the 160 MHz file.

1.2's layout at 6.25 ns
-----------------------

Run r23 timed 1.2's routed layout with pdc160's constraints (sign-off's timing
checks, and ``scripts/failing_paths.tcl`` with ``scripts/path_classes.py`` for
the classes). At the slow corner 459 of 11,589 endpoints miss, by
-0.598 ns at worst and -58.29 ns in all; hold and the fast corner pass. The
mbist mode gives the same figures.

============  =========  ========  =========  ==============================================
Class         Endpoints  Worst ns  Total ns   Worst path
============  =========  ========  =========  ==============================================
Macro read          358    -0.306     -45.53  P3 ``A_DOUT[10]`` to its collar's capture
Lanes                77    -0.481      -8.99  ``sample[1]`` to ``window_sample[2]``
Peak picker          12    -0.234      -1.50  ``peak[2]`` to ``test_index[2]``
Constrainer           2    -0.129      -0.24  ``round_k_y`` to ``product_y`` (E+7 to E+8)
Passing bus           0         -          -  3.125 ns each way is met
Enables               6    -0.598      -1.55  ``u_luma_if/beat_valid`` to P7 ``A_MEN``
Other                 4    -0.181      -0.47  ``capture_pair`` to ``column_write_data``
============  =========  ========  =========  ==============================================

The same layout draws 50.31 mW on the workload at 160 MHz (r23), against the
allowance of 54.78 mW.

Budgets and fixes
-----------------

Macro read. The kit's timing model gives the macros 5.26 to 5.57 ns from
``A_CLK`` to ``A_DOUT`` at the slow corner over its slews and loads (section
Read path); with the late derate and three mux inputs on each bit, r23 reads
5.63 ns. The capture register's setup
is 0.32 ns (a scan flop at the slow corner) and the uncertainty 0.19 ns, so
6.14 of the 6.25 ns are spent before any wire or mux, and the bank mux
(0.21 ns in r23) does not fit in a balanced tree. Three ways out were weighed:

* Clocking the macros early, so that the read side gains what the input side
  gives up. The input side has nothing to give: in r23 each projection
  macro's worst input pin (enable, read or address) has -0.598 to +0.101 ns,
  and their setup is 0.55 ns. This was not taken.
* Capturing at the macro's pins, with the mux after the registers: each reader
  of a pair captures both macros' outputs on its own capture edge, with the
  bank bit held beside them, and picks after the registers. It keeps every
  port's cycle behaviour, and was built (run r25), but its 1,149 more flops
  filled the channels: the global route overflowed by 2,938 tracks at the
  channels' open ends, and by 632 with the muxes kept in the channels, against
  4 for 1.2. It was dropped.
* Clocking the capture registers late. The registers that a macro's read data
  reaches (the accumulator's, the spectrum engine's and the collar's of a
  projection pair; the constrainer's, the shared reader's and the collar's of
  a map pair; 1,128 flops) are asked for ``CAPTURE_CLOCK_LATE`` = 0.35 ns more
  latency than the tree's own, which the tree builder builds as skew. The
  read path then has 6.25 + 0.35 ns less the tree's spread between a macro and
  its registers. The paths that leave the capture registers pay the 0.35 ns:
  the accumulator's column sums to ``column_write_data``, the spectrum word to
  ``window_sample``, the map words to the constrainer's field select (E+4 to
  E+5) and the collars' compare. In r23, at 6.25 ns on 1.2's layout, these
  paths had +0.041 ns (the accumulator's sums), +0.686 ns (the constrainer's
  words), +1.105 ns (spectrum), +1.122 ns (shared map reader) and +1.496 ns
  (collars). Only the accumulator's sums must find the 0.35 ns in synthesis
  and repair at 6.25 ns, whose paths 1.2's netlist was never timed for.
  Synthesis and placement do not see the schedule, which the tree step sets
  and removes before its repair, so only the repairs after the tree time the
  sums with the 0.35 ns taken off. This was taken, and the RTL stays that of
  1.2.

The registers are found by the timer, as the endpoints in the fanout of the
macros' ``A_DOUT`` pins, both for the schedule and for the placement, which
starts them beside their pins in the middle of the pair's channel. The
schedule holds in the BIST mode, where the collars read. Their data come from
a macro whose access takes over 1 ns at the fast corner, so hold at their
data inputs is not at risk. The bank select registers are not on the
schedule, so their paths into the capture registers gain 0.35 ns of setup and
lose as much hold, which repair pads at the fast corner.

Lanes, peak picker and enables. These paths were timed for 7.5 ns in 1.2's
netlist. Synthesis and repair at 6.25 ns with 1.2's RTL (run r24) brought the
slow corner to -0.177 ns and -26.0 ns in all after the tree, and the five worst
paths of the core clock were all macro reads. So these classes get no RTL
change; the runs of the new layout list them again by class.

Constrainer. Its nine edges stay as they are, since the latency of 9 cycles is
the specification's and no edge can be added. r23's only misses are the
rounding to the k x P_n products (E+7 to E+8), by 0.13 ns, and synthesis at
6.25 ns estimates them met (r24). If they miss again, the rounding's final add
moves into E+8 ahead of the multiplier's partial products, which is a
rebalancing inside the same edges.

Passing bus. 3.125 ns each way; its registers stay at the pins and r23 met it.

Resets, modes and hold
----------------------

No register, reset or gate changes, so resets and modes behave as in 1.2. In
scan shift at 25 MHz the 0.35 ns schedule only moves the hold of the chain
links into and out of the capture registers, which repair covers at the fast
corner. Hold is the same at both grades, since no hold check depends on the
period; the crossings' bounds of one core period differ and are setup checks.

One layout serves both grades: synthesis, placement, the tree and repair use
the 160 MHz constraints, and both configurations sign off the same database.

Closing
-------

The first routed layouts left two kinds of misses at 160 MHz, both found only by sign-off's
parasitics, which read the slow corner with 1.12 times the extracted capacitance. A one-drive gate
on 157 fF of wire in the accumulator's sums (a 2.0 ns edge) cost 0.055 ns, so the ECO stage holds
every net to 1 ns of slew. P0's reads into its capture registers missed by 0.041 ns, because the
tree had built only 0.09 ns of the schedule there, P0's own clock coming late; the ECO stage now
buffers the gated clock of a capture gate whose registers keep under 0.12 ns of setup from the
macros in the flow's timing, as long as the paths out of them keep twice that. It took three gates
of P0. The repairs also left fewer gaps for Metal2 fill, and one density window fell to 23.8%,
so Metal2 fill keeps 0.6 um from wires. The runs are r26 and r27 (``runs/r26_r29_release13.rst``).


Compact outline (release 1.4)
=============================

The chip's floorplan needs room beside pdc, so release 1.4 moves the block
into a slot of at most 2.60 mm², 15% below 1.0's outline of 3.065 mm². The
outline stays a rectangle about 1.2 times as wide as it is tall, and every
interface keeps its edge and 1.0's order of pins along it. RTL, function,
registers, ID (0x50444302) and ports are those of 1.2 and 1.3, and the
netlist comes from the same synthesis at 6.25 ns.

1.3's layout
------------

Run r30 measured 1.3's routed layout with ``scripts/area_demand.py`` (cell
area by region from the DEF, and the router's guides across cut lines on the
gcell edges). Logic is every placed cell but decap and fill.

==================================  ===========  =======  ======
Region                              Area um²     Logic    Share
==================================  ===========  =======  ======
Four projection channels (88 um)    4 x 52,490    86,173   41%
Three map channels (100 um)         3 x 78,448    70,707   30%
West band (289 um)                  172,466       54,878   32%
Middle column (528 um)              840,249      317,081   38%
Constrainer, below the map column   234,269       86,199   37%
Rest of the rows below the maps     219,952       24,445   11%
==================================  ===========  =======  ======

The global route's demand across the channels' ends peaked at 266 tracks of
Metal3 and Metal5 in a projection channel (P2/P6, 418 tracks at 88 um) and
305 in a map channel (M1/M4, 476 tracks at 100 um), and 273 across the
middle of P2/P6. Across the middle column the vertical layers carried at
most 1,179 of 2,198 tracks (y = 1,001 um). The pin edges used 4% to 14% of
their tracks. The west pins stood at 0.84 um in clusters over 268 um, the
east pins at a mean of 2.97 um, and the passing bus at 3.36 um.

So 0.44 mm² of rows below the map column held 111,000 um² of logic, and
the band and the middle column stood below 40%. Only the channels, which
must hold their pair's logic, were near their wiring limit.

Area budget
-----------

The west column sets the height, since the four projection pairs and the
band are stacked there, and the width follows from the slot at about 1.2
times the height.

=====================================  ================================
Item                                   Size
=====================================  ================================
Projection pair, channel 84 um         2 x 118.78 + 84 = 321.56 um tall
West column, four pairs and the band   4 x 321.56 + 161.50 = 1,447.74 um
Map pair, channel 96 um                2 x 118.78 + 96 = 333.56 um tall
East column, three pairs               1,000.68 um, 447 um of rows below
Core                                   1,769.76 x 1,447.74 um
Margins                                7.56 um west and east, 3.78 um north and south
Die                                    1,785.12 x 1,455.30 um = 2.598 mm²
Middle column                          1,769.76 - 596.48 - 784.48 = 388.80 um
=====================================  ================================

The width is 1.227 times the height. The rows hold about 1.29 mm² against
1.3's 0.64 mm² of logic after repair and the tree, 5% of it in decap and 1%
in spare groups, so the rows fill to about 52% on average. Utilization at
the floorplan (cells and macros over the core) is 62.5%, against 53% at 1.0's
start.

Arrangement
-----------

The data flow still runs from west to east, so the arrangement of 1.3 stays.
Luma and the AHB, TAP and scan ports enter at the west, where the luma port
and the accumulator sit in the band next to the four projection pairs that
the accumulator writes. The sample fetch reads all eight macros through the
channels' open east ends, and the lanes and the peak picker fill the middle
column. The peak picker writes the map store through the map channels'
open west ends, and the constrainer sits below the map column beside its
east pins, where it reads the map words.

Two other arrangements were weighed and dropped. The projection pairs in
two columns of two would take 2 x 596.48 um beside the 784.48 um map column,
1,977 um in all and wider than the slot. One projection pair below the map
column would shorten the west column by a pair, but the accumulator and the
fetch reach every macro in each region row, so its 180 through wires would
cross the middle column twice.

Channels
--------

A channel carries its pair's through wires and the wires of its own cells,
all through its open end. From r30's demand, 84 um gives the worst
projection channel 273 of 400 tracks, 83% of what is left after the router's
adjustment of 0.15 and the straps, and 96 um gives the worst map channel 305
of 456, 81%. The first compact outline (r31) had no overflow in any channel
at these widths, and a trial at 80 um (r32) overflowed by 96 tracks at the
projection channels' open ends.

West and east corridors
-----------------------

The wires between a projection channel's closed west end and the band, and
between a map channel's closed east end and the rows below, run in the
margin between the die edge and the macro column. With one row of margin this
corridor overflowed by one or two tracks in four gcells of 1.3's global route
and in four of r31's. The margin is two rows (7.56 um) on the west and the
east, which doubles the corridor's vertical tracks. That cleared the west
corridor. The east one still carries 21 to 23 of its 24 tracks along M2/M5 and
M1/M4, and it holds r36's whole overflow of 3 tracks, beside M2/M5, which the
detailed route then cleared. A third row would take 5,501 um² and break the
slot, which leaves 2,115 um².

Pins
----

=====  ===========================  ====  ========  ========================
Edge   Ports                        Pins  Pitch     Span
=====  ===========================  ====  ========  ========================
West   clocks, resets, luma, AHB,   149   0.84 um   124.3 um on the 161.5 um
       TAP, scan                                    band
East   candidates and results       98    2.52 um   244.4 um on the 447 um
                                                    below the map column
North  ``pass_in``                  136   2.40 um   324.0 um on the 388.8 um
                                                    middle column
South  ``pass_out``                 136   2.40 um   the north pins' columns
=====  ===========================  ====  ========  ========================

The band is 127.5 um shorter than 1.3's, so the west pins move from 1.0's
clusters to one run at 0.84 um, every other Metal3 track, which 1.0's
clusters already used. The pin script (``flow/pins.tcl``) finds each edge's
ports by name, checks them against 1.0's order (``flow/pin_order.tcl``,
written from 1.0's abstract), and centres them on the band, the rows below
the map column or the middle column. 1.0's frozen pin places leave the
flow.

Passing bus
-----------

The bus keeps its column in the middle of the middle column. Each bit's north
and south pins share an x, and the 136 wires take 136 of the 1,620 vertical
tracks of the two layers across 388.8 um. The bus crosses no macro, and the
Metal5 straps run at right angles to it. The TopMetal1 straps run along it,
and since 75.6 um is 31.5 pin pitches some pins (``pass_in[52]``,
``pass_in[115]``) sit on a rail stack's column, so those bits jog by a track
or two. The middle column as a whole has 1,377 vertical tracks after the
router's adjustment, against 1.3's peak demand of 1,179 (86%). r36 peaks at
1,133 (82%) across y = 187 um, and the router's tightest area is the map
column's south-west corner, where bits 122 to 135 pass. Stage one starts seven rows under the north pins and stage two
seven rows above the south pins, since a scan flop (16.8 um) spans seven pins.

Power grid
----------

The grid keeps 1.3's layers and pitches: Metal1 rails, Metal5 straps of 1.2 um
at a 75.6 um pitch, TopMetal1 straps of 4.0 um at 75.6 um, and the macro
grid's Metal5 straps at 28 um. The rails reach TopMetal1 through a via stack
at every crossing, one every 7.56 um along each strap. A stack as wide as the
strap took 14 of the 24 vertical tracks of every gcell along it, which is a
tenth of the core's Metal2 and Metal4, and in the compact outline most
overflowing gcells lay under a strap (run r35). Two changes follow.

* Each stack has two cuts a level, which leaves its pads under 1 um wide.
  A stack then has about 42 ohm against 9, and its mean drop rises from
  0.13 mV to about 0.9 mV.
* The TopMetal1 pairs start from the projection column's east edge, so that
  one pair lies over its last 2 um and the halo. With the pitch started at
  30 um, a pair fell 38 um east of the column, where the wires from the
  channels' mouths turn towards the band.

The chip's six TopMetal2 taps per rail stay in a 3 x 2 array, on the TopMetal1
straps nearest a sixth, a half and five sixths of the width at a quarter and
three quarters of the height. The taps do not share the current evenly. At
160 MHz the middle and east taps of the south row carry about 22% of each rail's
current each, and the north-west tap about 11% (run r46), so the chip must
size the TopVia2 cuts under each tap from the power grid page's table, not
from a sixth. The strap pair at the projection column's edge lies over the halo,
where no rail runs, so the middle column's rails start 71 um from their first
stack, against 36 um in 1.3. Static drop grows with both: the worst point
moves to the west end of the passing bus's first stage, at 0.69% at 133 MHz
and 0.82% at 160 MHz (run r37), against 0.31% and 0.37% for 1.3 and the
limit of 1.6%.

Speed grade of 160 MHz
----------------------

Synthesis, the tree and repair keep 1.3's settings. The capture registers are
found from the macros' read pins and start beside them in the middle of the
channel, three readers in six rows (22.68 um). A projection channel holds 16
whole rows and a map channel 19, so 10 and 13 rows are left for the collars,
the muxes and the hold buffers, which r36 fills to 49% and 33%. The tree is asked for 0.35 ns more latency at the
1,128 capture registers, and the ECO stage keeps its clock trim of capture
gates and its slew limit. No path class of r23 gets longer. The middle column is 139 um narrower and
144 um shorter, and the two enable paths traced in both layouts shrink
(``pending_valid`` to P7's ``A_MEN`` from 1,227 to 1,069 um of Manhattan
route, the constrainer's ``address_word`` to M1's ``A_MEN`` from 1,274 to
1,252 um). What grows is density: before repair the routing stage's global
route read -0.977 ns at the slow corner against 1.3's -0.614 ns, with the
worst endpoints at the map macros' enables, the accumulator's sums, the
lanes' products and the map capture registers. The repair closes them.

Decap
-----

The decap step adds decap worth 5% of the cell area in every 100 um square
that holds logic, a point over the 4% limit, before any filler, and the
filler decap then takes the free sites. A square of the middle column at 55%
logic needs 275 um² of decap on its 10,000 um², which leaves ample free
sites.

The densest square is not in a channel but at the band's west end, next to
the 149 pins, where the luma port, the accumulator, the bus interface and the
pin buffers leave no free site (93% logic in r36). Its decap (1,094 um², over
10%) was placed before the filler, but a metal-only fix finds no room there.

Judging an outline
------------------

Each outline is judged before detailed routing, against 1.3's figures. The
placed design counts once the tree and its repair are in, since the
placement's own report times long nets before any timing repair and read
-2.57 ns on 1.3's layout. The routing stage's global route must then show
setup at the slow corner within 5% of 6.25 ns (-0.31 ns) and an overflow
no larger than 1.3's 11 tracks.

=====  ======================================  =================  =====  =======  =======  ========
Run    Change                                  Die (um)           Util.  Placed   Routed   Overflow
=====  ======================================  =================  =====  =======  =======  ========
r30    1.3's layout                            1917.00 x 1598.94  52.7%  +0.035   -0.139         11
r31    channels 84 and 96 um, band 176.6 um    1766.88 x 1470.42  62.2%  +0.113   +0.102         20
r32    r31 with 80 um projection channels      1785.12 x 1455.30  62.2%  +0.149   -0.296        209
r33    r31 with placement density 0.65         1766.88 x 1470.42  62.2%  +0.095   +0.126         35
r34    two-row corridors, band 161.5 um        1785.12 x 1455.30  62.5%  +0.123   +0.013         24
r35    r34 with the TopMetal1 phase            1785.12 x 1455.30  62.5%  +0.065   +0.046         16
r36    r35 with two-cut stacks                 1785.12 x 1455.30  62.5%  +0.343   +0.241          3
=====  ======================================  =================  =====  =======  =======  ========

Placed is the slow corner's setup slack in ns after the tree and its repair,
routed the same after the repair on the routing stage's global route, and
overflow is that route's overflow in tracks. r31's overflow lay in the corridors, at the map
column's south-west corner and in the lanes. r32 overflowed at the
projection channels' mouths, so those keep 84 um. r33 spread the lanes but
pushed logic into the mouths. r34 cleared the corridors and r35 moved a strap
out of the turning wires, and r36 gave back the tracks under every strap. The
layout is r36's.


Power goals restated (release 1.7)
==================================

The goals of releases 1.2 and 1.3 came from sign-off's power figure for
release 1.1, 54.78 mW on the workload at 133 MHz (run r15). The goal at
133 MHz is 20% below it and the allowance at 160 MHz equals it. That figure
took the SRAM macros' access energy from the timer, which reads each
``when`` condition of the macros' Liberty from the static probabilities of
``A_MEN``, ``A_WEN`` and ``A_REN`` as if they were independent. They are
not. A macro's enable is high only in the cycles that read or write it, so
the product of the probabilities counts a fraction of the accesses, and a
macro that reads in 30% of the cycles is charged for about a tenth of them.

From release 1.7 the access power is counted per access (``scripts/macro_power/``).
A simulation of the design under the main bench records, at every rising
edge of each macro's two clock pins, the state of its enables just before
the edge, and every toggle of its other inputs with the enable's state. Each
event takes its energy from the kit's typical Liberty under the same
``when`` condition that the timer reads. The timer's rule applied to the
same run's pin activity reproduces sign-off's figure of every macro within
0.006%, so the difference is the rule and nothing else. Sign-off gets the
difference through ``[power] macro_mw`` per macro type, written into
``signoff/macro_power_*.toml`` by the script for each configuration.

Release 1.1's RTL (commit eaa3482) and its bench give exactly the same
accesses on the workload as revision 2 at 1.5's layout: each projection
macro reads 4,510 to 5,586 times and writes 3,200 to 4,733 times in the
77,247 cycles, the first map macro reads 23,193 times, and no macro reads
and writes in one cycle. The goals follow by the same rules as before.

=====================================  ===========  ===========
Figure                                 Timer        Counted
=====================================  ===========  ===========
Release 1.1, SRAM macros (r15, r50)    2.447 mW     8.483 mW
Release 1.1, block at 133 MHz          54.78 mW     60.82 mW
Goal at 133 MHz, 20% below             43.8 mW      48.65 mW
Allowance at 160 MHz                   54.78 mW     60.82 mW
=====================================  ===========  ===========

The timer's macro figure of 1.1 is r16's split of r15's instance powers, and
the counted one comes from our run r50 on 1.1's RTL. Revision 2 on 1.5's
layout draws 48.38 mW at 133 MHz and 57.91 mW at 160 MHz with the counted
access power (sign-off run r51), within both goals. The margin at 133 MHz
is 0.27 mW, because neither release changed how the macros are used: the
clock gates of 1.2 saved register and clock power, and the access power
was the same 8.48 mW before and after.
