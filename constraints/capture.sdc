# Stuck-at capture mode of pdc, every clock at 25 MHz from the tester

# Clocks
# Most patterns pulse all three clocks once, together, from the tester's one source, as the shift
# does, and the rest pulse one clock with the other two held low (the plan, section Scan,
# Capture procedure). The paths between the domains are timed here as in the shift mode, on one
# 40 ns period, and the crossing bounds of the functional modes do not apply. In a one-clock
# capture a path between domains starts at the last shift edge, one period before the capture
# edge, and its source does not move again until the first unload edge, one period after it, so
# the same-edge hold check here is stricter than that pattern needs. The uncertainty is the shift
# mode's.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk tck}]

# Test controls
# test_mode stays high and scan_en is low during the capture pulse, so every flop takes its
# functional input and every clock gate follows its functional enable, which is timed here against
# the gate's latch. Test mode hands each domain its reset port directly and disables the macros.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# Ports, a fifth of the period on the clock of their domain
# The reset ports are the tester's inputs in this mode: a pattern may assert and release them,
# so recovery and removal of every reset group, the gated groups included, are timed from an
# input delay on the clock of the domain.
port_budget clk 8.0 \
    {rst_n luma_valid luma_data* luma_sof luma_eol cand_valid cand_vector* cand_pred* cand_block* vec_ready
     pass_in* test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]} \
    {luma_ready cand_ready vec_valid vec_vector* vec_block* vec_replaced pass_out*
     scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
port_budget hclk 8.0 {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* scan_in[6]} \
    {hreadyout hresp hrdata* scan_out[6]}
port_budget tck 8.0 {trst_n tms tdi scan_in[7]} {tdo scan_out[7]}
