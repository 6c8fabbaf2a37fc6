# Crossings between clk, hclk and tck

# The three clocks are asynchronous in the functional modes. Every path between them ends at a
# synchronizer or carries data held still while a synchronized request travels, and gets one
# core period, counted without clock latency, and no hold check.

# Synchronizer first stages
# Requests, acknowledges, status and the other domains' resets cross through a two-flop
# synchronizer whose first stage (meta) may go metastable.
set first_stages [register_pins data */meta*/D]
set_max_delay $core_period -ignore_clock_latency -to $first_stages
set_false_path -hold -to $first_stages

# Bus write payload
# ahb_if loads address, direction and write data while the core end is idle and holds them
# until ack returns, and the core copies them a flop after req has passed its synchronizer.
set bus_write [register_pins clock *u_ahb_if/req_*]
set_max_delay $core_period -ignore_clock_latency -from $bus_write -to [get_clocks clk]
set_false_path -hold -from $bus_write -to [get_clocks clk]

# Bus read data
# The core end holds rdata from before it toggles ack until the next request, and ahb_if
# samples it only after ack has passed its synchronizer.
set bus_read [register_pins clock *u_ctrl_regs/rdata*]
set_max_delay $core_period -ignore_clock_latency -from $bus_read -to [get_clocks hclk]
set_false_path -hold -from $bus_read -to [get_clocks hclk]

# BIST macro mask
# The TAP loads the mask at Update-DR before it toggles the run request and keeps it until the
# next run, and the engine copies it once the request has passed its synchronizer.
set bist_mask [register_pins clock *u_jtag_tap/bist_mask*]
set_max_delay $core_period -ignore_clock_latency -from $bist_mask -to [get_clocks clk]
set_false_path -hold -from $bist_mask -to [get_clocks clk]
