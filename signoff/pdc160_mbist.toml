# Sign-off of pdc at 160 MHz on the memory-BIST march, the same layout as signoff/pdc160.toml
include = ["signoff/pdc160.limits.toml", "signoff/pdc_block.toml", "signoff/grade160.toml",
           "signoff/macro_power_pdc160_mbist.toml"]

# Power of the bench's BIST run over one element of one macro's march, the down(r1,w0) element of
# P4, whose static drop was the worst of the block on release 1.5's layout by our window analysis
# (power grid page, section Test modes). On the main line's layout it is within 0.005 points of
# the worst element. The window lies 16 cycles inside the element's first and last access.
[power]
mode = "mbist"
workload = "test=mbist"
from_ns = 119191.625
to_ns = 122185.375

# One macro under test stays below the functional goal of this grade
[[goal]]
figure = "power_mw"
max = 60.82
