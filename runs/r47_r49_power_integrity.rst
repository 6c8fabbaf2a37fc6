Runs r47 to r49: power integrity of release 1.5's layout, release 1.6
=====================================================================

Release 1.6 measures what release 1.5's power integrity had not seen, on its layout, and changes
no shape of it. The methods and budgets were written first (commit 6e7ef36) and reviewed once
(``doc/design_review.rst``, section Power-integrity review, P1 to P9). The review moved the
static budget between block and chip, the droop budget, the droop formula, the charge per rail,
the BIST windows and the clock rates of the signal check before any figure was taken
(commit cd63417).

r47: the first measurements
---------------------------

Our checks ran on the sign-off folders of the release runs r46 (commit eea857a), which read
the layout that 1.6 keeps. Grid and signal electromigration pass at both grades with room; the
worst grid element is a VSS Metal1 rail at the south edge of the middle column, and the worst
signal element the driver end of a ``clk`` trunk net::

    Metal1 wires      247344   66.14%   114% to 132%   0.2910   0.440   0.440 um   978.245   18.900   VSS   0
    clock:clk: 1635 nets, 16974 wire pieces, 20074 vias
      worst use     40.1%  clknet_7_0_0_clk  Metal3 0.20

.. image:: r47_em_grid_vss_worst.png
   :width: 70%

The droop estimate fails in 174 of 198 squares at both grades::

    FAIL VDD: 24 of 198 squares within 32 mV, worst dV_est 673.28 mV at (700, 1000)
    FAIL VSS: 24 of 198 squares within 32 mV, worst dV_est 612.53 mV at (700, 1000)

.. image:: r47_dynamic_drop_160.png
   :width: 100%

The cause is the resistive term. A square's worst cycle, ten times its mean in the peak picker,
is drawn through the resistance that the static analysis gives it, its whole static drop over its
own mean current, and a 100 um square holds at most 27 pF of decap against some 270 pF that the
worst square would need. Three changes were computed with the same estimate, none of them enough
and none adopted, so the layout stays 1.5's:

=========================================================  ===================  ==============
Change                                                     Squares over 32 mV   Worst square
=========================================================  ===================  ==============
none (the layout)                                          174                  673 mV
decap in place of every fill_4 and fill_8 (+132.9 pF)      174                  673 mV
grid resistance divided by 10                              34                   96 mV
grid resistance divided by 33                              2                    47 mV
the charge spread over 7.5 ns (t_w = 7.5 ns)              15                   70 mV
=========================================================  ===================  ==============

The BIST march windows came from the bench's ``mbist`` run on the final netlist, with a probe in
the kit's memory model that checks every access against March C- (fourteen marches of 2,560
accesses, one idle cycle between). The window analysis took every macro's march and the write
element, then each element of the three macros at the top (P4 by drop, M0 and M1 by power). The
worst drop at both grades is P4's down(r1,w0), which the configurations now sign off::

    mbist_P4_e4 140082.2500 143674.7500 40.8248 0.7310 0.5706
    mbist_P4_e4 119191.6250 122185.3750 48.8753 0.8767 0.6844

Scan at 25 MHz: 23.00 mW and 0.208% with the 32 patterns, 34.96 mW and 0.316% with every flop
toggling, and the droop estimate fails there too (570 and 513 mV).

1.5's worst hold path, +0.029 ns in the functional and memory-BIST modes at the fast corner,
is not the test loop. It runs from ``u_proj_acc/column_write_data[10]`` (a ``clk`` register) to
``A_DIN[10]`` of the projection macro ``u_proj_store/g_pair[2].u_high``, against the macro's
library hold time of 0.405 ns, with the macro's clock 0.104 ns after the register's.

Our window analysis also found that the timer counts the macros' access power low, since it takes
their enables as independent: about 6 mW at 133 MHz on the workload. This is listed as a weakness.

r48: record runs
----------------

r48a ran ``pdc`` and ``pdc160`` with ``--record`` on the working tree. Every check passed but the
lock, which found ``tests/cases/README.rst`` edited (a paragraph on the scan loads, since moved to
``scripts/scan_power/README.rst``); their figures equal the record of r43. r48b ran the new
configurations ``pdc_mbist`` and ``pdc160_mbist`` with ``--record``.

r49: release runs
-----------------

A fresh clone of commit 3f5ad4f, with ``build/`` linked to an empty folder under ``/var/cache``,
ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release``. The four configurations ran two at a time
and all end SIGNOFF PASS with the lock compared, and the own checks passed after them. The final
DEF equals 1.5's (SHA-256 f6325db6...), and the hand-off's STIL equals the committed one::

    SIGNOFF PASS pdc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc_mbist: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc160_mbist: 31 passed; not applicable: frozen, levels, faults

===============  ========  =========  ============  ============  ===========
Configuration    Power     Setup      Hold          VDD drop      VSS drop
===============  ========  =========  ============  ============  ===========
pdc              42.34 mW  +1.310 ns  +0.029 ns     0.74%         0.57%
pdc160           50.67 mW  +0.097 ns  +0.029 ns     0.88%         0.69%
pdc_mbist        40.63 mW  +1.310 ns  +0.029 ns     0.73%         0.57%
pdc160_mbist     48.64 mW  +0.097 ns  +0.029 ns     0.87%         0.68%
===============  ========  =========  ============  ============  ===========

``make -k power-checks THREADS=8`` followed on the same build. Its first two targets failed
before checking anything, because ``build/power`` did not yet exist in a fresh build; commit
010347c makes the folder first, and ``make em-grid em-signal`` then ran on the same build. Every
figure equals r47's: grid at most 55.1% and 66.1% (47.4% and 56.5% in the BIST windows), signal
nets at most 33.4% and 40.1% (37.2% and 44.7% in the BIST windows, on the top-level net
``_2515_``), the BIST windows and scan as above, and the droop estimate failing as above::

    em_grid: PASS
    Signal EM check passed
    MBIST WINDOWS PASS
    window mbist_P4_e4: PASS in 106 s, 40.82 mW, VDD 0.731%, VSS 0.571%
    DYNAMIC DROP FAIL: see build/power/dynamic/pdc160/squares.tsv

``make atpg THREADS=8`` then gave r43's coverage again and ended with its error for the missed
target::

    PLANTED FAULT SEEN: u_ahb_if/_061_ A_N 0
    TARGET MISSED: test coverage 96.78% against 98%

What was not checked: the 66 element windows of the other eleven macros, the BIST entry and exit
cycles, glitch power, and any dynamic analysis with vectors and the package. CI (``.ci/run`` on a
clean clone of 3f5ad4f with an empty home) passed in 4 minutes 8 seconds, the bad inputs of the
power-integrity checks included.
