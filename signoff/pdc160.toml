# Sign-off of pdc at the 160 MHz speed grade: the same layout as signoff/pdc.toml, with the core
# clock at 6.25 ns. Its design file gives the bench that period.
include = ["signoff/pdc160.limits.toml", "signoff/pdc_block.toml", "signoff/grade160.toml",
           "signoff/macro_power_pdc160.toml"]

# Power of the workload run, between the times that the bench prints
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Power allowance of the chip for this block at 160 MHz: release 1.1's power at 133 MHz on the
# same workload and window, with the macros' access power counted per access
[[goal]]
figure = "power_mw"
max = 60.82
