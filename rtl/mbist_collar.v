// Memory BIST collar of one macro pair
//
// The collar registers the engine's broadcast and drives the pair's BIST pins from its own
// flops, so the long wires from the engine end in the channel. Read data is captured in the
// cycle after the macro's read and compared with the background one cycle later. Each macro
// of the pair keeps a sticky fail flag until the engine clears it at the start of a run.

module mbist_collar #(
    parameter WIDTH = 48,
    parameter LO = 0,
    parameter HI = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             bist_mode,
    input  wire [3:0]       bist_macro,
    input  wire [7:0]       bist_addr,
    input  wire             bist_write,
    input  wire             bist_read,
    input  wire             bist_data,
    input  wire             bist_clear,
    input  wire [WIDTH-1:0] dout_lo,
    input  wire [WIDTH-1:0] dout_hi,
    output reg              bist_en,
    output reg              bist_men_lo,
    output reg              bist_men_hi,
    output reg              bist_wen,
    output reg              bist_ren,
    output reg  [7:0]       bist_addr_q,
    output wire [WIDTH-1:0] bist_din,
    output wire [WIDTH-1:0] bist_bm,
    output reg              fail_lo,
    output reg              fail_hi
);

    wire access = bist_mode & (bist_write | bist_read);
    wire select_lo = access & (bist_macro == LO);
    wire select_hi = access & (bist_macro == HI);

    reg data_q;

    // Registered broadcast
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_en <= 1'b0;
            bist_men_lo <= 1'b0;
            bist_men_hi <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
        end else begin
            bist_en <= bist_mode;
            bist_men_lo <= select_lo;
            bist_men_hi <= select_hi;
            bist_wen <= bist_write & (select_lo | select_hi);
            bist_ren <= bist_read & (select_lo | select_hi);
        end
    end

    always @(posedge clk) begin
        bist_addr_q <= bist_addr;
        data_q <= bist_data;
    end

    assign bist_din = {WIDTH{data_q}};
    assign bist_bm = {WIDTH{1'b1}};

    // Read tracking
    reg             read_lo;
    reg             read_hi;
    reg             check_lo;
    reg             check_hi;
    reg             expect_read;
    reg             expect_check;
    reg [WIDTH-1:0] capture;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_lo <= 1'b0;
            read_hi <= 1'b0;
            check_lo <= 1'b0;
            check_hi <= 1'b0;
        end else begin
            read_lo <= bist_men_lo & bist_ren;
            read_hi <= bist_men_hi & bist_ren;
            check_lo <= read_lo;
            check_hi <= read_hi;
        end
    end

    always @(posedge clk) begin
        expect_read <= data_q;
        expect_check <= expect_read;
    end

    // Only one macro of a pair is under test at a time, so one capture register serves both.
    wire capture_clock;

    clock_gate u_capture_gate (
        .clk     (clk),
        .enable  (read_lo | read_hi),
        .scan_en (scan_en),
        .gclk    (capture_clock)
    );

    always @(posedge capture_clock) begin
        capture <= read_hi ? dout_hi : dout_lo;
    end

    // Compare and sticky flags
    wire mismatch = |(capture ^ {WIDTH{expect_check}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_lo <= 1'b0;
            fail_hi <= 1'b0;
        end else if (bist_clear) begin
            fail_lo <= 1'b0;
            fail_hi <= 1'b0;
        end else begin
            if (check_lo & mismatch) begin
                fail_lo <= 1'b1;
            end
            if (check_hi & mismatch) begin
                fail_hi <= 1'b1;
            end
        end
    end

endmodule
