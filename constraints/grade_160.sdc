# Speed grade of 160 MHz: the core clock at 6.25 ns, its setup uncertainty at 3% of the period, and
# the core-clock port budgets at the same fraction of the period as at 133 MHz (luma 40%,
# candidates and vectors 45.3%, passing bus 50%), since the neighbours run on the same clock
set core_period 6.25
set core_setup_uncertainty 0.1875
set luma_budget 2.5
set cand_budget 2.83
set pass_budget 3.125
# scan ports on the core clock: a fifth of the period
set scan_budget 1.25
