// Projection accumulator
//
// Each beat reads its four column sums from the accumulating bank, adds its pixels two cycles
// later and writes them back in the third cycle, so macro i mod 4 is read and written three
// cycles apart. Line 0 of a region row writes without reading. The sixteen pixels of a region
// on one line add up to a row sum, which waits in a single pending slot for a cycle in which
// its macro is free of column traffic. The row is reported done once its last write is issued.

module proj_acc (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bist_hold,
    input  wire        beat_valid,
    input  wire [31:0] beat_data,
    input  wire [8:0]  beat_index,
    input  wire [3:0]  beat_line,
    input  wire [1:0]  beat_count,
    input  wire        beat_row_end,
    output wire        column_read_en,
    output wire [1:0]  column_read_pair,
    output wire        column_read_bank,
    output wire [6:0]  column_read_addr,
    output reg         column_write_en,
    output reg  [1:0]  column_write_pair,
    output reg         column_write_bank,
    output reg  [6:0]  column_write_addr,
    output reg  [47:0] column_write_data,
    output wire        row_sum_en,
    output wire [1:0]  row_sum_pair,
    output wire        row_sum_bank,
    output wire [7:0]  row_sum_addr,
    output wire [1:0]  row_sum_field,
    output wire [11:0] row_sum_data,
    input  wire [47:0] column_read_data,
    output reg         row_done,
    output reg         row_done_bank
);

    // Column read
    assign column_read_en = beat_valid & (beat_line != 4'd0);
    assign column_read_pair = beat_index[1:0];
    assign column_read_bank = beat_count[0];
    assign column_read_addr = beat_index[8:2];

    // Stage 1, macro read in flight
    reg        stage1_valid;
    reg [31:0] stage1_pixels;
    reg [9:0]  stage1_beat_sum;
    reg [8:0]  stage1_index;
    reg [3:0]  stage1_line;
    reg [1:0]  stage1_count;
    reg        stage1_row_end;

    wire [9:0] beat_sum = ({2'b00, beat_data[7:0]} + {2'b00, beat_data[15:8]})
                        + ({2'b00, beat_data[23:16]} + {2'b00, beat_data[31:24]});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
        end else begin
            stage1_valid <= beat_valid & ~bist_hold;
        end
    end

    // Each data stage is clocked only behind a valid beat. Every reader of a stage is qualified
    // by that stage's valid, so the held values are never used.
    wire stage1_clock;

    clock_gate u_stage1_gate (
        .clk     (clk),
        .enable  (beat_valid),
        .scan_en (scan_en),
        .gclk    (stage1_clock)
    );

    always @(posedge stage1_clock) begin
        stage1_pixels <= beat_data;
        stage1_beat_sum <= beat_sum;
        stage1_index <= beat_index;
        stage1_line <= beat_line;
        stage1_count <= beat_count;
        stage1_row_end <= beat_row_end;
    end

    // Stage 2, captured column sums available
    reg        stage2_valid;
    reg [31:0] stage2_pixels;
    reg [8:0]  stage2_index;
    reg [3:0]  stage2_line;
    reg [1:0]  stage2_count;
    reg        stage2_row_end;
    reg [11:0] region_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid & ~bist_hold;
        end
    end

    wire stage2_clock;

    clock_gate u_stage2_gate (
        .clk     (clk),
        .enable  (stage1_valid),
        .scan_en (scan_en),
        .gclk    (stage2_clock)
    );

    always @(posedge stage2_clock) begin
        stage2_pixels <= stage1_pixels;
        stage2_index <= stage1_index;
        stage2_line <= stage1_line;
        stage2_count <= stage1_count;
        stage2_row_end <= stage1_row_end;
    end

    always @(posedge stage2_clock) begin
        if (stage1_index[1:0] == 2'd0) begin
            region_sum <= {2'b00, stage1_beat_sum};
        end else begin
            region_sum <= region_sum + {2'b00, stage1_beat_sum};
        end
    end

    // Column write
    wire        first_line = stage2_line == 4'd0;
    wire [47:0] previous = first_line ? 48'd0 : column_read_data;
    wire [47:0] column_sums;

    genvar field;
    generate
        for (field = 0; field < 4; field = field + 1) begin : g_field
            assign column_sums[12*field +: 12] = previous[12*field +: 12]
                                               + {4'd0, stage2_pixels[8*field +: 8]};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_write_en <= 1'b0;
        end else begin
            column_write_en <= stage2_valid & ~bist_hold;
        end
    end

    wire column_clock;

    clock_gate u_column_gate (
        .clk     (clk),
        .enable  (stage2_valid),
        .scan_en (scan_en),
        .gclk    (column_clock)
    );

    always @(posedge column_clock) begin
        column_write_pair <= stage2_index[1:0];
        column_write_bank <= stage2_count[0];
        column_write_addr <= stage2_index[8:2];
        column_write_data <= column_sums;
    end

    // Pending row sum
    // A macro carries at most two column accesses in any run of consecutive cycles, and the
    // next row sum comes four beats later, so the slot is always empty again by then.
    reg        pending_valid;
    reg [1:0]  pending_pair;
    reg        pending_bank;
    reg [7:0]  pending_addr;
    reg [1:0]  pending_field;
    reg [11:0] pending_data;
    reg        pending_row_end;

    wire region_complete = stage2_valid & (stage2_index[1:0] == 2'd3);
    wire [7:0] area_base = stage2_count[1] ? 8'd160 : 8'd80;

    assign row_sum_en = pending_valid
                     & ~(column_read_en & (column_read_pair == pending_pair))
                     & ~(column_write_en & (column_write_pair == pending_pair));
    assign row_sum_pair = pending_pair;
    assign row_sum_bank = pending_bank;
    assign row_sum_addr = pending_addr;
    assign row_sum_field = pending_field;
    assign row_sum_data = pending_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (bist_hold) begin
            pending_valid <= 1'b0;
        end else if (region_complete) begin
            pending_valid <= 1'b1;
        end else if (row_sum_en) begin
            pending_valid <= 1'b0;
        end
    end

    wire pending_clock;

    clock_gate u_pending_gate (
        .clk     (clk),
        .enable  (region_complete),
        .scan_en (scan_en),
        .gclk    (pending_clock)
    );

    always @(posedge pending_clock) begin
        pending_pair <= stage2_line[3:2];
        pending_bank <= stage2_count[0];
        pending_addr <= area_base + {1'b0, stage2_index[8:2]};
        pending_field <= stage2_line[1:0];
        pending_data <= region_sum;
        pending_row_end <= stage2_row_end;
    end

    // Row done, one cycle after the last row sum is written
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_done <= 1'b0;
        end else begin
            row_done <= row_sum_en & pending_row_end;
        end
    end

    always @(posedge clk) begin
        row_done_bank <= pending_bank;
    end

endmodule
