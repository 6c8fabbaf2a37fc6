// Spectrum sample fetch and sequencing
//
// For each region of a completed row we read the eight words of the horizontal window and then
// the eight of the vertical window, once per pass, and hand out one Hann-weighted sample per
// cycle to every lane. Reads may run one word ahead of the sample in use, so a read that loses
// its macro cycle to the accumulator rarely leaves a gap. After the 32 samples of a pass come
// a correction slot (pass 0 only) and one drain slot per bin, which shift the lanes' sums out
// as the bin stream. The bank is released when the last bin of the row has left the lanes.

module spec_fetch #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bist_hold,
    input  wire [1:0]  bank_full,
    input  wire [5:0]  done_row,
    input  wire [6:0]  done_cols,
    input  wire [5:0]  done_rows,
    input  wire [1:0]  done_count,
    output wire        bank_release,
    output wire        bank_release_bank,
    output wire        spec_req,
    output wire [1:0]  spec_pair,
    output wire        spec_bank,
    output wire [7:0]  spec_addr,
    input  wire        spec_grant,
    output wire [1:0]  spec_select,
    input  wire [47:0] spec_data,
    output wire        lane_clock_en,
    output wire        lane_step,
    output wire        lane_first,
    output wire [4:0]  lane_pass_base,
    output wire [15:0] lane_sample,
    output wire        lane_load,
    output wire        lane_add,
    output wire        lane_correct,
    output wire        lane_shift,
    output wire [26:0] lane_correction,
    output wire        bin_valid,
    output wire        bin_axis,
    output wire [4:0]  bin_k,
    output wire [5:0]  bin_row,
    output wire [6:0]  bin_col,
    output wire [6:0]  bin_cols,
    output wire [5:0]  bin_rows
);

    localparam integer PASSES = (16 + LANES - 1) / LANES;
    localparam integer FINAL_BINS = 16 - (PASSES - 1) * LANES;
    localparam [2:0] LAST_PASS = PASSES[2:0] - 3'd1;
    localparam [2:0] PASS_BINS = LANES[2:0];
    localparam [2:0] LAST_BINS = FINAL_BINS[2:0];
    localparam [4:0] PASS_STEP = LANES[4:0];

    function [8:0] hann;
        input [4:0] index;
        begin
            case (index)
                5'd0: hann = 9'd0;
                5'd1: hann = 9'd2;
                5'd2: hann = 9'd10;
                5'd3: hann = 9'd22;
                5'd4: hann = 9'd37;
                5'd5: hann = 9'd57;
                5'd6: hann = 9'd79;
                5'd7: hann = 9'd103;
                5'd8: hann = 9'd128;
                5'd9: hann = 9'd153;
                5'd10: hann = 9'd177;
                5'd11: hann = 9'd199;
                5'd12: hann = 9'd219;
                5'd13: hann = 9'd234;
                5'd14: hann = 9'd246;
                5'd15: hann = 9'd254;
                5'd16: hann = 9'd256;
                5'd17: hann = 9'd254;
                5'd18: hann = 9'd246;
                5'd19: hann = 9'd234;
                5'd20: hann = 9'd219;
                5'd21: hann = 9'd199;
                5'd22: hann = 9'd177;
                5'd23: hann = 9'd153;
                5'd24: hann = 9'd128;
                5'd25: hann = 9'd103;
                5'd26: hann = 9'd79;
                5'd27: hann = 9'd57;
                5'd28: hann = 9'd37;
                5'd29: hann = 9'd22;
                5'd30: hann = 9'd10;
                default: hann = 9'd2;
            endcase
        end
    endfunction

    // Row state
    reg       busy;
    reg       flushing;
    reg [5:0] row_index;
    reg [6:0] row_cols;
    reg [5:0] row_rows;
    reg [1:0] row_count;
    reg [6:0] last_col;

    // done_count has no reset. In a four-state simulation an index by its unknown bit is unknown
    // even while both banks agree, and the row gate would pass unknown edges. The mux gives the
    // banks' common value instead.
    wire start = ~busy & ~bist_hold & (done_count[0] ? bank_full[1] : bank_full[0]);

    // Issue counters, running ahead of the samples
    reg       issue_more;
    reg [6:0] issue_col;
    reg       issue_axis;
    reg [2:0] issue_pass;
    reg [2:0] issue_word;

    // Word request register
    reg       request_valid;
    reg [1:0] request_pair;
    reg       request_bank;
    reg [7:0] request_addr;
    reg       request_reverse;

    // Words read and not yet used up
    // The word granted in the last cycle stays in the request register for that cycle, so the
    // grant only feeds flight_valid and never the request logic behind it.
    reg       flight_valid;
    reg       head_valid;
    reg [1:0] head_pair;
    reg       head_reverse;
    reg       next_valid;
    reg [1:0] next_pair;
    reg       next_reverse;

    // Sample counters
    reg [4:0] sample;
    reg       post_pass;
    reg       correct_due;
    reg [2:0] drains_left;
    reg [2:0] pass;
    reg [4:0] pass_base;

    // Horizontal word address
    // Word w holds beat 4c - 2 + w. The two words beyond either edge of the picture are
    // mirrored, so they read the edge beats with their fields in reverse order.
    wire       left_edge = issue_col == 7'd0;
    wire       right_edge = issue_col == last_col;
    wire       word_low = issue_word[2:1] == 2'b00;
    wire       word_high = issue_word[2:1] == 2'b11;
    wire       mirror_left = word_low & left_edge;
    wire       mirror_right = word_high & right_edge;
    wire [1:0] plain_pair = issue_word[1:0] + 2'd2;
    wire [6:0] column_word = (word_low & ~left_edge) ? issue_col - 7'd1
                           : ((word_high & ~right_edge) ? issue_col + 7'd1 : issue_col);

    reg [1:0] horizontal_pair;

    always @(*) begin
        if (mirror_left) begin
            horizontal_pair = {1'b0, ~issue_word[0]};
        end else if (mirror_right) begin
            horizontal_pair = {1'b1, ~issue_word[0]};
        end else begin
            horizontal_pair = plain_pair;
        end
    end

    // Vertical word address
    // The first four words are the row above, from the other bank and its own row-sum area.
    // A frame's first row has no row above, so its own lines are read bottom-up instead.
    wire [1:0] above_count = row_count - 2'd1;
    wire first_row = row_index == 6'd0;
    wire above = ~issue_word[2] & ~first_row;
    wire mirror_up = ~issue_word[2] & first_row;
    wire vertical_bank = above ? above_count[0] : row_count[0];
    wire vertical_area = above ? above_count[1] : row_count[1];
    wire [1:0] vertical_pair = mirror_up ? ~issue_word[1:0] : issue_word[1:0];
    wire [7:0] vertical_addr = (vertical_area ? 8'd160 : 8'd80) + {1'b0, issue_col};

    // Issue order
    wire last_word = issue_word == 3'd7;
    wire last_pass = issue_pass == LAST_PASS;

    // Issue rule
    // At most two words may be outstanding. A word for the same pair as the one outstanding
    // would overwrite its capture register, so it waits until that word is down to its last
    // two samples.
    wire head_ending = sample[1];
    wire issue_allowed = ~head_valid | (~next_valid & ((request_pair != head_pair) | head_ending));

    assign spec_req = busy & request_valid & ~flight_valid & issue_allowed;
    assign spec_pair = request_pair;
    assign spec_bank = request_bank;
    assign spec_addr = request_addr;

    wire request_load = busy & issue_more & (~request_valid | flight_valid);

    // Sample selection
    wire use_sample = busy & ~post_pass & head_valid;
    wire word_done = use_sample & (sample[1:0] == 2'd3);
    wire pass_done = use_sample & (sample == 5'd31);
    wire emit_correct = busy & post_pass & correct_due;
    wire emit_drain = busy & post_pass & ~correct_due;
    wire last_drain = emit_drain & (drains_left == 3'd1);
    wire row_finished = last_drain & ~issue_more & ~request_valid & ~flight_valid & ~head_valid;

    assign spec_select = head_pair;

    wire [1:0]  field = head_reverse ? ~sample[1:0] : sample[1:0];
    wire [11:0] picked = spec_data[12*field +: 12];

    // Pipeline toward the lanes
    reg        stage1_sample;
    reg        stage1_first;
    reg        stage1_correct;
    reg        stage1_drain;
    reg        stage2_sample;
    reg        stage2_first;
    reg        stage2_correct;
    reg        stage2_drain;
    reg        stage3_load;
    reg        stage3_add;
    reg        stage3_correct;
    reg        stage3_drain;
    reg [11:0] window_sample;
    reg [8:0]  window_weight;
    reg [15:0] weighted;
    reg [26:0] correction;

    wire [19:0] product = window_sample * window_weight;

    // Bin 1 correction, 508 times the sum of the unweighted samples
    wire [26:0] scaled_sample = {6'd0, window_sample, 9'd0} - {13'd0, window_sample, 2'd0};
    wire [3:0]  unused_fraction = product[3:0];

    wire pipeline_empty = ~stage1_sample & ~stage1_correct & ~stage1_drain
                        & ~stage2_sample & ~stage2_correct & ~stage2_drain
                        & ~stage3_load & ~stage3_add & ~stage3_correct & ~stage3_drain;
    wire release_now = busy & flushing & pipeline_empty;

    assign bank_release = release_now;
    assign bank_release_bank = row_count[0];

    // Row sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            flushing <= 1'b0;
        end else if (bist_hold) begin
            busy <= 1'b0;
            flushing <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            flushing <= 1'b0;
        end else if (release_now) begin
            busy <= 1'b0;
            flushing <= 1'b0;
        end else if (row_finished) begin
            flushing <= 1'b1;
        end
    end

    wire row_clock;

    clock_gate u_row_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (row_clock)
    );

    always @(posedge row_clock) begin
        row_index <= done_row;
        row_cols <= done_cols;
        row_rows <= done_rows;
        row_count <= done_count;
        last_col <= done_cols - 7'd1;
    end

    // Issue counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_more <= 1'b0;
        end else if (bist_hold) begin
            issue_more <= 1'b0;
        end else if (start) begin
            issue_more <= 1'b1;
        end else if (request_load & last_word & last_pass & issue_axis & right_edge) begin
            issue_more <= 1'b0;
        end
    end

    wire issue_clock;

    clock_gate u_issue_gate (
        .clk     (clk),
        .enable  (start | request_load),
        .scan_en (scan_en),
        .gclk    (issue_clock)
    );

    always @(posedge issue_clock) begin
        if (start) begin
            issue_col <= 7'd0;
            issue_axis <= 1'b0;
            issue_pass <= 3'd0;
            issue_word <= 3'd0;
        end else begin
            issue_word <= issue_word + 3'd1;
            if (last_word) begin
                issue_pass <= last_pass ? 3'd0 : issue_pass + 3'd1;
                if (last_pass) begin
                    issue_axis <= ~issue_axis;
                    if (issue_axis) begin
                        issue_col <= issue_col + 7'd1;
                    end
                end
            end
        end
    end

    // Request register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else if (bist_hold | ~busy) begin
            request_valid <= 1'b0;
        end else if (request_load) begin
            request_valid <= 1'b1;
        end else if (flight_valid) begin
            request_valid <= 1'b0;
        end
    end

    wire request_clock;

    clock_gate u_request_gate (
        .clk     (clk),
        .enable  (request_load),
        .scan_en (scan_en),
        .gclk    (request_clock)
    );

    always @(posedge request_clock) begin
        if (issue_axis) begin
            request_pair <= vertical_pair;
            request_bank <= vertical_bank;
            request_addr <= vertical_addr;
            request_reverse <= mirror_up;
        end else begin
            request_pair <= horizontal_pair;
            request_bank <= row_count[0];
            request_addr <= {1'b0, column_word};
            request_reverse <= mirror_left | mirror_right;
        end
    end

    // Outstanding words
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= 1'b0;
            head_valid <= 1'b0;
            next_valid <= 1'b0;
        end else if (bist_hold | ~busy) begin
            flight_valid <= 1'b0;
            head_valid <= 1'b0;
            next_valid <= 1'b0;
        end else begin
            flight_valid <= spec_req & spec_grant;
            if (word_done) begin
                head_valid <= next_valid | flight_valid;
                next_valid <= next_valid & flight_valid;
            end else if (flight_valid) begin
                head_valid <= 1'b1;
                next_valid <= head_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (word_done) begin
            head_pair <= next_valid ? next_pair : request_pair;
            head_reverse <= next_valid ? next_reverse : request_reverse;
        end else if (flight_valid & ~head_valid) begin
            head_pair <= request_pair;
            head_reverse <= request_reverse;
        end
        if (flight_valid & head_valid & ~word_done) begin
            next_pair <= request_pair;
            next_reverse <= request_reverse;
        end
    end

    // Sample counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 5'd0;
            post_pass <= 1'b0;
            correct_due <= 1'b0;
            drains_left <= 3'd0;
            pass <= 3'd0;
            pass_base <= 5'd0;
        end else if (bist_hold | start) begin
            sample <= 5'd0;
            post_pass <= 1'b0;
            correct_due <= 1'b0;
            drains_left <= 3'd0;
            pass <= 3'd0;
            pass_base <= 5'd0;
        end else if (use_sample) begin
            sample <= sample + 5'd1;
            if (pass_done) begin
                post_pass <= 1'b1;
                correct_due <= pass == 3'd0;
                drains_left <= (pass == LAST_PASS) ? LAST_BINS : PASS_BINS;
            end
        end else if (emit_correct) begin
            correct_due <= 1'b0;
        end else if (emit_drain) begin
            drains_left <= drains_left - 3'd1;
            if (last_drain) begin
                post_pass <= 1'b0;
                if (pass == LAST_PASS) begin
                    pass <= 3'd0;
                    pass_base <= 5'd0;
                end else begin
                    pass <= pass + 3'd1;
                    pass_base <= pass_base + PASS_STEP;
                end
            end
        end
    end

    // Window sample and weight
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_sample <= 1'b0;
            stage1_correct <= 1'b0;
            stage1_drain <= 1'b0;
            stage2_sample <= 1'b0;
            stage2_correct <= 1'b0;
            stage2_drain <= 1'b0;
            stage3_load <= 1'b0;
            stage3_add <= 1'b0;
            stage3_correct <= 1'b0;
            stage3_drain <= 1'b0;
        end else if (bist_hold) begin
            stage1_sample <= 1'b0;
            stage1_correct <= 1'b0;
            stage1_drain <= 1'b0;
            stage2_sample <= 1'b0;
            stage2_correct <= 1'b0;
            stage2_drain <= 1'b0;
            stage3_load <= 1'b0;
            stage3_add <= 1'b0;
            stage3_correct <= 1'b0;
            stage3_drain <= 1'b0;
        end else begin
            stage1_sample <= use_sample;
            stage1_correct <= emit_correct;
            stage1_drain <= emit_drain;
            stage2_sample <= stage1_sample;
            stage2_correct <= stage1_correct;
            stage2_drain <= stage1_drain;
            stage3_load <= stage2_sample & stage2_first;
            stage3_add <= stage2_sample & ~stage2_first;
            stage3_correct <= stage2_correct;
            stage3_drain <= stage2_drain;
        end
    end

    always @(posedge clk) begin
        stage1_first <= sample == 5'd0;
        stage2_first <= stage1_first;
        if (use_sample) begin
            window_sample <= picked;
            window_weight <= hann(sample);
        end
        weighted <= product[19:4];
        if (stage1_sample) begin
            correction <= (stage1_first ? 27'd0 : correction) + scaled_sample;
        end
    end

    // Lane controls
    assign lane_clock_en = busy;
    assign lane_step = use_sample;
    assign lane_first = sample == 5'd0;
    assign lane_pass_base = pass_base;
    assign lane_sample = weighted;
    assign lane_load = stage3_load;
    assign lane_add = stage3_add;
    assign lane_correct = stage3_correct;
    assign lane_shift = stage3_drain;
    assign lane_correction = correction;

    // Bin tags
    reg [4:0] out_k;
    reg       out_axis;
    reg [6:0] out_col;

    wire tag_clock;

    clock_gate u_tag_gate (
        .clk     (clk),
        .enable  (start | stage3_drain),
        .scan_en (scan_en),
        .gclk    (tag_clock)
    );

    always @(posedge tag_clock) begin
        if (start) begin
            out_k <= 5'd1;
            out_axis <= 1'b0;
            out_col <= 7'd0;
        end else begin
            out_k <= (out_k == 5'd16) ? 5'd1 : out_k + 5'd1;
            if (out_k == 5'd16) begin
                out_axis <= ~out_axis;
                if (out_axis) begin
                    out_col <= out_col + 7'd1;
                end
            end
        end
    end

    assign bin_valid = stage3_drain;
    assign bin_axis = out_axis;
    assign bin_k = out_k;
    assign bin_row = row_index;
    assign bin_col = out_col;
    assign bin_cols = row_cols;
    assign bin_rows = row_rows;

endmodule
