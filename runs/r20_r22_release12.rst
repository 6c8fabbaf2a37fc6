==================================================
Runs r20 to r22: sign-off and release of 1.2
==================================================

The three runs judged the layout of commit dae2102, which is r19's layout with its views and
records committed.

r20, clean make signoff
=======================

A fresh clone of dae2102 with ``build/`` linked to an empty folder under ``/var/cache`` ran
``make signoff THREADS=8``: synthesis, the layout to the filled GDS, the hand-off views, the
sign-off command and the own checks, in about 32 minutes. The rebuilt ``final.def`` equals the
working tree's byte for byte (sha256 bdbfafdd5b01...), so the layout repeats at 8 threads.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS pdc: 31 passed; not applicable: frozen, levels, faults

The figures equal r19's: power 42.019 mW against the goal of 43.8 mW, setup +0.615 ns
(``u_luma_if/beat_valid`` to the A_MEN pin of macro P7, slow corner, func and mbist), hold
+0.103 ns (a scan path in the constrainer, fast corner), static drop 0.381% on VDD and 0.300% on
VSS, 28,657 cells after synthesis. DRC ran the kit's deck with its extra rules and the density
deck, with no marker. Coverage is 97.5% of lines and 95.3% of branches, and the benches caught
29 of 30 mutants and 19 of 20 in control logic, the gate bench included. The survivors are 24 and
98 in the BIST engine, as in releases 1.0 and 1.1. Equivalence proved every register and output,
and 315 of 18,467 compare points (the lanes' products) rest on 20,000 random cycles, as sign-off
notes.

The own checks passed: decap (lowest square 4.58%), spares (476 gates in 68 groups, 1.27%, a
flop in every group), chains, taps, the scan shift of all eight chains (1,612 cycles) and the
four-state reset of the RTL and the final netlist.

r21, release run
================

``signoff run signoff/pdc.toml --release`` on dae2102 in the working tree gave SIGNOFF PASS
(31 passed; frozen, levels and faults not applicable). A release counts the main bench alone,
so the mutants read 28 of 30 and 17 of 20 in control logic (survivors 24 and 28, and 96, 98 and
108, which the extra benches catch in r20). The kit's extra DRC rules are not run at a release of
this size. Release 1.2 is commit dae2102.

r22, record run
===============

``signoff run signoff/pdc.toml --record`` on the same commit gave SIGNOFF PASS (30 passed;
record not applicable, since it writes the figures rather than comparing them) and left
``signoff.csv`` as r19 had written it, byte for byte.
