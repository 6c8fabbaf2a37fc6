module toy (clk, y);
  input clk;
  output y;
  wire clkb;
  wire d;
  wire one;
  wire q;
  wire qn;
  wire qb;
  sg13g2_buf_1 u_cbuf (.A(clk), .X(clkb));
  sg13g2_dfrbp_1 u_ff (.CLK(clkb), .D(d), .RESET_B(one), .Q(q), .Q_N(qn));
  sg13g2_inv_1 u_inv (.A(q), .Y(d));
  sg13g2_nand2_1 u_nand (.A(q), .B(one), .Y(qb));
  sg13g2_tiehi u_tie (.L_HI(one));
  sg13g2_buf_1 u_out (.A(q), .X(y));
  sg13g2_decap_4 u_dcap ();
  sg13g2_fill_1 u_fill ();
endmodule
