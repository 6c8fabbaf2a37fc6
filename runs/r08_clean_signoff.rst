=====================================================
r08: clean run of make signoff, commit 782cf0d
=====================================================

A fresh clone of commit 782cf0d, with ``build/`` a link to an empty folder under ``/var/cache``,
ran ``make signoff THREADS=8`` end to end: synthesis, the layout to the filled GDS, the hand-off
views, the whole sign-off run and the own checks. It took 58 min 43 s (6 min to the GDS and the
views, 52 min of sign-off, of which DRC was the longest part, and about 4 min of own checks). The
final DEF is byte for byte the one that the working tree made with the same flow, so the flow
repeats exactly at a pinned thread count.

::

    PASS  rebuilt      4 of 4 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS pdc: 31 passed; not applicable: frozen, levels, faults

The own checks that followed, from the same make call:

::

    PASS decap: 0 of 216 squares of 100 um under 4%, lowest 12.62% at (1904, 404) um
    PASS spare share: 408 spare gates in 68 groups, 1.04% of 39176 instances, about 1% asked
    PASS core chain balance: 789 to 790 flops, shortest 99.9% of longest, at least 80%
    PASS taps of VDD: 6 points on its TopMetal1 wires in a 3 x 2 array
    SCAN SHIFT PASS: 8 chains, 1612 cycles at 25 MHz
    build/pnr/final.v: RESET X PASS: 1070 samples of six control outputs, none unknown

The record check compared this run's figures with ``runs/signoff.csv`` of r07 and found all 19
within its bounds. A ``--record`` run on this layout (r09) then wrote the file anew, and the
release run r10 judged it with the release bars.

============================================  ==============
Figure                                        r08
============================================  ==============
Setup, worst mode and corner                  +0.790 ns
Hold, worst mode and corner                   +0.126 ns
Clock skew                                    0.312 ns
Power on the workload                         54.8 mW
Static IR drop at the workload                0.41%
Activ density (``scripts/activ_density.py``)  37.06%
Global-route overflow at detailed routing     34
Placed cells (without fill and decap)         39,176
Cell area                                     0.637 mm²
Wire length                                   3.40 m
Coverage, lines and branches                  97.5%, 95.6%
Mutants, all and control                      29 of 30, 17 of 20
============================================  ==============

Worst paths
===========

The tables below are the output of ``scripts/worst_paths.py build/signoff/pdc`` on this run.

.. table:: func setup at slow_1p08V_125C (+0.7903 ns, against +2.3914 at typ_1p20V_25C and +2.9540 at fast_1p32V_m40C)

   ======================================  ================================================  ==========  =====  ====================
   Startpoint                              Endpoint                                          Slack (ns)  Group  Bound by
   ======================================  ================================================  ==========  =====  ====================
   ``u_spec_fetch/stage3_load$_DFF_PP0_``  ``g_lane[4].u_spec_lane/acc_im[24]$_DFFE_PP_/D``  +0.7903     clk    register to register
   ``u_spec_fetch/stage3_load$_DFF_PP0_``  ``g_lane[4].u_spec_lane/acc_im[25]$_DFFE_PP_/D``  +0.8206     clk    register to register
   ``u_spec_fetch/stage3_load$_DFF_PP0_``  ``g_lane[1].u_spec_lane/acc_re[28]$_DFFE_PP_/D``  +0.8698     clk    register to register
   ``u_peak_pick/magnitude[0]$_DFF_P_``    ``u_peak_pick/total[31]$_DFF_P_/D``               +0.8789     clk    register to register
   ``u_spec_fetch/stage3_load$_DFF_PP0_``  ``g_lane[2].u_spec_lane/acc_im[24]$_DFFE_PP_/D``  +0.8879     clk    register to register
   ======================================  ================================================  ==========  =====  ====================

.. table:: func hold at fast_1p32V_m40C (+0.1256 ns, against +0.3708 at slow_1p08V_125C and +0.2203 at typ_1p20V_25C)

   =========================================================  ============================================================  ==========  =====  =================
   Startpoint                                                 Endpoint                                                      Slack (ns)  Group  Bound by
   =========================================================  ============================================================  ==========  =====  =================
   ``u_proj_store/g_pair[3].u_collar/capture[1]$_DFFE_PP_``   ``u_proj_store/g_pair[3].u_collar/capture[3]$_DFFE_PP_/SCD``  +0.1256     clk    scan path
   ``u_proj_store/g_pair[3].u_collar/capture[11]$_DFFE_PP_``  ``u_proj_store/g_pair[3].acc_capture[4]$_DFFE_PP_/SCD``       +0.1262     clk    scan path
   ``u_constrainer/access_vector[19]$_DFF_P_``                ``u_constrainer/region_vector[15]$_DFF_P_/SCD``               +0.1283     clk    scan path
   ``cand_block[10]``                                         ``u_constrainer/port_block[10]$_DFF_P_/D``                    +0.1293     clk    input port budget
   ``u_map_store/pair[0].u_collar/bist_men_hi$_DFF_PP0_``     ``u_map_store/pair[0].cr_capture[29]$_DFF_P_/SCD``            +0.1294     clk    scan path
   =========================================================  ============================================================  ==========  =====  =================

.. table:: shift setup at slow_1p08V_125C (+8.9362 ns, against +9.6643 at typ_1p20V_25C and +10.0618 at fast_1p32V_m40C)

   =================================  ====================================  ==========  ============  ====================
   Startpoint                         Endpoint                              Slack (ns)  Group         Bound by
   =================================  ====================================  ==========  ============  ====================
   ``trst_n``                         ``u_jtag_tap/tdo$_DFF_NP0_/RESET_B``  +8.9362     asynchronous  reset recovery
   ``u_jtag_tap/tdo$_DFF_NP0_``       ``tdo``                               +9.6744     tck           output port budget
   ``scan_in[7]``                     ``u_jtag_tap/tdo$_DFF_NP0_/SCD``      +9.9002     tck           scan path
   ``u_jtag_tap/state[3]$_DFF_PP0_``  ``u_jtag_tap/tdo$_DFF_NP0_/D``        +16.3198    tck           register to register
   ``u_jtag_tap/tdo$_DFF_NP0_``       ``u_tap_reset/meta$_DFF_PN0_/SCD``    +17.5241    tck           scan path
   =================================  ====================================  ==========  ============  ====================

.. table:: shift hold at fast_1p32V_m40C (+0.1256 ns, against +0.3709 at slow_1p08V_125C and +0.2202 at typ_1p20V_25C)

   =========================================================  ============================================================  ==========  =====  =================
   Startpoint                                                 Endpoint                                                      Slack (ns)  Group  Bound by
   =========================================================  ============================================================  ==========  =====  =================
   ``u_proj_store/g_pair[3].u_collar/capture[1]$_DFFE_PP_``   ``u_proj_store/g_pair[3].u_collar/capture[3]$_DFFE_PP_/SCD``  +0.1256     clk    scan path
   ``u_proj_store/g_pair[3].u_collar/capture[11]$_DFFE_PP_``  ``u_proj_store/g_pair[3].acc_capture[4]$_DFFE_PP_/SCD``       +0.1262     clk    scan path
   ``u_constrainer/access_vector[19]$_DFF_P_``                ``u_constrainer/region_vector[15]$_DFF_P_/SCD``               +0.1283     clk    scan path
   ``cand_block[10]``                                         ``u_constrainer/port_block[10]$_DFF_P_/D``                    +0.1293     clk    input port budget
   ``u_map_store/pair[0].u_collar/bist_men_hi$_DFF_PP0_``     ``u_map_store/pair[0].cr_capture[29]$_DFF_P_/SCD``            +0.1293     clk    scan path
   =========================================================  ============================================================  ==========  =====  =================

.. table:: mbist setup at slow_1p08V_125C (+0.7903 ns, against +2.3914 at typ_1p20V_25C and +2.9540 at fast_1p32V_m40C)

   ======================================  ================================================  ==========  =====  ====================
   Startpoint                              Endpoint                                          Slack (ns)  Group  Bound by
   ======================================  ================================================  ==========  =====  ====================
   ``u_spec_fetch/stage3_load$_DFF_PP0_``  ``g_lane[4].u_spec_lane/acc_im[24]$_DFFE_PP_/D``  +0.7903     clk    register to register
   ``u_spec_fetch/stage3_load$_DFF_PP0_``  ``g_lane[4].u_spec_lane/acc_im[25]$_DFFE_PP_/D``  +0.8206     clk    register to register
   ``u_spec_fetch/stage3_load$_DFF_PP0_``  ``g_lane[1].u_spec_lane/acc_re[28]$_DFFE_PP_/D``  +0.8698     clk    register to register
   ``u_peak_pick/magnitude[0]$_DFF_P_``    ``u_peak_pick/total[31]$_DFF_P_/D``               +0.8789     clk    register to register
   ``u_spec_fetch/stage3_load$_DFF_PP0_``  ``g_lane[2].u_spec_lane/acc_im[24]$_DFFE_PP_/D``  +0.8879     clk    register to register
   ======================================  ================================================  ==========  =====  ====================

.. table:: mbist hold at fast_1p32V_m40C (+0.1256 ns, against +0.3708 at slow_1p08V_125C and +0.2203 at typ_1p20V_25C)

   =========================================================  ============================================================  ==========  =====  =================
   Startpoint                                                 Endpoint                                                      Slack (ns)  Group  Bound by
   =========================================================  ============================================================  ==========  =====  =================
   ``u_proj_store/g_pair[3].u_collar/capture[1]$_DFFE_PP_``   ``u_proj_store/g_pair[3].u_collar/capture[3]$_DFFE_PP_/SCD``  +0.1256     clk    scan path
   ``u_proj_store/g_pair[3].u_collar/capture[11]$_DFFE_PP_``  ``u_proj_store/g_pair[3].acc_capture[4]$_DFFE_PP_/SCD``       +0.1262     clk    scan path
   ``u_constrainer/access_vector[19]$_DFF_P_``                ``u_constrainer/region_vector[15]$_DFF_P_/SCD``               +0.1283     clk    scan path
   ``cand_block[10]``                                         ``u_constrainer/port_block[10]$_DFF_P_/D``                    +0.1293     clk    input port budget
   ``u_map_store/pair[0].u_collar/bist_men_hi$_DFF_PP0_``     ``u_map_store/pair[0].cr_capture[29]$_DFF_P_/SCD``            +0.1294     clk    scan path
   =========================================================  ============================================================  ==========  =====  =================

Worst setup path of the run: func at slow_1p08V_125C, ``u_spec_fetch/stage3_load$_DFF_PP0_`` to ``g_lane[4].u_spec_lane/acc_im[24]$_DFFE_PP_/D``, +0.7903 ns (the same path and slack in mbist).

Layout
======

.. image:: final.png
   :width: 600
