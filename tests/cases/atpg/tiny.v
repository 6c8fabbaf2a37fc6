// Three-chain netlist in the kit's cells for the checks of atpg/patsim.py
module pdc (clk, hclk, tck, rst_n, hresetn, trst_n, test_mode, scan_en, scan_in, scan_out,
    data_in, data_out);
 input clk;
 input hclk;
 input tck;
 input rst_n;
 input hresetn;
 input trst_n;
 input test_mode;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;
 input [1:0] data_in;
 output [1:0] data_out;

 wire \u_a/state[0] ;
 wire \u_a/state[1] ;
 wire \u_a/state[2] ;
 wire \u_a/_and_ ;
 wire \u_a/_inv_ ;
 wire \u_a/gated_clk ;
 wire \u_b/state[0] ;
 wire \u_b/state[1] ;
 wire \u_b/_nand_ ;
 wire \u_t/tdo ;
 wire \u_t/state ;
 wire \u_t/tck_n ;

 sg13g2_sdfrbpq_1 \u_a/state[0]$_DFF_P_  (.Q(\u_a/state[0] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(scan_in[0]),
    .D(data_in[0]),
    .SCE(scan_en));
 sg13g2_and2_1 \u_a/_1_  (.A(\u_a/state[0] ),
    .B(data_in[1]),
    .X(\u_a/_and_ ));
 sg13g2_sdfrbpq_1 \u_a/state[1]$_DFF_P_  (.Q(\u_a/state[1] ),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(\u_a/state[0] ),
    .D(\u_a/_and_ ),
    .SCE(scan_en));
 sg13g2_inv_1 \u_a/_2_  (.A(\u_a/state[1] ),
    .Y(\u_a/_inv_ ));
 sg13g2_slgcp_1 \u_a/u_gate/u_cell  (.GATE(data_in[1]),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(\u_a/gated_clk ));
 sg13g2_sdfrbpq_2 \u_a/state[2]$_DFF_P_  (.Q(\u_a/state[2] ),
    .CLK(\u_a/gated_clk ),
    .RESET_B(rst_n),
    .SCD(\u_a/state[1] ),
    .D(\u_a/_inv_ ),
    .SCE(scan_en));
 sg13g2_buf_1 output1 (.A(\u_a/state[2] ),
    .X(scan_out[0]));

 sg13g2_sdfrbpq_1 b_first (.Q(\u_b/state[0] ),
    .CLK(hclk),
    .RESET_B(hresetn),
    .SCD(scan_in[1]),
    .D(\u_a/state[2] ),
    .SCE(scan_en));
 sg13g2_nand2_1 \u_b/_1_  (.A(\u_b/state[0] ),
    .B(data_in[0]),
    .Y(\u_b/_nand_ ));
 sg13g2_sdfrbpq_1 \u_b/state[1]$_DFF_P_  (.Q(\u_b/state[1] ),
    .CLK(hclk),
    .RESET_B(hresetn),
    .SCD(\u_b/state[0] ),
    .D(\u_b/_nand_ ),
    .SCE(scan_en));
 sg13g2_buf_1 output2 (.A(\u_b/state[1] ),
    .X(scan_out[1]));

 sg13g2_inv_1 \u_t/_1_  (.A(tck),
    .Y(\u_t/tck_n ));
 sg13g2_sdfrbpq_1 \u_t/tdo$_DFF_NP0_  (.Q(\u_t/tdo ),
    .CLK(\u_t/tck_n ),
    .RESET_B(trst_n),
    .SCD(scan_in[2]),
    .D(\u_t/state ),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_t/state$_DFF_PN0_  (.Q(\u_t/state ),
    .CLK(tck),
    .RESET_B(trst_n),
    .SCD(\u_t/tdo ),
    .D(data_in[1]),
    .SCE(scan_en));
 sg13g2_buf_1 output3 (.A(\u_t/state ),
    .X(scan_out[2]));

 sg13g2_xor2_1 \u_o/_1_  (.A(\u_a/state[2] ),
    .B(\u_b/state[1] ),
    .X(data_out[0]));
 sg13g2_inv_1 \u_o/_2_  (.A(\u_t/state ),
    .Y(data_out[1]));
endmodule
