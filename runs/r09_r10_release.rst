==========================================================
r09 and r10: the record and the release run of release 1.0
==========================================================

Both runs read the layout of the clean run r08 (commit 782cf0d) in the same clean checkout,
with nothing rebuilt between them.

r09: record
===========

``signoff run signoff/pdc.toml --record`` took 55 min 48 s and wrote ``runs/signoff.csv``, which
commit 7378527 holds. Its figures equal those of r08 (setup +0.790 ns, hold +0.126 ns, power
54.8 mW, wire length 3.40 m), since both runs read the same files.

::

    PASS  rebuilt      4 of 4 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdc: 30 passed; not applicable: frozen, levels, faults, record

r10: release
============

``signoff run signoff/pdc.toml --release`` on commit 7378527 took 33 min 15 s and applied the
release bars: nothing may be open, and the mutants and coverage count the main bench alone
(28 of 30 and 17 of 20 caught, 97.5% of lines). It passed, so release 1.0 is commit 7378527,
whose layout is the one that commit 782cf0d builds.

::

    PASS  rebuilt      4 of 4 items passed
    PASS  coverage     3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        63 of 63 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed
    SIGNOFF PASS pdc: 31 passed; not applicable: frozen, levels, faults

The release's DRC leaves out the kit's extra rules for a layout of this size. They ran, and
passed, in the sign-off runs r08 and r09 of the same GDS. The figures equal those of r08 and
the record: setup +0.790 ns, hold +0.126 ns, power 54.8 mW, static drop 0.41%.
