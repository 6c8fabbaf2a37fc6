module case_top (clk);
  input clk;
  wire a_clk;
  wire a_men;
  wire a_wen;
  wire a_ren;
  wire a_dly;
  wire a_bist_clk;
  wire a_bist_en;
  wire a_bist_men;
  wire a_bist_wen;
  wire a_bist_ren;
  wire a_addr_1;
  wire a_addr_0;
  wire a_bist_addr_1;
  wire a_bist_addr_0;
  wire a_din_1;
  wire a_din_0;
  wire a_bm_1;
  wire a_bm_0;
  wire a_bist_din_1;
  wire a_bist_din_0;
  wire a_bist_bm_1;
  wire a_bist_bm_0;
  wire dout_1;
  wire dout_0;
  case_sram_4x2 \u_store/u_macro  (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_DLY(a_dly),
    .A_BIST_CLK(clk),
    .A_BIST_EN(a_bist_en),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_ADDR({a_addr_1, a_addr_0}),
    .A_BIST_ADDR({a_bist_addr_1, a_bist_addr_0}),
    .A_DIN({a_din_1, a_din_0}),
    .A_BM({a_bm_1, a_bm_0}),
    .A_BIST_DIN({a_bist_din_1, a_bist_din_0}),
    .A_BIST_BM({a_bist_bm_1, a_bist_bm_0}),
    .A_DOUT({dout_1, dout_0}));
endmodule
