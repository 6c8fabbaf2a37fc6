// BIST accesses of each SRAM macro, bound into the kit's behavioural model
`timescale 1ns/1ps

module march_probe (
    input wire       clock,
    input wire       bist_mode,
    input wire       select,
    input wire       write,
    input wire       read,
    input wire [15:0] address,
    input wire       data_zero,
    input wire       data_one,
    input wire       mask_full
);

    string operation;

    // The macro registers its BIST pins on this edge, so the access is dated by it.
    always @(posedge clock)
        if (bist_mode === 1'b1 && select === 1'b1) begin
            if (write === 1'b1 && read !== 1'b1 && mask_full === 1'b1 && data_zero === 1'b1)
                operation = "W0";
            else if (write === 1'b1 && read !== 1'b1 && mask_full === 1'b1 && data_one === 1'b1)
                operation = "W1";
            else if (write === 1'b0 && read === 1'b1)
                operation = "R";
            else
                operation = "?";
            $display("BIST_ACCESS %m %0.3f %s %0d", $realtime, operation, address);
        end

endmodule

bind SRAM_1P_behavioral_bm_bist march_probe u_march_probe (
    .clock     (A_BIST_CLK),
    .bist_mode (A_BIST_EN),
    .select    (A_BIST_MEN),
    .write     (A_BIST_WEN),
    .read      (A_BIST_REN),
    .address   (A_BIST_ADDR),
    .data_zero (~|A_BIST_DIN),
    .data_one  (&A_BIST_DIN),
    .mask_full (&A_BIST_BM)
);
