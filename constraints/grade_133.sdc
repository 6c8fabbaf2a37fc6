# Speed grade of 133 MHz: the core clock and the core-clock port budgets of the specification
set core_period 7.5
set core_setup_uncertainty 0.225
set luma_budget 3.0
set cand_budget 3.4
set pass_budget 3.75
# scan ports on the core clock: a fifth of the period
set scan_budget 1.5
