// Threshold writes during analysis, and candidate latency across map swaps and MAP_VALID clears
`timescale 1ns/1ps

module pdc_update_tb;

    // Register map
    localparam logic [11:0] REG_CTRL       = 12'h004;
    localparam logic [11:0] REG_GEOMETRY   = 12'h008;
    localparam logic [11:0] REG_ENTER      = 12'h00C;
    localparam logic [11:0] REG_KEEP       = 12'h010;
    localparam logic [11:0] REG_STATUS     = 12'h014;
    localparam logic [11:0] REG_FRAMES     = 12'h018;
    localparam logic [11:0] REG_ABORTS     = 12'h024;
    localparam logic [11:0] REG_MAP_REGION = 12'h028;
    localparam logic [11:0] REG_MAP_CODE   = 12'h02C;

    // Threshold pairs {RATIO, MAG}
    localparam logic [31:0] PASS_ANY       = 32'h0000_0000;
    localparam logic [31:0] MAG_ONLY       = 32'h0000_FFFF;
    localparam logic [31:0] RATIO_ONLY     = 32'h000F_0000;
    localparam logic [31:0] RATIO_1        = 32'h0001_0000;
    localparam logic [31:0] RATIO_2        = 32'h0002_0000;
    localparam logic [31:0] RATIO_3        = 32'h0003_0000;

    // Picture
    localparam int          TEST_COLS      = 30;
    localparam int          TEST_ROWS      = 3;
    localparam int          LATENCY_COLS   = 3;
    localparam int          LATENCY_ROWS   = 1;
    localparam int          PROFILE [8]    = '{0, 1, 1, 3, 3, 1, 1, 0};
    localparam int          PIXEL_BASE     = 20;
    localparam int          PIXEL_STEP     = 30;
    localparam int          PROFILE_INDEX  = 7;

    // Results
    localparam int          LATENCY_LIMIT  = 9;
    localparam int          FILL_CYCLES    = 40;
    localparam int          SWAP_WINDOW    = 150;
    localparam int          TOGGLE_GROUPS  = 2;

    // Clocks
    localparam real         SAMPLE_LEAD    = 0.2;
    localparam real         DRIVE_DELAY    = 0.5;
    localparam real         HCLK_DRIVE     = 1.5;

    // The fabric clock runs 0.13% slow, so its phase against clk drifts through every value.
    localparam real         HCLK_PERIOD    = 10.013;
    localparam real         TCK_PERIOD     = 50.0;

    real period_ns = 7.5;

    logic clk = 1'b0;
    logic clk_sample = 1'b0;
    logic hclk = 1'b0;
    logic hclk_sample = 1'b0;
    logic tck = 1'b0;

    initial begin : core_clock
        void'($value$plusargs("period_ns=%f", period_ns));
        #1.0;
        forever begin
            #(period_ns / 2.0 - SAMPLE_LEAD) clk_sample = 1'b1;
            #(SAMPLE_LEAD) clk = 1'b1;
            #(period_ns / 2.0 - SAMPLE_LEAD) clk_sample = 1'b0;
            #(SAMPLE_LEAD) clk = 1'b0;
        end
    end

    initial begin : fabric_clock
        #2.1;
        forever begin
            #(HCLK_PERIOD / 2.0 - SAMPLE_LEAD) hclk_sample = 1'b1;
            #(SAMPLE_LEAD) hclk = 1'b1;
            #(HCLK_PERIOD / 2.0 - SAMPLE_LEAD) hclk_sample = 1'b0;
            #(SAMPLE_LEAD) hclk = 1'b0;
        end
    end

    initial begin : tap_clock
        #3.35;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // Ports
    logic         rst_n = 1'b1;
    logic         hresetn = 1'b1;
    logic         trst_n = 1'b1;
    logic         luma_valid = 1'b0;
    logic         luma_ready;
    logic [31:0]  luma_data = '0;
    logic         luma_sof = 1'b0;
    logic         luma_eol = 1'b0;
    logic         cand_valid = 1'b0;
    logic         cand_ready;
    logic [20:0]  cand_vector = '0;
    logic [20:0]  cand_pred = '0;
    logic [14:0]  cand_block = '0;
    logic         vec_valid;
    logic         vec_ready = 1'b1;
    logic [20:0]  vec_vector;
    logic [14:0]  vec_block;
    logic         vec_replaced;
    logic [135:0] pass_out;
    logic         hsel = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic         hready;
    logic [31:0]  hwdata = '0;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         tdo;
    logic [7:0]   scan_out;

    pdc dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .luma_valid   (luma_valid),
        .luma_ready   (luma_ready),
        .luma_data    (luma_data),
        .luma_sof     (luma_sof),
        .luma_eol     (luma_eol),
        .cand_valid   (cand_valid),
        .cand_ready   (cand_ready),
        .cand_vector  (cand_vector),
        .cand_pred    (cand_pred),
        .cand_block   (cand_block),
        .vec_valid    (vec_valid),
        .vec_ready    (vec_ready),
        .vec_vector   (vec_vector),
        .vec_block    (vec_block),
        .vec_replaced (vec_replaced),
        .pass_in      (136'h0),
        .pass_out     (pass_out),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (3'b010),
        .hready       (hready),
        .hwdata       (hwdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata),
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (1'b1),
        .tdi          (1'b0),
        .tdo          (tdo),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'h0),
        .scan_out     (scan_out)
    );

    // Failures
    int error_count = 0;
    bit finished = 1'b0;

    // A process may go on within the time step of $finish, so nothing is printed after the verdict.
    function automatic void finish_bench();
        if (finished)
            return;
        $display("%0.1f ns bench finished with %0d errors", $realtime, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        finished = 1'b1;
        $finish;
    endfunction

    function automatic void fail(input string message);
        if (finished)
            return;
        error_count = error_count + 1;
        if (error_count <= 30)
            $display("%0.1f ns ERROR %s", $realtime, message);
    endfunction

    function automatic void report(input string message);
        if (!finished)
            $display("%s", message);
    endfunction

    // Random numbers
    int unsigned random_state = 32'h2545_F491;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_between(input int low, input int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    // Edge count of clk, read at clk_sample as the last edge taken
    longint edge_count = 0;

    always @(posedge clk)
        edge_count = edge_count + 1;

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
        #(DRIVE_DELAY);
    endtask

    // ------------------------------------------------------------------
    // AHB master, one transfer at a time
    // ------------------------------------------------------------------

    bit data_phase = 1'b0;
    int worst_waits = 0;

    // The bench is the only master and pdc the only slave, so hready is the slave's own
    // outside a data phase.
    assign hready = data_phase ? hreadyout : 1'b1;

    task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data);
        int waits;

        @(posedge hclk);
        #(HCLK_DRIVE);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;

        @(posedge hclk);
        #(HCLK_DRIVE);
        data_phase = 1'b1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = write ? data : random_word();

        waits = 0;
        forever begin
            @(posedge hclk_sample);
            if (hreadyout === 1'b1)
                break;
            waits = waits + 1;
            if (waits > 200) begin
                fail($sformatf("AHB %s of 0x%03h did not complete in 200 hclk cycles", write ? "write" : "read",
                               address));
                finish_bench();
            end
        end
        if (hresp !== 1'b0)
            fail($sformatf("AHB %s of 0x%03h ended with hresp %b", write ? "write" : "read", address, hresp));
        if (waits > 16)
            fail($sformatf("AHB %s of 0x%03h took %0d wait states", write ? "write" : "read", address, waits));
        if (waits > worst_waits)
            worst_waits = waits;
        read_data = hrdata;

        @(posedge hclk);
        #(HCLK_DRIVE);
        data_phase = 1'b0;
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        ahb_transfer(1'b1, address, data, ignored);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        ahb_transfer(1'b0, address, '0, data);
        if ($isunknown(data))
            fail($sformatf("read of 0x%03h returned unknown bits %h", address, data));
    endtask

    task automatic ahb_idle(input int cycles);
        repeat (cycles) @(posedge hclk);
    endtask

    task automatic set_geometry(input int cols, input int rows);
        logic [6:0] cols_field;
        logic [5:0] rows_field;
        cols_field = cols;
        rows_field = rows;
        ahb_write(REG_GEOMETRY, {18'h0, rows_field, 1'b0, cols_field});
    endtask

    task automatic set_thresholds(input logic [31:0] value);
        ahb_write(REG_ENTER, value);
        ahb_write(REG_KEEP, value);
    endtask

    task automatic read_code(input int row, input int col, output logic [31:0] value);
        logic [5:0] row_field;
        logic [6:0] col_field;
        row_field = row;
        col_field = col;
        ahb_write(REG_MAP_REGION, {18'h0, row_field, 1'b0, col_field});
        ahb_read(REG_MAP_CODE, value);
    endtask

    // ------------------------------------------------------------------
    // Luma
    // ------------------------------------------------------------------

    // Both directions repeat the same symmetric 8-pixel profile, so every window of the picture,
    // those mirrored at its edges and the first row's vertical one included, holds the same
    // samples. The peak picker's arithmetic then gives every axis bin 4 as its peak with index 7,
    // P = 11,554,306 and 8 x P / TOTAL = 2.41. So RATIO 1 and 2 pass every axis, and RATIO 3 and
    // MAG 0xFFFF (67,107,840) pass none.
    function automatic logic [7:0] picture_pixel(input int x, input int y);
        return 8'(PIXEL_BASE + PIXEL_STEP * (PROFILE[x % 8] + PROFILE[y % 8]));
    endfunction

    longint luma_taken_edge;

    // Beats are driven just after a clk edge, and a caller may come from the fabric clock.
    task automatic align_to_clk();
        @(posedge clk);
        #(DRIVE_DELAY);
    endtask

    task automatic send_beat(input logic [31:0] data, input bit sof, input bit eol);
        luma_valid = 1'b1;
        luma_data = data;
        luma_sof = sof;
        luma_eol = eol;
        do
            @(posedge clk_sample);
        while (luma_ready !== 1'b1);
        luma_taken_edge = edge_count + 1;
        @(posedge clk);
        #(DRIVE_DELAY);
    endtask

    task automatic luma_idle();
        luma_valid = 1'b0;
        luma_sof = 1'b0;
        luma_eol = 1'b0;
    endtask

    task automatic send_frame(input int cols, input int rows, input bit flat);
        logic [31:0] data;
        align_to_clk();
        for (int y = 0; y < 16 * rows; y++) begin
            for (int beat = 0; beat < 4 * cols; beat++) begin
                for (int p = 0; p < 4; p++)
                    data[8 * p +: 8] = flat ? 8'h00 : picture_pixel(4 * beat + p, y);
                send_beat(data, y == 0 && beat == 0, beat == 4 * cols - 1);
            end
        end
        luma_idle();
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    task automatic power_on();
        #(0.5);
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        repeat (5) @(posedge tck);
        #(7.3);
        trst_n = 1'b1;
        @(posedge hclk);
        #(1.0);
        hresetn = 1'b1;
        #(3.1);
        rst_n = 1'b1;
        repeat (10) @(posedge hclk);
        wait_cycles(4);
        if (luma_ready !== 1'b1 || cand_ready !== 1'b1 || vec_valid !== 1'b0)
            fail($sformatf("after reset luma_ready %b, cand_ready %b, vec_valid %b", luma_ready, cand_ready,
                           vec_valid));
    endtask

    // ------------------------------------------------------------------
    // Threshold runs
    // ------------------------------------------------------------------

    localparam logic [11:0] CODE_CONFIDENT = {1'b1, 5'(PROFILE_INDEX), 1'b1, 5'(PROFILE_INDEX)};
    localparam logic [11:0] CODE_DOUBTFUL  = {1'b0, 5'(PROFILE_INDEX), 1'b0, 5'(PROFILE_INDEX)};

    // Idle hclk cycles before each threshold write, in turn
    localparam int SPACINGS [9] = '{0, 1, 2, 3, 4, 6, 9, 13, 19};

    int          frames_expected = 0;
    int          spacing_turn = 0;
    int          threshold_writes = 0;
    int          codes_read = 0;
    int          codes_wrong = 0;
    bit          toggle_high = 1'b0;
    logic [31:0] toggle_values [2];

    task automatic toggle_thresholds();
        logic [31:0] value;
        toggle_high = !toggle_high;
        value = toggle_values[toggle_high];
        ahb_idle(SPACINGS[spacing_turn % 9]);
        ahb_write(REG_ENTER, value);
        ahb_idle(SPACINGS[(spacing_turn + 4) % 9]);
        ahb_write(REG_KEEP, value);
        spacing_turn = spacing_turn + 1;
        threshold_writes = threshold_writes + 2;
    endtask

    // Every region of the completed map, with toggles in between when asked for
    task automatic check_map(input logic [11:0] expected, input bit toggling, input string what);
        logic [31:0] value;
        logic [31:0] wanted;
        wanted = {15'h0, 1'b1, 4'h0, expected};
        for (int r = 0; r < TEST_ROWS; r++) begin
            for (int c = 0; c < TEST_COLS; c++) begin
                read_code(r, c, value);
                codes_read = codes_read + 1;
                if (value !== wanted) begin
                    codes_wrong = codes_wrong + 1;
                    fail($sformatf("%s: MAP_CODE of region (%0d, %0d) 0x%05h, expected 0x%05h (h_conf %b, v_conf %b)",
                                   what, r, c, value, wanted, value[11], value[5]));
                end
                if (toggling)
                    toggle_thresholds();
            end
        end
    endtask

    task automatic wait_swap(input int cycles_allowed, input bit toggling);
        logic [31:0] frames;
        real         start_ns;
        start_ns = $realtime;
        do begin
            if (toggling)
                toggle_thresholds();
            else
                ahb_idle(20);
            ahb_read(REG_FRAMES, frames);
            if ($realtime - start_ns > cycles_allowed * period_ns) begin
                fail($sformatf("FRAMES still %0d after %0d cycles, expected %0d", frames[15:0], cycles_allowed,
                               frames_expected));
                finish_bench();
            end
        end while (frames[15:0] < 16'(frames_expected));
        if (frames[15:0] != 16'(frames_expected))
            fail($sformatf("FRAMES %0d, expected %0d", frames[15:0], frames_expected));
    endtask

    // One frame under fixed thresholds, sent once the registers hold them
    task automatic fixed_frame(input logic [31:0] thresholds, input logic [11:0] expected, input string what);
        set_thresholds(thresholds);
        frames_expected = frames_expected + 1;
        fork
            send_frame(TEST_COLS, TEST_ROWS, 1'b0);
            wait_swap(60000, 1'b0);
        join
        check_map(expected, 1'b0, what);
    endtask

    // Two frames back to back while ENTER and KEEP swap between two values. A frame after a
    // confident map judges every axis by KEEP, and one after a doubtful map by ENTER.
    task automatic toggled_frames(input logic [11:0] expected, input string first, input string second);
        toggle_thresholds();
        fork
            begin
                send_frame(TEST_COLS, TEST_ROWS, 1'b0);
                send_frame(TEST_COLS, TEST_ROWS, 1'b0);
            end
            begin
                frames_expected = frames_expected + 1;
                wait_swap(60000, 1'b1);
                check_map(expected, 1'b1, first);
                frames_expected = frames_expected + 1;
                wait_swap(60000, 1'b1);
                check_map(expected, 1'b1, second);
            end
        join
    endtask

    task automatic run_thresholds(input bit ratio_mix, input int groups);
        set_geometry(TEST_COLS, TEST_ROWS);
        ahb_write(REG_CTRL, 32'h1);

        // The picture's own peaks
        if (ratio_mix) begin
            toggle_values[0] = RATIO_2;
            toggle_values[1] = RATIO_1;
            fixed_frame(RATIO_2, CODE_CONFIDENT, "RATIO 2 alone");
        end else begin
            toggle_values[0] = MAG_ONLY;
            toggle_values[1] = RATIO_ONLY;
            fixed_frame(MAG_ONLY, CODE_DOUBTFUL, "MAG 0xFFFF alone");
        end
        if (codes_wrong != 0) begin
            fail("bench: the picture does not give the peaks that the thresholds were chosen for");
            finish_bench();
            return;
        end

        // Each group starts from a doubtful map for the ratio mix and from a confident one otherwise
        for (int group = 0; group < groups; group++) begin
            if (ratio_mix) begin
                fixed_frame(RATIO_3, CODE_DOUBTFUL, $sformatf("group %0d, RATIO 3 alone", group));
                toggled_frames(CODE_CONFIDENT, $sformatf("group %0d, RATIO 2 and 1 by ENTER", group),
                               $sformatf("group %0d, RATIO 2 and 1 by KEEP", group));
            end else begin
                fixed_frame(PASS_ANY, CODE_CONFIDENT, $sformatf("group %0d, thresholds 0", group));
                toggled_frames(CODE_DOUBTFUL, $sformatf("group %0d, MAG 0xFFFF and RATIO 15 by KEEP", group),
                               $sformatf("group %0d, MAG 0xFFFF and RATIO 15 by ENTER", group));
            end
        end

        report($sformatf("%0d frames, %0d threshold writes, %0d codes read, %0d wrong, worst wait states %0d",
                         frames_expected, threshold_writes, codes_read, codes_wrong, worst_waits));
    endtask

    // ------------------------------------------------------------------
    // Candidates and results
    // ------------------------------------------------------------------

    bit          stream_on = 1'b0;
    bit          cand_taken = 1'b0;
    logic [56:0] sent [$];
    longint      sent_edge [$];

    // Judged span and results
    bit          judging = 1'b0;
    longint      judge_from = 0;
    longint      judge_to = 0;
    int          results = 0;
    longint      ready_low_edges [$];
    longint      result_accept [$];
    int          result_latency [$];
    bit          result_replaced [$];
    logic [11:0] old_codes [LATENCY_COLS];

    // Regions (0, 0), (0, 1) and (0, 2) in turn. The moves stay far inside the vector range.
    int next_column = 0;

    function automatic logic [56:0] stream_candidate();
        int         vx;
        int         vy;
        logic [6:0] by;
        logic [7:0] bx;
        vx = random_between(-300, 300);
        vy = random_between(-150, 150);
        by = 7'(random_between(0, 1));
        bx = 8'(2 * next_column + random_between(0, 1));
        next_column = (next_column + 1) % LATENCY_COLS;
        return {10'(vy + random_between(-100, 100)), 11'(vx + random_between(-200, 200)), 10'(vy), 11'(vx), by, bx};
    endfunction

    always @(posedge clk_sample) begin : candidate_accept
        cand_taken = cand_valid === 1'b1 && cand_ready === 1'b1;
        if (cand_taken) begin
            sent.push_back({cand_pred, cand_vector, cand_block});
            sent_edge.push_back(edge_count + 1);
        end
        if (judging && stream_on && edge_count + 1 >= judge_from && cand_ready !== 1'b1)
            ready_low_edges.push_back(edge_count + 1);
    end

    always @(posedge clk) begin : candidate_driver
        #(DRIVE_DELAY);
        if (cand_taken || !cand_valid) begin
            if (stream_on) begin
                cand_valid = 1'b1;
                {cand_pred, cand_vector, cand_block} = stream_candidate();
            end else begin
                cand_valid = 1'b0;
            end
        end
    end

    // Constrainer arithmetic of one axis for index n
    function automatic int constrain_axis(input int value, input int prediction, input int index);
        longint quotient;
        longint periods;
        longint period;
        quotient = longint'(prediction - value) * (index + 1);
        periods = (quotient + 128) >>> 8;
        period = (262144 * 2 + (index + 1)) / (2 * (index + 1));
        return value + int'((periods * period + 512) >>> 10);
    endfunction

    function automatic int signed_x(input logic [20:0] vector);
        return int'($signed(vector[10:0]));
    endfunction

    function automatic int signed_y(input logic [20:0] vector);
        return int'($signed(vector[20:11]));
    endfunction

    // {replaced, vector} for a candidate under one code
    function automatic logic [21:0] expected_result(input logic [56:0] candidate, input logic [11:0] code);
        logic [20:0] vector;
        logic [20:0] prediction;
        int          x;
        int          y;
        bit          h_conf;
        bit          v_conf;
        vector = candidate[35:15];
        prediction = candidate[56:36];
        h_conf = code[11] && code[10:6] != 0;
        v_conf = code[5] && code[4:0] != 0;
        x = signed_x(vector);
        y = signed_y(vector);
        if (h_conf)
            x = constrain_axis(x, signed_x(prediction), code[10:6]);
        if (v_conf)
            y = constrain_axis(y, signed_y(prediction), code[4:0]);
        if (!h_conf && !v_conf || x < -1024 || x > 1023 || y < -512 || y > 511)
            return {1'b0, vector};
        return {1'b1, 10'(y), 11'(x)};
    endfunction

    always @(posedge clk_sample) begin : result_monitor
        logic [56:0] candidate;
        logic [21:0] old_result;
        logic [21:0] new_result;
        logic [21:0] actual;
        int          latency;
        if (rst_n && edge_count > 0 && vec_valid === 1'b1 && vec_ready === 1'b1) begin
            if (sent.size() == 0) begin
                fail("vec_valid with no candidate outstanding");
            end else begin
                candidate = sent.pop_front();
                latency = int'(edge_count - sent_edge.pop_front());
                actual = {vec_replaced, vec_vector};
                old_result = expected_result(candidate, old_codes[candidate[7:0] >> 1]);
                new_result = {1'b0, candidate[35:15]};
                if (vec_block !== candidate[14:0])
                    fail($sformatf("vec_block 0x%04h, expected 0x%04h", vec_block, candidate[14:0]));
                else if (actual !== old_result && actual !== new_result)
                    fail($sformatf("block 0x%04h: replaced %b vector 0x%06h, expected %b 0x%06h or %b 0x%06h",
                                   vec_block, vec_replaced, vec_vector, old_result[21], old_result[20:0], new_result[21],
                                   new_result[20:0]));
                result_accept.push_back(edge_count - latency);
                result_latency.push_back(latency);
                result_replaced.push_back(actual === old_result && old_result[21]);
                results = results + 1;
            end
        end
    end

    // The map that the 3 x 1 pictures leave, read while the map is still idle
    task automatic prepare_latency();
        logic [31:0] value;
        set_geometry(LATENCY_COLS, LATENCY_ROWS);
        set_thresholds(PASS_ANY);
        ahb_write(REG_CTRL, 32'h1);
        frames_expected = 1;
        fork
            send_frame(LATENCY_COLS, LATENCY_ROWS, 1'b0);
            wait_swap(20000, 1'b0);
        join
        ahb_read(REG_STATUS, value);
        if (value[0] !== 1'b1 || value[14:8] !== 7'(LATENCY_COLS) || value[21:16] !== 6'(LATENCY_ROWS))
            fail($sformatf("STATUS 0x%08h after the first frame, expected MAP_VALID and a 3 x 1 map", value));
        for (int c = 0; c < LATENCY_COLS; c++) begin
            read_code(0, c, value);
            old_codes[c] = value[11:0];
            if (value !== {15'h0, 1'b1, 4'h0, CODE_CONFIDENT}) begin
                fail($sformatf("bench: MAP_CODE of region (0, %0d) 0x%05h, expected 0x%05h", c, value,
                               {15'h0, 1'b1, 4'h0, CODE_CONFIDENT}));
                finish_bench();
                return;
            end
        end
    endtask

    // Only a hysteresis read or a MAP_CODE read may cost a cycle, and no MAP_CODE read is made
    // while candidates flow. The abort leaves no row to analyse, so every cycle after the fill is
    // judged. The flat frame makes one hysteresis read, for region 0, at least two region times
    // (2 x 226 cycles with six lanes) before its swap, so only the cycles within SWAP_WINDOW of
    // the swap are judged, and the cycle that read takes is left out.
    function automatic bit judged_edge(input bit whole_frame, input longint moment, input longint change_edge);
        if (moment < judge_from || moment > judge_to)
            return 1'b0;
        return !whole_frame || (moment >= change_edge - SWAP_WINDOW && moment <= change_edge + SWAP_WINDOW);
    endfunction

    task automatic run_latency(input bit whole_frame);
        longint beat_edge;
        longint change_edge;
        longint first_late;
        int     state_changes;
        int     judged;
        int     over_limit;
        int     worst;
        int     worst_all;
        int     ready_low;
        logic [31:0] value;
        logic [31:0] frames;
        logic [31:0] aborts;

        prepare_latency();
        if (finished)
            return;

        // Candidates every cycle across the change
        stream_on = 1'b1;
        wait_cycles(FILL_CYCLES);
        judge_from = edge_count + 1;
        judge_to = edge_count + 100000;
        judging = 1'b1;
        wait_cycles(200);
        if (whole_frame) begin
            send_frame(LATENCY_COLS, LATENCY_ROWS, 1'b1);
        end else begin
            align_to_clk();
            send_beat(32'h0, 1'b1, 1'b0);
            send_beat(32'h0, 1'b0, 1'b0);
            send_beat(32'h0, 1'b1, 1'b0);
            luma_idle();
        end
        beat_edge = luma_taken_edge;
        wait_cycles(whole_frame ? 1200 : 300);
        judge_to = edge_count;
        judging = 1'b0;
        stream_on = 1'b0;
        wait_cycles(40);
        if (sent.size() != 0)
            fail($sformatf("%0d candidates still outstanding after the stream stopped", sent.size()));

        // The first candidate that met the new map state
        state_changes = 0;
        change_edge = -1;
        for (int i = 1; i < result_replaced.size(); i++) begin
            if (result_replaced[i] != result_replaced[i - 1]) begin
                state_changes = state_changes + 1;
                if (change_edge < 0)
                    change_edge = result_accept[i];
            end
        end
        if (state_changes != 1 || result_replaced[0] != 1'b1) begin
            fail($sformatf("results changed from replaced to unchanged %0d times, expected once", state_changes));
            finish_bench();
            return;
        end
        if (change_edge - SWAP_WINDOW < judge_from || change_edge + SWAP_WINDOW > judge_to)
            fail("bench: the judged cycles do not hold the window around the map change");

        // Latency and cand_ready
        judged = 0;
        over_limit = 0;
        worst = 0;
        worst_all = 0;
        first_late = -1;
        foreach (result_latency[i]) begin
            if (result_accept[i] < judge_from)
                continue;
            if (result_latency[i] > worst_all)
                worst_all = result_latency[i];
            if (!judged_edge(whole_frame, result_accept[i], change_edge)) begin
                if (result_latency[i] > LATENCY_LIMIT && first_late < 0)
                    first_late = result_accept[i];
                continue;
            end
            judged = judged + 1;
            if (result_latency[i] > worst)
                worst = result_latency[i];
            if (result_latency[i] > LATENCY_LIMIT) begin
                over_limit = over_limit + 1;
                fail($sformatf("candidate accepted at edge %0d took %0d cycles, the map change was at edge %0d",
                               result_accept[i], result_latency[i], change_edge));
            end
        end
        ready_low = 0;
        foreach (ready_low_edges[i]) begin
            if (!judged_edge(whole_frame, ready_low_edges[i], change_edge))
                continue;
            ready_low = ready_low + 1;
            fail($sformatf("cand_ready low at edge %0d, the map change was at edge %0d", ready_low_edges[i], change_edge));
        end

        report($sformatf("%0d results, %0d judged from edge %0d to %0d, first one from the new map state accepted at edge %0d",
                         results, judged, whole_frame ? change_edge - SWAP_WINDOW : judge_from,
                         whole_frame ? change_edge + SWAP_WINDOW : judge_to, change_edge));
        report($sformatf("last luma beat taken at edge %0d, worst latency %0d judged and %0d in all, %0d over %0d",
                         beat_edge, worst, worst_all, over_limit, LATENCY_LIMIT));
        report($sformatf("cand_ready low %0d times judged and %0d in all", ready_low, ready_low_edges.size()));
        if (first_late >= 0)
            report($sformatf("outside the window the first latency over %0d was at edge %0d, %0d cycles before the swap",
                             LATENCY_LIMIT, first_late, change_edge - first_late));

        // The change as software sees it
        ahb_read(REG_STATUS, value);
        ahb_read(REG_FRAMES, frames);
        ahb_read(REG_ABORTS, aborts);
        if (whole_frame && (value[0] !== 1'b1 || frames[15:0] !== 16'd2 || aborts[15:0] !== 16'd0))
            fail($sformatf("after the flat frame STATUS 0x%08h, FRAMES %0d and ABORTS %0d, expected MAP_VALID, 2 and 0",
                           value, frames[15:0], aborts[15:0]));
        if (!whole_frame && (value[0] !== 1'b0 || frames[15:0] !== 16'd1 || aborts[15:0] !== 16'd1))
            fail($sformatf("after the abort STATUS 0x%08h, FRAMES %0d and ABORTS %0d, expected MAP_VALID clear, 1 and 1",
                           value, frames[15:0], aborts[15:0]));
        if (whole_frame) begin
            for (int c = 0; c < LATENCY_COLS; c++) begin
                read_code(0, c, value);
                if (value !== 32'h0001_0000)
                    fail($sformatf("MAP_CODE of region (0, %0d) 0x%05h after the flat frame, expected 0x10000", c, value));
            end
        end
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    initial begin : main
        string test_name;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        power_on();
        case (test_name)
            "threshold_none":  run_thresholds(1'b0, TOGGLE_GROUPS);
            "threshold_ratio": run_thresholds(1'b1, TOGGLE_GROUPS);
            "swap_latency":    run_latency(1'b1);
            "abort_latency":   run_latency(1'b0);
            default:           fail($sformatf("unknown run '%s'", test_name));
        endcase
        finish_bench();
    end

    initial begin : watchdog
        #(10_000_000.0);
        fail("watchdog: the run did not end within 10 ms of simulated time");
        finish_bench();
    end

endmodule
