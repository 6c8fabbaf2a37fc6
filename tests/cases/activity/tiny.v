// Small netlist of kit cells for the activity harness: a two-bit counter and a gated flop
module tiny (clk,
    en,
    rst_n,
    count);
 input clk;
 input en;
 input rst_n;
 output [1:0] count;

 wire \u_count/qa ;
 wire \u_count/da ;
 wire \u_count/qa_n ;
 wire qb;
 wire qb_n;
 wire db;
 wire gclk;
 wire lo;
 wire qc;
 wire qc_n;

 sg13g2_inv_1 \u_count/u_inv  (.A(\u_count/qa ),
    .Y(\u_count/da ));
 sg13g2_dfrbp_1 \u_count/u_fa  (.CLK(clk),
    .D(\u_count/da ),
    .RESET_B(rst_n),
    .Q(\u_count/qa ),
    .Q_N(\u_count/qa_n ));
 sg13g2_xor2_1 u_xor (.A(\u_count/qa ),
    .B(qb),
    .X(db));
 sg13g2_dfrbp_1 u_fb (.CLK(clk),
    .D(db),
    .RESET_B(rst_n),
    .Q(qb),
    .Q_N(qb_n));
 sg13g2_buf_1 u_out0 (.A(\u_count/qa ),
    .X(count[0]));
 sg13g2_buf_1 u_out1 (.A(qb),
    .X(count[1]));
 sg13g2_tielo u_tie (.L_LO(lo));
 sg13g2_slgcp_1 u_gate (.GATE(en),
    .SCE(lo),
    .CLK(clk),
    .GCLK(gclk));
 sg13g2_dfrbp_1 u_fc (.CLK(gclk),
    .D(qc_n),
    .RESET_B(rst_n),
    .Q(qc),
    .Q_N(qc_n));
 sg13g2_fill_2 FILLER_0 ();
endmodule
