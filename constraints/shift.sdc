# Scan shift mode of pdc, every clock at 25 MHz from the tester

# Clocks
# The tester drives all three clocks from one source, so they are timed together here and the
# crossing bounds of the functional modes do not apply. No chain mixes clocks, and scan_en
# keeps the functional paths between the domains out of every flop.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk tck}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk tck}]

# Test controls
# The tester holds test_mode and scan_en high for the whole shift. Test mode hands each domain
# its reset port directly and disables the macros.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]

# Ports, a fifth of the period on the clock of their domain
# The reset ports are the tester's own signals in this mode, so their recovery and removal at
# the registers are timed from an input delay.
port_budget clk 8.0 \
    {rst_n luma_valid luma_data* luma_sof luma_eol cand_valid cand_vector* cand_pred* cand_block* vec_ready
     pass_in* test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]} \
    {luma_ready cand_ready vec_valid vec_vector* vec_block* vec_replaced pass_out*
     scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
port_budget hclk 8.0 {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* scan_in[6]} \
    {hreadyout hresp hrdata* scan_out[6]}
port_budget tck 8.0 {trst_n tms tdi scan_in[7]} {tdo scan_out[7]}
