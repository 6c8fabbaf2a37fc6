=====================================
r05: the whole flow by make, sign-off
=====================================

``make`` rebuilt the layout from the six-lane placement with every fix of r04, the flow of commit
60f656b, eight threads. The stages gave:

==============  =================================================================================
Stage           Figures
==============  =================================================================================
Scan stitch     six core chains of 789 and 790 flops, hclk chain 88, tck chain 113; 497 port
                buffers; scan_en fanout at most 8
Clock trees     setup +0.932 ns, hold +0.095 ns after repair; macro clock pins 1.620 to 1.744 ns,
                capture registers 1.728 to 1.856 ns
Decap, spares   2,545 decap cells, at least 5.0% in every 100 um square; 66 spare groups of 396
                gates (1.00% of 39,460 instances)
Global route    overflow 167 after antenna repair; setup +0.844 ns, hold +0.100 ns
Detailed route  0 markers, 0 antenna violations
ECO             setup +0.733 ns, hold +0.142 ns, no slew or load miss
Finish          with fill, setup +0.671 ns, hold +0.137 ns
==============  =================================================================================

The whole sign-off run passed 28 checks and failed two:

::

    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    FAIL  drc          3 of 4 items passed
        fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    SIGNOFF FAIL pdc (not signed off): 28 passed; failed: drc, record

Setup slack at sign-off is +0.175 ns and hold +0.112 ns over all modes and corners. Power on the
workload window is 54.3 mW and the static drop 0.37% of the supply, against 1.6%. The own checks
passed on this layout: decap, spares, chains and taps (``scripts/check_targets.tcl``) and the scan
shift through all eight chains in 1,612 cycles at 25 MHz.

The Activ density is 32.8% against 35%: metal fill adds no Activ, and the filler cells carry
little. The record item fails only because no run had been recorded yet.

.. image:: final_r05.png
   :width: 600
