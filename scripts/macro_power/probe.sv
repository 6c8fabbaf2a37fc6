// Access counter of each SRAM macro, bound into the kit's behavioural model
`timescale 1ns/1ps

module macro_power_probe #(
    parameter int DATA = 24,
    parameter int ADDR = 14
) (
    input wire            A_CLK,
    input wire            A_MEN,
    input wire            A_WEN,
    input wire            A_REN,
    input wire            A_DLY,
    input wire            A_BIST_CLK,
    input wire            A_BIST_EN,
    input wire            A_BIST_MEN,
    input wire            A_BIST_WEN,
    input wire            A_BIST_REN,
    input wire [ADDR-1:0] A_ADDR,
    input wire [ADDR-1:0] A_BIST_ADDR,
    input wire [DATA-1:0] A_DIN,
    input wire [DATA-1:0] A_BM,
    input wire [DATA-1:0] A_BIST_DIN,
    input wire [DATA-1:0] A_BIST_BM
);

    localparam int BITS = 10 + 2 * ADDR + 4 * DATA;

    int unsigned data_width = DATA;
    int unsigned addr_width = ADDR;

    // Pins in the order that the counter program decodes, A_CLK in bit 0
    wire [BITS-1:0] pins = {A_BIST_BM, A_BIST_DIN, A_BM, A_DIN, A_BIST_ADDR, A_ADDR,
                            A_BIST_REN, A_BIST_WEN, A_BIST_MEN, A_BIST_EN, A_BIST_CLK,
                            A_DLY, A_REN, A_WEN, A_MEN, A_CLK};

    // Rising clock edges by {MEN, WEN, REN}, sampled on the edge as the model samples them
    longint unsigned clock_0 = 0, clock_1 = 0, clock_2 = 0, clock_3 = 0;
    longint unsigned clock_4 = 0, clock_5 = 0, clock_6 = 0, clock_7 = 0;
    longint unsigned bist_0 = 0, bist_1 = 0, bist_2 = 0, bist_3 = 0;
    longint unsigned bist_4 = 0, bist_5 = 0, bist_6 = 0, bist_7 = 0;

    always @(posedge A_CLK)
        case ({A_MEN, A_WEN, A_REN})
            3'd0: clock_0 = clock_0 + 1;
            3'd1: clock_1 = clock_1 + 1;
            3'd2: clock_2 = clock_2 + 1;
            3'd3: clock_3 = clock_3 + 1;
            3'd4: clock_4 = clock_4 + 1;
            3'd5: clock_5 = clock_5 + 1;
            3'd6: clock_6 = clock_6 + 1;
            default: clock_7 = clock_7 + 1;
        endcase

    always @(posedge A_BIST_CLK)
        case ({A_BIST_MEN, A_BIST_WEN, A_BIST_REN})
            3'd0: bist_0 = bist_0 + 1;
            3'd1: bist_1 = bist_1 + 1;
            3'd2: bist_2 = bist_2 + 1;
            3'd3: bist_3 = bist_3 + 1;
            3'd4: bist_4 = bist_4 + 1;
            3'd5: bist_5 = bist_5 + 1;
            3'd6: bist_6 = bist_6 + 1;
            default: bist_7 = bist_7 + 1;
        endcase

endmodule

bind SRAM_1P_behavioral_bm_bist macro_power_probe #(
    .DATA (P_DATA_WIDTH),
    .ADDR (P_ADDR_WIDTH)
) macro_power_probe (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_DLY       (A_DLY),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_ADDR      (A_ADDR),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_DIN       (A_DIN),
    .A_BM        (A_BM),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
);
