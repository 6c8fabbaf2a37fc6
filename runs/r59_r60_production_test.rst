==========================================
Runs r59 and r60: production test graded
==========================================

Run r59 is a fresh clone of 726ab68 with ``build/`` linked to an empty folder under
``/var/cache``, ``make signoff THREADS=8`` and then ``make -k power-checks THREADS=8``. It gave
release 1.5's layout byte for byte (final DEF f6325db6) and SIGNOFF PASS in all four
configurations. The power checks pass but for the droop, whose figures equal r55's::

    SIGNOFF PASS pdc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc160: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc_mbist: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS pdc160_mbist: 31 passed; not applicable: frozen, levels, faults
    pdc: macro_mw as committed   (and the three others)
    func133 VDD: 142 cases, worst 247.5 mV in func133_c2300 at Metal1 (7.9, 794.5)
    FAIL: 10 family rails over 32 mV

Run r60 is ``make atpg`` targets (patterns, X analysis, report, simulations, cases and the
memory-BIST fault simulation) with the files of commit 84e8add in a scratch checkout, on the final
netlist of that layout, at 8 threads. The TI and BL simulation of r60 was stopped to free the
machine. Its figures below come from the development run on the same 11,219 faults.

=================================  ==========  ==========================
Figure, collapsed                  r43         r60
=================================  ==========  ==========================
Patterns                           1,264       1,278 (26 one-clock)
Detected by the patterns           158,907     159,699
AU-procedure                       2,207       1,415
Detected by the memory BIST        not run     1,421 of 4,498 candidates
Test coverage, patterns            96.78%      97.26%
Test coverage, production test     not run     98.13%
Test time                          40.0 ms     40.5 ms and 303.9 us
=================================  ==========  ==========================

::

    X ANALYSIS PASS: 1278 patterns, every X has a known reason
    PATTERNS PASS: 1278 patterns, 6557124 compares (parallel, 65 s)
    PATTERNS PASS: 36 patterns, 182756 compares (serial, 5 s)
    PLANTED FAULT SEEN: u_ahb_if/_061_ A_N 0
    PLANTED FAULT SEEN BY THE ONE-CLOCK CAPTURES: u_ahb_if/u_core_reset_sync/_02_ A 0
    good run: status 0x4000, done 5407 vectors after the request, fixed wait 6000 vectors
    TARGET MET: production-test coverage 98.13% against 98%, patterns alone 97.26% against 96.78%

The one-clock captures alone gave 97.13%, and the memory BIST on their leftovers 97.999%, two
faults short. Comparing the registers across clocks in the chain tests as well gave the r60
figures. The memory BIST credits every BIST mask tie (768) and every BIST data and address fault
(588). Of the TI and BL faults, which the coverage leaves out, the BIST detects 488 of 7,774 TI
and 1,491 of 3,445 BL, in the macro stores and the flow's cells. Release 1.8's release runs are
not made (``doc/known_limitations.rst``).
