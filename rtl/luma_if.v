// Luma port
//
// Every accepted beat is registered first and then checked against the beat, line and row
// counters of the frame, whose geometry is latched at the beat with luma_sof. Good beats go on
// to the accumulator tagged with their position, and everything else is dropped and counted.
// We lower luma_ready at the edge that accepts the last beat of a region row when the bank of
// the next row is still being read, so a beat never has to wait inside the port.

module luma_if (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        luma_valid,
    input  wire [31:0] luma_data,
    input  wire        luma_sof,
    input  wire        luma_eol,
    output reg         luma_ready,
    input  wire [6:0]  cfg_cols,
    input  wire [5:0]  cfg_rows,
    input  wire        bist_hold,
    input  wire [1:0]  bank_full,
    output reg         beat_valid,
    output reg  [31:0] beat_data,
    output reg  [8:0]  beat_index,
    output reg  [3:0]  beat_line,
    output reg  [1:0]  beat_count,
    output reg         beat_row_end,
    output reg  [5:0]  done_row,
    output reg  [6:0]  done_cols,
    output reg  [5:0]  done_rows,
    output reg  [1:0]  done_count,
    output reg         evt_line_dropped,
    output reg         evt_line_bad,
    output reg         evt_frame_abort
);

    // Port register
    reg        port_valid;
    reg [31:0] port_data;
    reg        port_sof;
    reg        port_eol;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
        end else begin
            port_valid <= luma_valid & luma_ready & ~bist_hold;
        end
    end

    wire port_clock;

    clock_gate u_port_gate (
        .clk     (clk),
        .enable  (luma_ready),
        .scan_en (scan_en),
        .gclk    (port_clock)
    );

    always @(posedge port_clock) begin
        port_data <= luma_data;
        port_sof <= luma_sof;
        port_eol <= luma_eol;
    end

    // Frame state
    reg       in_frame;
    reg       frame_full;
    reg [8:0] beat;
    reg [3:0] line;
    reg [5:0] row;
    reg [1:0] count;
    reg [6:0] frame_cols;
    reg [5:0] frame_rows;
    reg [5:0] last_row;
    reg [8:0] last_beat;
    reg       abort_pending;

    wire       at_last_beat = beat == last_beat;

    // Beat decode
    wire take = port_valid & ~bist_hold;
    wire start = take & port_sof;
    wire early = start & in_frame;
    wire line_end = ~port_sof & at_last_beat;
    wire checked = start | (take & in_frame);
    wire bad = checked & (port_eol ^ line_end);
    wire good = checked & ~bad;
    wire surplus = take & ~port_sof & frame_full;
    wire surplus_end = surplus & (port_eol | at_last_beat);
    wire row_end = good & line_end & (line == 4'd15);
    wire frame_end = row_end & (row == last_row);

    // Counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_frame <= 1'b0;
            frame_full <= 1'b0;
            beat <= 9'd0;
            line <= 4'd0;
            row <= 6'd0;
            count <= 2'd0;
        end else if (bist_hold) begin
            in_frame <= 1'b0;
            frame_full <= 1'b0;
        end else if (start) begin
            in_frame <= good;
            frame_full <= 1'b0;
            beat <= 9'd1;
            line <= 4'd0;
            row <= 6'd0;
        end else if (bad) begin
            in_frame <= 1'b0;
        end else if (good) begin
            if (line_end) begin
                beat <= 9'd0;
                line <= line + 4'd1;
            end else begin
                beat <= beat + 9'd1;
            end
            if (row_end) begin
                row <= row + 6'd1;
                count <= count + 2'd1;
            end
            if (frame_end) begin
                in_frame <= 1'b0;
                frame_full <= 1'b1;
            end
        end else if (surplus) begin
            if (surplus_end) begin
                beat <= 9'd0;
            end else begin
                beat <= beat + 9'd1;
            end
        end
    end

    wire frame_clock;

    clock_gate u_frame_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (frame_clock)
    );

    always @(posedge frame_clock) begin
        frame_cols <= cfg_cols;
        frame_rows <= cfg_rows;
        last_row <= cfg_rows - 6'd1;
        last_beat <= {cfg_cols - 7'd1, 2'b11};
    end

    // Beats to the accumulator
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= good;
        end
    end

    // The beat check is the deepest enable in this block, about six gates behind the counters.
    wire beat_clock;

    clock_gate u_beat_gate (
        .clk     (clk),
        .enable  (good),
        .scan_en (scan_en),
        .gclk    (beat_clock)
    );

    always @(posedge beat_clock) begin
        beat_data <= port_data;
        beat_index <= port_sof ? 9'd0 : beat;
        beat_line <= port_sof ? 4'd0 : line;
        beat_count <= count;
        beat_row_end <= row_end;
    end

    // Last completed row, read by the spectrum engine when it starts that row
    wire done_clock;

    clock_gate u_done_gate (
        .clk     (clk),
        .enable  (row_end),
        .scan_en (scan_en),
        .gclk    (done_clock)
    );

    always @(posedge done_clock) begin
        done_row <= row;
        done_cols <= frame_cols;
        done_rows <= frame_rows;
        done_count <= count;
    end

    // Events
    // A beat with luma_sof and luma_eol in mid-frame aborts twice (early start, then a bad
    // line). We send the second pulse a cycle later. Only a beat after a bad line can meet
    // it, and that beat aborts at most once, so one pending flag is enough.
    wire [1:0] aborts = {1'b0, early} + {1'b0, bad} + {1'b0, abort_pending};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_line_dropped <= 1'b0;
            evt_line_bad <= 1'b0;
            evt_frame_abort <= 1'b0;
            abort_pending <= 1'b0;
        end else begin
            evt_line_dropped <= surplus_end;
            evt_line_bad <= bad;
            evt_frame_abort <= aborts != 2'd0;
            abort_pending <= aborts[1];
        end
    end

    // Ready
    // The beat being accepted in this cycle ends a row when it carries luma_eol at the last
    // beat of line 15. Only luma_valid, luma_sof and luma_eol come from the pins, behind the
    // counters' next values, so the path stays short despite the 3.0 ns input delay.
    wire       next_in_frame = start ? good : (bad ? 1'b0 : (in_frame & ~frame_end));
    wire [3:0] next_line = start ? 4'd0 : ((good & line_end) ? line + 4'd1 : line);
    wire [8:0] next_beat = start ? 9'd1 : ((good & ~line_end) ? beat + 9'd1 : (good ? 9'd0 : beat));
    wire       next_row_end = next_in_frame & (next_line == 4'd15) & (next_beat == last_beat);
    wire       accept_row_end = luma_valid & luma_ready & luma_eol & ~luma_sof & next_row_end;
    wire       next_bank = count[0] ^ row_end ^ accept_row_end;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            luma_ready <= 1'b0;
        end else begin
            luma_ready <= ~bist_hold & ~bank_full[next_bank];
        end
    end

endmodule
