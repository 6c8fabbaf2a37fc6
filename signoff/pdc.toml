# Sign-off of pdc at 133 MHz on the workload, one flat level
include = ["signoff/pdc.limits.toml", "signoff/pdc_block.toml", "signoff/grade133.toml",
           "signoff/macro_power_pdc.toml"]

# Power of the workload run, between the times that the bench prints
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Power target of release 1.2, 20% below release 1.1's power on the same workload and window, with
# the macros' access power counted per access (60.82 mW, plan section Power goals restated)
[[goal]]
figure = "power_mw"
max = 48.65
