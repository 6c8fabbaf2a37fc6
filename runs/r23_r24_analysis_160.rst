======================================================
r23 and r24: release 1.2 and its RTL at 6.25 ns
======================================================

r23: 1.2's routed layout timed at 160 MHz
=========================================

Commit 5c4c1c7, layout of release 1.2 (``build/pnr/final``, made from dae2102, DEF byte-equal to
the clean run r20). Run::

    signoff run signoff/pdc160.toml --only timing --out OUT
    signoff run signoff/pdc.toml --only timing --out OUT133
    signoff run signoff/pdc160.toml --only power --out OUTPW

and, on the sign-off run's database and extracted slow-corner parasitics, ``scripts/failing_paths.tcl``
(every endpoint below 0 ns, its worst path) with ``scripts/path_classes.py``.

Sign-off's lines at 6.25 ns::

    FAIL  slack        61 of 63 items passed, 80 s
          fail setup/func/slow_1p08V_125C: -0.59776 ns (at least 0), u_luma_if/beat_valid$_DFF_PP0_/Q to u_proj_store/g_pair[3].u_high/u_macro/A_MEN; 459 of 11589 endpoints miss, by 58.29 ns in all
          fail setup/mbist/slow_1p08V_125C: -0.59776 ns (at least 0), u_luma_if/beat_valid$_DFF_PP0_/Q to u_proj_store/g_pair[3].u_high/u_macro/A_MEN; 459 of 12511 endpoints miss, by 58.29 ns in all
    figures: period_ns=6.25 setup_slack_ns=-0.59776 hold_slack_ns=0.10268 timed_endpoints=36700 exceptions=17 excepted_endpoints=432 max_delays_ns=6.25

and the same layout with pdc's constraints, read through the new grade files, gives 1.2's figures
again (``setup_slack_ns=0.61474 hold_slack_ns=0.10268``). Power at 160 MHz on the workload::

    PASS  power        5 of 5 items passed, 146 s
    figures: power_mw=50.306

Failing endpoints by class, func mode, slow corner (mbist gives the same list)::

    class        endpoints  worst ns  total ns  worst path
    macro read         358    -0.306    -45.53  u_proj_store/g_pair[3].u_low/u_macro/A_DOUT[10] -> u_proj_store/g_pair[3].u_collar/capture[10]$_DFF_P_/D
    lanes               77    -0.481     -8.99  u_spec_fetch/sample[1]$_DFFE_PP0P_/Q -> u_spec_fetch/window_sample[2]$_DFFE_PP_/D
    peak picker         12    -0.234     -1.50  u_peak_pick/peak[2]$_DFFE_PP_/Q -> u_peak_pick/test_index[2]$_DFF_P_/D
    constrainer          2    -0.129     -0.24  u_constrainer/round_k_y[2]$_DFF_P_/Q -> u_constrainer/product_y[12]$_DFF_P_/D
    passing bus          0     0.000      0.00  -
    enables              6    -0.598     -1.55  u_luma_if/beat_valid$_DFF_PP0_/Q -> u_proj_store/g_pair[3].u_high/u_macro/A_MEN
    reset                0     0.000      0.00  -
    other                4    -0.181     -0.47  u_proj_store/capture_pair[1]$_DFF_P_/Q -> u_proj_acc/column_write_data[22]$_DFF_P_/D
    all                459    -0.598    -58.29

The macro-read misses split into 143 endpoints at the collars' capture registers, 110 at the
accumulator's and 99 at the spectrum engine's, all in the projection store; the map store's reads
met with +0.01 to +0.11 ns. The 1.0 worst path (``stage3_load`` to ``acc_im``) is among the lanes'
37 accumulator misses.

The worst macro read, P3 ``A_DOUT[10]`` to its collar's capture register::

    2.081  A_CLK (clock arrival)
    5.626  A_CLK to A_DOUT[10], 0.030 pF, late derate
    0.214  a22oi_1 and inv_1 (the bank mux)
    1.876  capture register's clock, with 0.064 of reconvergence credit
    0.324  setup of sdfrbpq_1
    0.188  uncertainty
    -0.306 slack

The macro's clock arrived 0.2 ns after its capture register's, and access, setup and uncertainty
alone take 6.14 of the 6.25 ns.

Worst setup slack at each macro's input pins and from its outputs (``A_MEN``, ``A_REN``, the
worst of the address pins, and the worst path from ``A_DOUT``; ns)::

    macro      A_MEN   A_REN   A_ADDR  from A_DOUT
    P0        +0.285  -0.070  +0.596  -0.061
    P4        +0.192  +0.041  +0.444  -0.067
    P1        +0.101  +0.522  +0.309  -0.174
    P5        +0.027  +0.281  +0.222  -0.145
    P2        +0.392  +0.662  +0.068  -0.200
    P6        +0.361  +0.948  +0.086  -0.171
    P3        -0.538  -0.035  +0.215  -0.306
    P7        -0.598  -0.285  +0.217  -0.105
    M0        +0.206  +0.197  +0.581  +0.092
    M3        -0.024  +0.467  +0.474  +0.110
    M1        +0.286  +0.944  +0.802  +0.047
    M4        +0.144  +0.725  +0.682  +0.064
    M2        +0.425  +1.128  +0.680  +0.010
    M5        +0.206  +0.804  +0.713  +0.050

Worst setup slack of the paths that leave each reader's capture registers, on the same database
(a timing query of this analysis, ns)::

    accumulator's acc_capture    to u_proj_acc/column_write_data   +0.041
    constrainer's cr_capture     to u_constrainer/select_conf_x    +0.686
    spectrum engine's            to u_spec_fetch/window_sample     +1.105
    shared map reader's          to u_ctrl_regs/rdata              +1.122
    collars' capture             to the fail flags                 +1.496

The input side of the macros has at most 0.6 ns, so an early macro clock cannot be paid for there
(``doc/plan.rst``, section Speed grade of 160 MHz).

r24: 1.2's RTL made again at 6.25 ns
====================================

Commit 5c4c1c7 in a clone, ``make build/pnr/5_1_grt.odb LAYOUT_GRADE=160 THREADS=8``: synthesis,
placement, tree and global route with 1.2's RTL and the 160 MHz constraints. Synthesis::

    [FLOW-040] 29710 cells, 4940 of them registers, area 1600097.2; the clock of 6.25 ns is missed by 0.16 ns, by an estimate of the layout
    [FLOW-046] the latest path runs from u_proj_store/g_pair[3].u_high/u_macro/A_DOUT[10] to u_proj_store/g_pair[3].acc_capture[10]$_DFF_P_/D

After the tree and repair, and at global route (slow corner)::

    Timing after repair                              func_slow setup -0.177  hold 0.118   all tns -26.008
    Timing after repair on global routes, overflow 33  func_slow setup -0.298  hold 0.126  all tns -73.608

The five worst core-clock paths after the tree were all projection-macro reads into their capture
registers (-0.177 to -0.167 ns). The lanes, the peak picker, the constrainer and the enables did not
appear among them, which is why the plan changes only the capture of the macro reads. The database
of r24 was not kept, so its failing endpoints were not listed by class after the tree.
