// Projection store
//
// Eight 256x48 macros in four pairs (Pj in bank 0, Pj+4 in bank 1), each pair with its BIST
// collar, its bank muxes and two capture registers. The accumulator owns a macro whenever it
// addresses it, and a spectrum read is granted only on a macro that the accumulator leaves
// free in that cycle. Each capture register loads in the cycle after its own read, through a
// bank mux whose select was registered with the read. A bank is full from the accumulator's
// row done until the spectrum engine releases it.

module proj_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_hold,
    input  wire        column_read_en,
    input  wire [1:0]  column_read_pair,
    input  wire        column_read_bank,
    input  wire [6:0]  column_read_addr,
    input  wire        column_write_en,
    input  wire [1:0]  column_write_pair,
    input  wire        column_write_bank,
    input  wire [6:0]  column_write_addr,
    input  wire [47:0] column_write_data,
    input  wire        row_sum_en,
    input  wire [1:0]  row_sum_pair,
    input  wire        row_sum_bank,
    input  wire [7:0]  row_sum_addr,
    input  wire [1:0]  row_sum_field,
    input  wire [11:0] row_sum_data,
    output wire [47:0] column_read_data,
    input  wire        spec_req,
    input  wire [1:0]  spec_pair,
    input  wire        spec_bank,
    input  wire [7:0]  spec_addr,
    output wire        spec_grant,
    input  wire [1:0]  spec_select,
    output wire [47:0] spec_data,
    input  wire        row_done,
    input  wire        row_done_bank,
    input  wire        bank_release,
    input  wire        bank_release_bank,
    output reg  [1:0]  bank_full,
    input  wire        bist_mode,
    input  wire [3:0]  bist_macro,
    input  wire [7:0]  bist_addr,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire [7:0]  fail
);

    // Bank flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_full <= 2'b00;
        end else if (bist_hold) begin
            bank_full <= 2'b00;
        end else begin
            if (row_done & ~row_done_bank) begin
                bank_full[0] <= 1'b1;
            end else if (bank_release & ~bank_release_bank) begin
                bank_full[0] <= 1'b0;
            end
            if (row_done & row_done_bank) begin
                bank_full[1] <= 1'b1;
            end else if (bank_release & bank_release_bank) begin
                bank_full[1] <= 1'b0;
            end
        end
    end

    // Row sum write data and mask
    wire [47:0] row_sum_word = {4{row_sum_data}};
    wire [47:0] row_sum_mask = {{12{row_sum_field == 2'd3}}, {12{row_sum_field == 2'd2}},
                                {12{row_sum_field == 2'd1}}, {12{row_sum_field == 2'd0}}};

    // Capture select for the accumulator, two cycles after its read
    reg [1:0] read_pair;
    reg [1:0] capture_pair;

    always @(posedge clk) begin
        read_pair <= column_read_pair;
        capture_pair <= read_pair;
    end

    wire [3:0]   acc_blocks;
    wire [191:0] acc_captures;
    wire [191:0] spec_captures;
    wire [3:0]   fail_low;
    wire [3:0]   fail_high;

    genvar pair;
    generate
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair

            // Accumulator request on this pair
            // The accumulator puts at most one access on a pair in any cycle, so the choices
            // below never drop one.
            wire read_here = column_read_en & (column_read_pair == pair);
            wire write_here = column_write_en & (column_write_pair == pair);
            wire sum_here = row_sum_en & (row_sum_pair == pair);
            wire acc_here = read_here | write_here | sum_here;
            wire acc_write = write_here | sum_here;
            wire acc_bank = read_here ? column_read_bank
                          : (write_here ? column_write_bank : row_sum_bank);
            wire [7:0] acc_addr = read_here ? {1'b0, column_read_addr}
                                : (write_here ? {1'b0, column_write_addr} : row_sum_addr);
            wire [47:0] write_data = write_here ? column_write_data : row_sum_word;
            wire [47:0] write_mask = write_here ? {48{1'b1}} : row_sum_mask;

            // Spectrum request, granted on the macro the accumulator leaves free
            wire spec_here = spec_req & (spec_pair == pair);

            assign acc_blocks[pair] = acc_here & (acc_bank == spec_bank);

            wire spec_go = spec_here & ~acc_blocks[pair];
            wire acc_low = acc_here & ~acc_bank;
            wire acc_high = acc_here & acc_bank;
            wire spec_low = spec_go & ~spec_bank;
            wire spec_high = spec_go & spec_bank;

            // Macros
            wire [47:0] dout_low;
            wire [47:0] dout_high;
            wire        bist_en;
            wire        bist_men_low;
            wire        bist_men_high;
            wire        bist_wen;
            wire        bist_ren;
            wire [7:0]  bist_addr_q;
            wire [47:0] bist_din;
            wire [47:0] bist_bm;

            sram_256x48 u_low (
                .clk       (clk),
                .test_mode (test_mode),
                .men       (acc_low | spec_low),
                .wen       (acc_low & acc_write),
                .ren       (acc_low ? ~acc_write : spec_low),
                .addr      (acc_low ? acc_addr : spec_addr),
                .din       (write_data),
                .bm        (write_mask),
                .dout      (dout_low),
                .bist_en   (bist_en),
                .bist_men  (bist_men_low),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr_q),
                .bist_din  (bist_din),
                .bist_bm   (bist_bm)
            );

            sram_256x48 u_high (
                .clk       (clk),
                .test_mode (test_mode),
                .men       (acc_high | spec_high),
                .wen       (acc_high & acc_write),
                .ren       (acc_high ? ~acc_write : spec_high),
                .addr      (acc_high ? acc_addr : spec_addr),
                .din       (write_data),
                .bm        (write_mask),
                .dout      (dout_high),
                .bist_en   (bist_en),
                .bist_men  (bist_men_high),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr_q),
                .bist_din  (bist_din),
                .bist_bm   (bist_bm)
            );

            localparam [3:0] LOW_MACRO = pair;
            localparam [3:0] HIGH_MACRO = pair + 4;

            mbist_collar #(
                .WIDTH (48),
                .LO    (LOW_MACRO),
                .HI    (HIGH_MACRO)
            ) u_collar (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .bist_mode   (bist_mode),
                .bist_macro  (bist_macro),
                .bist_addr   (bist_addr),
                .bist_write  (bist_write),
                .bist_read   (bist_read),
                .bist_data   (bist_data),
                .bist_clear  (bist_clear),
                .dout_lo     (dout_low),
                .dout_hi     (dout_high),
                .bist_en     (bist_en),
                .bist_men_lo (bist_men_low),
                .bist_men_hi (bist_men_high),
                .bist_wen    (bist_wen),
                .bist_ren    (bist_ren),
                .bist_addr_q (bist_addr_q),
                .bist_din    (bist_din),
                .bist_bm     (bist_bm),
                .fail_lo     (fail_low[pair]),
                .fail_hi     (fail_high[pair])
            );

            // Capture registers, bank select registered with the read
            reg        acc_capture_load;
            reg        acc_capture_bank;
            reg        spec_capture_load;
            reg        spec_capture_bank;
            reg [47:0] acc_capture;
            reg [47:0] spec_capture;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    acc_capture_load <= 1'b0;
                    spec_capture_load <= 1'b0;
                end else begin
                    acc_capture_load <= read_here;
                    spec_capture_load <= spec_go;
                end
            end

            always @(posedge clk) begin
                acc_capture_bank <= column_read_bank;
                spec_capture_bank <= spec_bank;
            end

            wire acc_capture_clock;
            wire spec_capture_clock;

            clock_gate u_acc_capture_gate (
                .clk     (clk),
                .enable  (acc_capture_load),
                .scan_en (scan_en),
                .gclk    (acc_capture_clock)
            );

            clock_gate u_spec_capture_gate (
                .clk     (clk),
                .enable  (spec_capture_load),
                .scan_en (scan_en),
                .gclk    (spec_capture_clock)
            );

            always @(posedge acc_capture_clock) begin
                acc_capture <= acc_capture_bank ? dout_high : dout_low;
            end

            always @(posedge spec_capture_clock) begin
                spec_capture <= spec_capture_bank ? dout_high : dout_low;
            end

            assign acc_captures[48*pair +: 48] = acc_capture;
            assign spec_captures[48*pair +: 48] = spec_capture;

        end
    endgenerate

    assign spec_grant = spec_req & ~acc_blocks[spec_pair];
    assign column_read_data = acc_captures[48*capture_pair +: 48];
    assign spec_data = spec_captures[48*spec_select +: 48];
    assign fail = {fail_high, fail_low};

endmodule
