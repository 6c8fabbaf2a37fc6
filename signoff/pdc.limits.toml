# Phalanger-PDC limits, from the specification's targets
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 30,000 cells; synthesis settings alone move the count by half
cells = 60000

[limits]
# static drop is linear in current, so 2% at 1.25 times the peak workload is 1.6% at the workload
ir_drop_pct = 1.6

[timing]
# one core period bounds every crossing and asynchronous input
max_delay_ns = 7.5

# functional and memory-BIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = ["hclk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["tck"]
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# scan shift and stuck-at capture at 25 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["luma_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["cand_*", "vec_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["pass_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hready", "hwdata*", "hreadyout", "hresp", "hrdata*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# TAP and scan ports, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

[[goal]]
figure = "bench_region_cycles"
max = 617

[[goal]]
figure = "bench_cand_latency_cycles"
max = 9

# at most the rectangle that 53% starting utilization gave at RTL freeze
# (1917.00 x 1598.94 um); a smaller slot on the chip is its configuration's goal
[[goal]]
figure = "die_area_um2"
max = 3066000
