// Peak picker. Bins arrive in order, 16 horizontal and then 16 vertical for
// each region, and three stages form max + 3/8 min of their absolute values.
// A running search keeps the peak, its two neighbors and the total, from which
// the half-bin index is taken at the end of each axis while a nine-step
// sequencer works out both threshold tests with one shared adder. After the
// vertical axis the code is settled against the completed map's code and
// written, and the last region of a frame swaps the maps.

module peak_pick (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bist_hold,

    input  wire        bin_valid,
    input  wire        bin_axis,
    input  wire [4:0]  bin_k,
    input  wire [29:0] bin_re,
    input  wire [29:0] bin_im,
    input  wire [5:0]  bin_row,
    input  wire [6:0]  bin_col,
    input  wire [6:0]  bin_cols,
    input  wire [5:0]  bin_rows,

    input  wire [15:0] cfg_enter_mag,
    input  wire [3:0]  cfg_enter_ratio,
    input  wire [15:0] cfg_keep_mag,
    input  wire [3:0]  cfg_keep_ratio,

    input  wire        map_valid,
    input  wire [6:0]  map_cols,
    input  wire [5:0]  map_rows,

    output reg         hy_req,
    output wire [9:0]  hy_word,
    input  wire        hy_valid,
    input  wire [59:0] hy_data,

    output reg         wr_en,
    output wire [9:0]  wr_word,
    output wire [2:0]  wr_field,
    output reg  [11:0] wr_code,

    output reg         map_swap,
    output wire [6:0]  map_swap_cols,
    output wire [5:0]  map_swap_rows,

    output wire        evt_region_done,
    output wire        evt_frame_done
);

    // Region of the vertical axis in flight
    reg [5:0] region_row;
    reg [6:0] region_col;
    reg [6:0] region_cols;
    reg [5:0] region_rows;
    reg [9:0] region_word;
    reg [2:0] region_field;
    reg       region_last;

    wire [3:0] word_column;
    wire [2:0] word_column_unused;
    wire [2:0] field;
    wire [3:0] field_unused;

    assign {word_column_unused, word_column} = bin_col / 7'd5;
    assign {field_unused, field} = bin_col % 7'd5;

    wire region_clock;

    clock_gate u_region_gate (
        .clk     (clk),
        .enable  (bin_valid & bin_axis & (bin_k == 5'd16)),
        .scan_en (scan_en),
        .gclk    (region_clock)
    );

    always @(posedge region_clock) begin
        region_row <= bin_row;
        region_col <= bin_col;
        region_cols <= bin_cols;
        region_rows <= bin_rows;
        region_word <= {bin_row, word_column};
        region_field <= field;
        region_last <= (bin_row + 6'd1 == bin_rows) & (bin_col + 7'd1 == bin_cols);
    end

    assign hy_word = region_word;
    assign wr_word = region_word;
    assign wr_field = region_field;
    assign map_swap_cols = region_cols;
    assign map_swap_rows = region_rows;

    // Absolute values
    reg        abs_valid;
    reg        abs_axis;
    reg        abs_first;
    reg        abs_last;
    reg [29:0] abs_re;
    reg [29:0] abs_im;

    // Each of these stages is clocked only behind a valid bin. Every reader of a stage is
    // qualified by that stage's valid, so the held values are never used.
    wire abs_clock;

    clock_gate u_abs_gate (
        .clk     (clk),
        .enable  (bin_valid),
        .scan_en (scan_en),
        .gclk    (abs_clock)
    );

    always @(posedge abs_clock) begin
        abs_axis <= bin_axis;
        abs_first <= bin_k == 5'd1;
        abs_last <= bin_k == 5'd16;
        abs_re <= bin_re[29] ? ~bin_re + 30'd1 : bin_re;
        abs_im <= bin_im[29] ? ~bin_im + 30'd1 : bin_im;
    end

    // Larger value and three eighths of the smaller
    reg        split_valid;
    reg        split_axis;
    reg        split_first;
    reg        split_last;
    reg [29:0] split_large;
    reg [27:0] split_part;

    wire        re_larger = abs_re >= abs_im;
    wire [27:0] re_part;
    wire [2:0]  re_part_unused;
    wire [27:0] im_part;
    wire [2:0]  im_part_unused;

    assign {re_part, re_part_unused} = {1'b0, abs_re} + {abs_re, 1'b0};
    assign {im_part, im_part_unused} = {1'b0, abs_im} + {abs_im, 1'b0};

    wire split_clock;

    clock_gate u_split_gate (
        .clk     (clk),
        .enable  (abs_valid),
        .scan_en (scan_en),
        .gclk    (split_clock)
    );

    always @(posedge split_clock) begin
        split_axis <= abs_axis;
        split_first <= abs_first;
        split_last <= abs_last;
        split_large <= re_larger ? abs_re : abs_im;
        split_part <= re_larger ? im_part : re_part;
    end

    // Magnitude
    reg        magnitude_valid;
    reg        magnitude_axis;
    reg        magnitude_first;
    reg        magnitude_last;
    reg [29:0] magnitude;

    wire magnitude_clock;

    clock_gate u_magnitude_gate (
        .clk     (clk),
        .enable  (split_valid),
        .scan_en (scan_en),
        .gclk    (magnitude_clock)
    );

    always @(posedge magnitude_clock) begin
        magnitude_axis <= split_axis;
        magnitude_first <= split_first;
        magnitude_last <= split_last;
        magnitude <= split_large + {2'b00, split_part};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            abs_valid <= 1'b0;
            split_valid <= 1'b0;
            magnitude_valid <= 1'b0;
        end else begin
            abs_valid <= bin_valid & ~bist_hold;
            split_valid <= abs_valid & ~bist_hold;
            magnitude_valid <= split_valid & ~bist_hold;
        end
    end

    // Peak search
    reg [3:0]  bin_count;
    reg [29:0] peak;
    reg [3:0]  peak_bin;
    reg [29:0] below;
    reg [29:0] above;
    reg        above_open;
    reg [29:0] last_magnitude;
    reg [33:0] total;

    wire [3:0] bin_index = magnitude_first ? 4'd0 : bin_count + 4'd1;
    wire       new_peak = magnitude_first | (magnitude > peak);

    wire search_clock;

    clock_gate u_search_gate (
        .clk     (clk),
        .enable  (magnitude_valid),
        .scan_en (scan_en),
        .gclk    (search_clock)
    );

    always @(posedge search_clock) begin
        bin_count <= bin_index;
        last_magnitude <= magnitude;
        if (magnitude_first) begin
            total <= {4'b0000, magnitude};
        end else begin
            total <= total + {4'b0000, magnitude};
        end
        if (new_peak) begin
            peak <= magnitude;
            peak_bin <= bin_index;
            below <= magnitude_first ? 30'd0 : last_magnitude;
            above <= 30'd0;
        end else if (above_open) begin
            above <= magnitude;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            above_open <= 1'b0;
        end else if (magnitude_valid) begin
            above_open <= new_peak;
        end
    end

    // Axis end
    reg axis_end;
    reg axis_end_axis;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            axis_end <= 1'b0;
        end else begin
            axis_end <= magnitude_valid & magnitude_last & ~bist_hold;
        end
    end

    always @(posedge clk) begin
        axis_end_axis <= magnitude_axis;
    end

    // Half-bin index. peak_bin holds K - 1, so 2K - 1 is {peak_bin, 1}.
    wire [32:0] peak_five = 33'd5 * {3'b000, peak};
    wire        above_larger = above > below;
    wire        above_strong = 33'd7 * {3'b000, above} > peak_five;
    wire        below_strong = 33'd7 * {3'b000, below} > peak_five;
    wire [3:0]  peak_bin_next = peak_bin + 4'd1;
    reg  [4:0]  index;

    always @(*) begin
        if (peak == 30'd0) begin
            index = 5'd0;
        end else if (above_larger & above_strong) begin
            index = {peak_bin_next, 1'b0};
        end else if (~above_larger & below_strong) begin
            index = {peak_bin, 1'b0};
        end else begin
            index = {peak_bin, 1'b1};
        end
    end

    // Threshold tests
    reg        test_busy;
    reg [3:0]  test_step;
    reg        test_axis;
    reg [29:0] test_peak;
    reg [33:0] test_total;
    reg [4:0]  test_index;
    reg [37:0] test_sum;
    reg        test_enter;
    reg [3:0]  test_enter_ratio;
    reg [3:0]  test_keep_ratio;
    reg        test_enter_large;
    reg        test_keep_large;

    // ratio x TOTAL is built over four steps, most significant ratio bit
    // first: ENTER in steps 0 to 3, tested in step 4, KEEP in steps 4 to 7,
    // tested in step 8.
    wire [3:0]  test_ratio = test_step[2] ? test_keep_ratio : test_enter_ratio;
    wire        test_ratio_bit = test_ratio[~test_step[1:0]];
    wire [37:0] test_sum_shifted = (test_step[1:0] == 2'd0) ? 38'd0 : {test_sum[36:0], 1'b0};
    wire [37:0] test_addend = test_ratio_bit ? {4'b0000, test_total} : 38'd0;
    wire        test_large = test_step[3] ? test_keep_large : test_enter_large;
    wire        test_pass = (test_peak != 30'd0) & test_large & ({5'b00000, test_peak, 3'b000} >= test_sum);
    wire        test_done = test_busy & (test_step == 4'd8);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_busy <= 1'b0;
        end else if (bist_hold) begin
            test_busy <= 1'b0;
        end else if (axis_end) begin
            test_busy <= 1'b1;
        end else if (test_done) begin
            test_busy <= 1'b0;
        end
    end

    wire test_clock;

    clock_gate u_test_gate (
        .clk     (clk),
        .enable  (axis_end),
        .scan_en (scan_en),
        .gclk    (test_clock)
    );

    // Both thresholds are taken with the peak, because the tests run for
    // nine cycles and a register write in between would mix old and new bits.
    always @(posedge test_clock) begin
        test_axis <= axis_end_axis;
        test_peak <= peak;
        test_total <= total;
        test_index <= index;
        test_enter_ratio <= cfg_enter_ratio;
        test_keep_ratio <= cfg_keep_ratio;
        test_enter_large <= peak >= {4'b0000, cfg_enter_mag, 10'd0};
        test_keep_large <= peak >= {4'b0000, cfg_keep_mag, 10'd0};
    end

    always @(posedge clk) begin
        test_step <= axis_end ? 4'd0 : test_step + 4'd1;
        if (test_step == 4'd4) begin
            test_enter <= test_pass;
        end
    end

    // Step 0 clears the sum, so it only needs a clock while the tests run.
    wire sum_clock;

    clock_gate u_sum_gate (
        .clk     (clk),
        .enable  (test_busy),
        .scan_en (scan_en),
        .gclk    (sum_clock)
    );

    always @(posedge sum_clock) begin
        test_sum <= test_sum_shifted + test_addend;
    end

    // Horizontal result
    reg [4:0] horizontal_index;
    reg       horizontal_enter;
    reg       horizontal_keep;

    always @(posedge clk) begin
        if (test_done & ~test_axis) begin
            horizontal_index <= test_index;
            horizontal_enter <= test_enter;
            horizontal_keep <= test_pass;
        end
    end

    // Previous codes. The word is read at the first region of each five and
    // kept for the other four, so one read serves the whole word.
    reg [59:0] previous_word;
    reg [11:0] previous_code;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hy_req <= 1'b0;
        end else begin
            hy_req <= axis_end & axis_end_axis & (region_field == 3'd0) & ~bist_hold;
        end
    end

    wire previous_clock;

    clock_gate u_previous_gate (
        .clk     (clk),
        .enable  (hy_valid),
        .scan_en (scan_en),
        .gclk    (previous_clock)
    );

    always @(posedge previous_clock) begin
        previous_word <= hy_data;
    end

    always @(*) begin
        case (region_field)
            3'd0: previous_code = previous_word[11:0];
            3'd1: previous_code = previous_word[23:12];
            3'd2: previous_code = previous_word[35:24];
            3'd3: previous_code = previous_word[47:36];
            default: previous_code = previous_word[59:48];
        endcase
    end

    // Hysteresis
    wire previous_inside = map_valid & (region_row < map_rows) & (region_col < map_cols);
    wire [4:0] previous_h = previous_code[10:6];
    wire [4:0] previous_v = previous_code[4:0];
    wire h_usable = previous_inside & previous_code[11] & (previous_h != 5'd0);
    wire v_usable = previous_inside & previous_code[5] & (previous_v != 5'd0);
    wire h_near = (horizontal_index == previous_h) | ({1'b0, horizontal_index} == {1'b0, previous_h} + 6'd1) | ({1'b0, previous_h} == {1'b0, horizontal_index} + 6'd1);
    wire v_near = (test_index == previous_v) | ({1'b0, test_index} == {1'b0, previous_v} + 6'd1) | ({1'b0, previous_v} == {1'b0, test_index} + 6'd1);
    wire h_conf = (h_usable & h_near) ? horizontal_keep : horizontal_enter;
    wire v_conf = (v_usable & v_near) ? test_pass : test_enter;

    // Map write and swap
    wire region_done = test_done & test_axis & ~bist_hold;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            map_swap <= 1'b0;
        end else begin
            wr_en <= region_done;
            map_swap <= region_done & region_last;
        end
    end

    wire code_clock;

    clock_gate u_code_gate (
        .clk     (clk),
        .enable  (region_done),
        .scan_en (scan_en),
        .gclk    (code_clock)
    );

    always @(posedge code_clock) begin
        wr_code <= {h_conf, horizontal_index, v_conf, test_index};
    end

    assign evt_region_done = wr_en;
    assign evt_frame_done = map_swap;

endmodule
