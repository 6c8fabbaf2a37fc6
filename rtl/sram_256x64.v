// Map store macro behind the project's own ports

module sram_256x64 (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        men,
    input  wire        wen,
    input  wire        ren,
    input  wire [7:0]  addr,
    input  wire [63:0] din,
    input  wire [63:0] bm,
    output wire [63:0] dout,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [7:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm
);

    // The tester owns every flop in test mode, so both ports of the macro are disabled.
    wire macro_men = men & ~test_mode;
    wire macro_bist_men = bist_men & ~test_mode;

    // Test loop
    // A disabled macro's outputs are unknown to the tester, which leaves the readers' logic
    // untestable and hides the logic that drives the macro. In test mode the read data is the
    // write data with the address folded into the low bits, so both sides are tested through
    // the scan chains.
    wire [63:0] macro_dout;
    wire [63:0] loop = din ^ {{56{1'b0}}, addr};

    assign dout = test_mode ? loop : macro_dout;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

endmodule
