# Port budgets of the functional and memory-BIST modes, by interface

# Core clock
port_budget clk $luma_budget {luma_valid luma_data* luma_sof luma_eol} {luma_ready}
port_budget clk $cand_budget {cand_valid cand_vector* cand_pred* cand_block*} {cand_ready}
port_budget clk $cand_budget {vec_ready} {vec_valid vec_vector* vec_block* vec_replaced}
port_budget clk $pass_budget {pass_in*} {pass_out*}

# AHB fabric clock
# The fabric releases hresetn on an hclk edge, so it takes the bus budget and its recovery and
# removal at the AHB registers are timed like any other input.
port_budget hclk 4.0 {hsel haddr* htrans* hwrite hsize* hready hwdata* hresetn} {hreadyout hresp hrdata*}

# TAP clock, a fifth of the period
port_budget tck 10.0 {tms tdi} {tdo}

# Scan ports, a fifth of the period of each chain's clock
port_budget clk $scan_budget {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en test_mode} \
    {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
port_budget hclk 2.0 {scan_in[6]} {scan_out[6]}
port_budget tck 10.0 {scan_in[7]} {scan_out[7]}

# Asynchronous resets
# rst_n and trst_n assert at any time and reach only the clear pins of their own reset
# synchronizers here, so each is bounded by one core period instead of an input delay.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]
