// Top-level testbench of pdc, one run per +test=NAME
`timescale 1ns/1ps

module pdc_tb;

    // Register map
    localparam logic [11:0] REG_ID         = 12'h000;
    localparam logic [11:0] REG_CTRL       = 12'h004;
    localparam logic [11:0] REG_GEOMETRY   = 12'h008;
    localparam logic [11:0] REG_ENTER      = 12'h00C;
    localparam logic [11:0] REG_KEEP       = 12'h010;
    localparam logic [11:0] REG_STATUS     = 12'h014;
    localparam logic [11:0] REG_FRAMES     = 12'h018;
    localparam logic [11:0] REG_REGIONS    = 12'h01C;
    localparam logic [11:0] REG_DROPPED    = 12'h020;
    localparam logic [11:0] REG_ABORTS     = 12'h024;
    localparam logic [11:0] REG_MAP_REGION = 12'h028;
    localparam logic [11:0] REG_MAP_CODE   = 12'h02C;
    localparam logic [11:0] REG_REPLACED   = 12'h030;

    localparam logic [31:0] ID_VALUE       = 32'h5044_4302;
    localparam logic [31:0] CTRL_RESET     = 32'h0000_0000;
    localparam logic [31:0] GEOMETRY_RESET = 32'h0000_2D50;
    localparam logic [31:0] ENTER_RESET    = 32'h0002_1000;
    localparam logic [31:0] KEEP_RESET     = 32'h0001_0800;

    // TAP instructions
    localparam logic [3:0]  IR_IDCODE       = 4'b0001;
    localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [3:0]  IR_BYPASS       = 4'b1111;
    localparam logic [31:0] IDCODE_VALUE    = 32'h1000_0001;

    // Sizes
    localparam int MAX_COLS     = 80;
    localparam int MAX_ROWS     = 45;
    localparam int MAP_SIZE     = MAX_COLS * MAX_ROWS;
    localparam int MARCH_CYCLES = 2560;
    localparam int MACROS       = 14;
    localparam int BEAT_DEPTH   = 65536;
    localparam int CODE_DEPTH   = 8192;
    localparam int CAND_DEPTH   = 4096;
    localparam int CASE_SLOTS   = 8;
    localparam int EPOCHS       = 8;
    localparam int AHB_SLOTS    = 64;
    localparam int FIRST_READS  = 12;
    localparam int OWN_BEATS    = 61440;

    localparam int LUMA_DROP    = 0;
    localparam int LUMA_FRAME   = 1;
    localparam int LUMA_SURPLUS = 2;

    // Clocks
    localparam real SAMPLE_LEAD = 0.2;
    localparam real DRIVE_DELAY = 0.5;

    // The fabric and TAP clocks run 0.13% slow, so their phase against clk
    // drifts through every value in the course of a run.
    localparam real HCLK_PERIOD = 10.013;
    localparam real TCK_PERIOD  = 50.065;

    real period_ns = 7.5;

    logic clk = 1'b0;
    logic clk_sample = 1'b0;
    logic hclk = 1'b0;
    logic hclk_sample = 1'b0;
    logic tck = 1'b0;
    logic tck_sample = 1'b0;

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
        forever begin
            #(TCK_PERIOD / 2.0 - SAMPLE_LEAD) tck_sample = 1'b1;
            #(SAMPLE_LEAD) tck = 1'b1;
            #(TCK_PERIOD / 2.0 - SAMPLE_LEAD) tck_sample = 1'b0;
            #(SAMPLE_LEAD) tck = 1'b0;
        end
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
    logic [135:0] pass_in = '0;
    logic [135:0] pass_out;
    logic         hsel = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize = 3'b010;
    logic         hready;
    logic [31:0]  hwdata = '0;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         tms = 1'b1;
    logic         tdi = 1'b0;
    logic         tdo;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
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
        .pass_in      (pass_in),
        .pass_out     (pass_out),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (hsize),
        .hready       (hready),
        .hwdata       (hwdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata),
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Failures
    int  error_count = 0;
    bit  checks_on = 1'b0;

    function automatic void finish_bench();
        $display("%0.1f ns bench finished with %0d errors", $realtime, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    // A broken design fails by the hundreds, so the run stops early.
    function automatic void fail(input string message);
        error_count = error_count + 1;
        if (error_count <= 40)
            $display("%0.1f ns ERROR %s", $realtime, message);
        if (error_count == 100)
            finish_bench();
    endfunction

    // Random numbers
    int unsigned random_state = 32'h9E37_79B9;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_below(input int limit);
        return int'(random_word() % limit);
    endfunction

    function automatic int random_between(input int low, input int high);
        return low + random_below(high - low + 1);
    endfunction

    function automatic int clamp(input int value, input int low, input int high);
        return value < low ? low : value > high ? high : value;
    endfunction

    // ------------------------------------------------------------------
    // The design as the bench expects it
    // ------------------------------------------------------------------

    bit          map_valid = 1'b0;
    int          map_cols = 0;
    int          map_rows = 0;
    logic [11:0] map_code [MAP_SIZE];
    bit          constrain_enable = 1'b0;
    int          geometry_cols = 80;
    int          geometry_rows = 45;
    logic [31:0] enter_value = ENTER_RESET;
    logic [31:0] keep_value = KEEP_RESET;

    int          expect_frames = 0;
    int          expect_swaps = 0;
    longint      expect_regions = 0;
    int          expect_dropped = 0;
    int          expect_bad_lines = 0;
    int          expect_aborts = 0;
    longint      expect_replaced = 0;
    bit          regions_known = 1'b1;
    bit          swaps_known = 1'b1;
    int          expect_case = -1;
    int          expect_case_frame = 0;
    int          reference_mismatches = 0;

    int          luma_state = LUMA_DROP;
    int          frame_cols = 80;
    int          frame_rows = 45;
    int          frame_start = 0;
    int          beat_in_line = 0;
    int          lines_seen = 0;

    // Map states that a candidate may meet: one per swap, clear or enable change
    bit          epoch_valid [EPOCHS];
    bit          epoch_enable [EPOCHS];
    int          epoch_cols [EPOCHS];
    int          epoch_rows [EPOCHS];
    logic [11:0] epoch_code [EPOCHS][MAP_SIZE];
    int          epoch_low = 0;
    int          epoch_high = 0;

    // Scoreboard of candidates
    logic [56:0] sb_candidate [$];
    int          sb_low [$];
    int          sb_tag [$];
    longint      sb_accept [$];
    int          sb_floor = 0;
    bit          head_seen = 1'b0;
    bit          vec_stalled = 1'b0;
    logic [36:0] vec_stalled_value;
    bit          latency_measure = 1'b0;
    int          latency_max = 0;
    int          cand_stall_cycles = 0;
    int          cand_tag = -1;
    longint      outputs_seen = 0;
    int          outputs_across_changes = 0;

    // Luma and ready history
    int          luma_index = 0;
    bit          luma_stop = 1'b0;
    bit          row_completed = 1'b0;
    bit          row_completed_before = 1'b0;
    bit          bist_window = 1'b0;
    real         luma_ready_rise_ns [$];
    real         cand_ready_rise_ns [$];
    logic        luma_ready_before = 1'b0;
    logic        cand_ready_before = 1'b0;

    // Edge count of clk
    longint edge_count = 0;

    always @(posedge clk)
        edge_count = edge_count + 1;

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
        #(DRIVE_DELAY);
    endtask

    // Passing bus. The stages have no reset, so only words that the bench
    // itself drove are judged.
    logic [135:0] pass_entered [2];
    int           pass_known = 0;

    always @(posedge clk_sample) begin : pass_check
        if (checks_on && pass_known >= 2 && pass_out !== pass_entered[1])
            fail($sformatf("pass_out %h, expected %h", pass_out, pass_entered[1]));
        pass_entered[1] = pass_entered[0];
        pass_entered[0] = pass_in;
        if (pass_known < 2)
            pass_known = pass_known + 1;
    end

    always @(posedge clk) begin : pass_driver
        logic [159:0] word;
        #(DRIVE_DELAY);
        word = {random_word(), random_word(), random_word(), random_word(), random_word()};
        pass_in = word[135:0];
    end

    // Core reset seen at the ports. The core leaves reset on the second or
    // third clk edge after rst_n rises, and a register output can change on
    // the edge after that, so the ready outputs stay low up to the second
    // edge and are high from the fourth.
    int core_release_edges = 0;

    always @(posedge clk or negedge rst_n) begin : core_release_count
        if (!rst_n)
            core_release_edges = 0;
        else if (core_release_edges < 1000)
            core_release_edges = core_release_edges + 1;
    end

    always @(posedge clk_sample) begin : core_reset_check
        if (checks_on && (!rst_n || core_release_edges <= 2)) begin
            if (luma_ready !== 1'b0)
                fail("luma_ready is not low while the core is in reset");
            if (cand_ready !== 1'b0)
                fail("cand_ready is not low while the core is in reset");
            if (vec_valid !== 1'b0)
                fail("vec_valid is not low while the core is in reset");
        end
        if (checks_on && rst_n && core_release_edges == 4 && (luma_ready !== 1'b1 || cand_ready !== 1'b1))
            fail("luma_ready or cand_ready not high on the fourth edge after rst_n rose");
        if (checks_on && rst_n && $isunknown({luma_ready, cand_ready, vec_valid}))
            fail("luma_ready, cand_ready or vec_valid is unknown");
    end

    // ------------------------------------------------------------------
    // AHB fabric and master
    // ------------------------------------------------------------------

    localparam logic [1:0] OWNER_NONE  = 2'd0;
    localparam logic [1:0] OWNER_DUT   = 2'd1;
    localparam logic [1:0] OWNER_OTHER = 2'd2;

    localparam int RESP_WAITING = 0;
    localparam int RESP_DONE    = 1;
    localparam int RESP_LOST    = 2;

    // hready comes from whichever slave owns the data phase, and from the
    // default slave (always ready) when none does.
    logic [1:0] data_owner = OWNER_NONE;
    int         other_waits = 0;

    assign hready = (data_owner == OWNER_DUT) ? hreadyout :
                    (data_owner == OWNER_OTHER) ? (other_waits == 0) : 1'b1;

    bit          req_write [AHB_SLOTS];
    logic [11:0] req_address [AHB_SLOTS];
    logic [31:0] req_data [AHB_SLOTS];
    logic [2:0]  req_size [AHB_SLOTS];
    logic [1:0]  req_trans [AHB_SLOTS];
    bit          req_other [AHB_SLOTS];
    int          req_check [AHB_SLOTS];
    logic [31:0] req_expect [AHB_SLOTS];
    string       req_note [AHB_SLOTS];
    int          resp_state [AHB_SLOTS];
    bit          resp_error [AHB_SLOTS];
    logic [31:0] resp_data [AHB_SLOTS];
    int          resp_waits [AHB_SLOTS];
    real         req_phase_ns [AHB_SLOTS];
    int          requests_issued = 0;
    int          requests_presented = 0;
    int          requests_finished = 0;
    int          address_id = -1;
    int          data_id = -1;

    localparam int CHECK_NONE  = 0;
    localparam int CHECK_OKAY  = 1;
    localparam int CHECK_VALUE = 2;

    logic        sampled_hresetn;
    logic        sampled_hready;
    logic        sampled_hresp;
    logic        sampled_hsel;
    logic [1:0]  sampled_htrans;
    logic [31:0] sampled_hrdata;

    always @(posedge hclk_sample) begin : ahb_sample
        sampled_hresetn = hresetn;
        sampled_hready = hready;
        sampled_hresp = hresp;
        sampled_hsel = hsel;
        sampled_htrans = htrans;
        sampled_hrdata = hrdata;
    end

    // hrdata keeps the last read that ended with OKAY, and 0 after hresetn.
    logic [31:0] hrdata_held = '0;

    always @(negedge hresetn) begin : fabric_reset
        data_owner = OWNER_NONE;
        other_waits = 0;
        hrdata_held = '0;
    end

    // Transfers end in the order they were issued, so a caller waits for the
    // count of ended transfers to pass its own.
    function automatic void end_transfer(input int id, input int state);
        int    slot;
        string name;
        slot = id % AHB_SLOTS;
        resp_state[slot] = state;
        resp_error[slot] = 1'b0;
        resp_data[slot] = '0;
        name = req_note[slot] != "" ? req_note[slot] : $sformatf("register 0x%03h", req_address[slot]);
        if (state == RESP_DONE && !req_other[slot]) begin
            resp_error[slot] = sampled_hresp;
            resp_data[slot] = sampled_hrdata;
            if (sampled_hresp && req_check[slot] != CHECK_NONE)
                fail($sformatf("%s of %s got an ERROR response", req_write[slot] ? "write" : "read", name));
            if (!sampled_hresp && resp_waits[slot] > 16)
                fail($sformatf("access to %s took %0d wait states, more than 16", name, resp_waits[slot]));
            if (!sampled_hresp && !req_write[slot] && req_check[slot] != CHECK_NONE && $isunknown(sampled_hrdata))
                fail($sformatf("read of %s returned unknown bits (%h)", name, sampled_hrdata));
            if (!sampled_hresp && req_check[slot] == CHECK_VALUE && sampled_hrdata !== req_expect[slot])
                fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, sampled_hrdata, req_expect[slot]));
            if (!sampled_hresp && !req_write[slot] && req_trans[slot][1])
                hrdata_held = sampled_hrdata;
            else if (sampled_hrdata !== hrdata_held)
                fail($sformatf("hrdata went from 0x%08h to 0x%08h in a transfer to %s that returned no read data",
                               hrdata_held, sampled_hrdata, name));
        end
        requests_finished = requests_finished + 1;
    endfunction

    always @(posedge hclk) begin : ahb_master
        logic [1:0] next_owner;
        int         next_waits;
        int         slot;

        next_owner = data_owner;
        next_waits = other_waits;
        if (!sampled_hresetn) begin
            if (data_id >= 0)
                end_transfer(data_id, RESP_LOST);
            if (address_id >= 0)
                end_transfer(address_id, RESP_LOST);
            address_id = -1;
            data_id = -1;
            next_owner = OWNER_NONE;
            next_waits = 0;
        end else if (sampled_hready) begin
            if (data_id >= 0)
                end_transfer(data_id, RESP_DONE);
            data_id = address_id;
            address_id = -1;
            if (data_id >= 0)
                req_phase_ns[data_id % AHB_SLOTS] = $realtime;
            if (sampled_hsel) begin
                next_owner = OWNER_DUT;
            end else if (sampled_htrans[1]) begin
                next_owner = OWNER_OTHER;
                next_waits = random_below(4);
            end else begin
                next_owner = OWNER_NONE;
            end
        end else begin
            if (data_id >= 0) begin
                slot = data_id % AHB_SLOTS;
                resp_waits[slot] = resp_waits[slot] + 1;
                if (resp_waits[slot] > 2000) begin
                    fail($sformatf("AHB access to 0x%03h did not complete in 2000 hclk cycles", req_address[slot]));
                    finish_bench();
                end
            end
            if (data_owner == OWNER_OTHER && other_waits > 0)
                next_waits = other_waits - 1;
        end

        // Drive after the edge. The 1.5 ns also lets a reset released 1 ns
        // after this edge be followed by an address phase in the same cycle.
        #(1.5);
        if (!hresetn) begin
            next_owner = OWNER_NONE;
            next_waits = 0;
        end
        data_owner = next_owner;
        other_waits = next_waits;
        if (hresetn && address_id < 0 && requests_presented < requests_issued) begin
            address_id = requests_presented;
            requests_presented = requests_presented + 1;
        end

        if (address_id >= 0) begin
            slot = address_id % AHB_SLOTS;
            hsel = !req_other[slot];
            haddr = req_address[slot];
            htrans = req_trans[slot];
            hwrite = req_write[slot];
            hsize = req_size[slot];
        end else begin
            hsel = 1'b0;
            haddr = random_word();
            htrans = 2'b00;
            hwrite = random_word();
            hsize = 3'b010;
        end
        if (data_id >= 0 && req_write[data_id % AHB_SLOTS])
            hwdata = req_data[data_id % AHB_SLOTS];
        else
            hwdata = random_word();
    end

    // Protocol of the slave
    bit error_first = 1'b0;

    always @(posedge hclk_sample) begin : ahb_check
        if (checks_on) begin
            if (!hresetn) begin
                if (hreadyout !== 1'b1 || hresp !== 1'b0)
                    fail("hreadyout is not high or hresp not low during the AHB reset");
                error_first = 1'b0;
            end else if ($isunknown({hreadyout, hresp})) begin
                fail("hreadyout or hresp is unknown");
            end else if (data_owner == OWNER_DUT) begin
                if (hresp && !hreadyout) begin
                    if (error_first)
                        fail("ERROR response stays in its first cycle");
                    error_first = 1'b1;
                end else if (hresp) begin
                    if (!error_first)
                        fail("ERROR response without its first cycle (hreadyout low)");
                    error_first = 1'b0;
                end else begin
                    if (error_first)
                        fail("ERROR response not completed in its second cycle");
                    error_first = 1'b0;
                end
            end else begin
                error_first = 1'b0;
            end
        end
    end

    task automatic ahb_queue(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [2:0] size, input logic [1:0] trans, input bit other,
                             output int id);
        int slot;
        id = requests_issued;
        slot = id % AHB_SLOTS;
        req_write[slot] = write;
        req_address[slot] = address;
        req_data[slot] = data;
        req_size[slot] = size;
        req_trans[slot] = trans;
        req_other[slot] = other;
        req_check[slot] = CHECK_NONE;
        req_note[slot] = "";
        resp_state[slot] = RESP_WAITING;
        resp_waits[slot] = 0;
        requests_issued = requests_issued + 1;
    endtask

    function automatic void ahb_expect(input int id, input int check, input logic [31:0] expected, input string note);
        req_check[id % AHB_SLOTS] = check;
        req_expect[id % AHB_SLOTS] = expected;
        req_note[id % AHB_SLOTS] = note;
    endfunction

    task automatic ahb_wait(input int id);
        while (requests_finished <= id)
            @(posedge hclk_sample);
    endtask

    function automatic void ahb_result(input int id, output int state, output bit error, output logic [31:0] data);
        state = resp_state[id % AHB_SLOTS];
        error = resp_error[id % AHB_SLOTS] || state == RESP_LOST;
        data = resp_data[id % AHB_SLOTS];
    endfunction

    task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output bit error, output logic [31:0] read_data);
        int id;
        int state;
        ahb_queue(write, address, data, size, 2'b10, 1'b0, id);
        ahb_wait(id);
        ahb_result(id, state, error, read_data);
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
        int id;
        ahb_queue(1'b1, address, data, 3'b010, 2'b10, 1'b0, id);
        ahb_expect(id, CHECK_OKAY, '0, "");
        ahb_wait(id);
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
        int id;
        ahb_queue(1'b0, address, '0, 3'b010, 2'b10, 1'b0, id);
        ahb_expect(id, CHECK_OKAY, '0, "");
        ahb_wait(id);
        data = resp_data[id % AHB_SLOTS];
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
        int id;
        ahb_queue(1'b0, address, '0, 3'b010, 2'b10, 1'b0, id);
        ahb_expect(id, CHECK_VALUE, expected, "");
        ahb_wait(id);
    endtask

    task automatic expect_named(input logic [11:0] address, input logic [31:0] expected, input string name);
        int id;
        ahb_queue(1'b0, address, '0, 3'b010, 2'b10, 1'b0, id);
        ahb_expect(id, CHECK_VALUE, expected, name);
        ahb_wait(id);
    endtask

    // ------------------------------------------------------------------
    // TAP
    // ------------------------------------------------------------------

    logic [3:0] tap_instruction = IR_IDCODE;
    int         tap_release_edges = 0;

    always @(posedge tck) begin : tap_release_count
        if (!trst_n)
            tap_release_edges = 0;
        else if (tap_release_edges < 10)
            tap_release_edges = tap_release_edges + 1;
    end

    always @(tdo) begin : tdo_edge_check
        if (checks_on && trst_n && tap_release_edges > 3 && tck !== 1'b0)
            fail("tdo changed while tck was high");
    end

    // One process walks the TAP through a list of steps. TMS and TDI change
    // after the falling edge, and tdo is taken just before the rising edge.
    localparam int TAP_STEPS = 128;

    logic [TAP_STEPS-1:0] step_tms;
    logic [TAP_STEPS-1:0] step_tdi;
    logic [TAP_STEPS-1:0] step_tdo;
    int                   step_count = 0;
    int                   tap_requested = 0;
    int                   tap_completed = 0;
    event                 tap_request_event;
    event                 tap_done_event;

    initial begin : tap_sequencer
        forever begin
            while (tap_requested == tap_completed)
                @(tap_request_event);
            for (int i = 0; i < step_count; i++) begin
                @(negedge tck);
                #(1.0);
                tms = step_tms[i];
                tdi = step_tdi[i];
                @(posedge tck_sample);
                step_tdo[i] = tdo;
            end
            tap_completed = tap_completed + 1;
            -> tap_done_event;
        end
    end

    function automatic void add_step(input logic tms_value, input logic tdi_value);
        step_tms[step_count] = tms_value;
        step_tdi[step_count] = tdi_value;
        step_count = step_count + 1;
    endfunction

    task automatic run_steps();
        tap_requested = tap_requested + 1;
        -> tap_request_event;
        while (tap_completed != tap_requested)
            @(tap_done_event);
        step_count = 0;
    endtask

    // The TAP leaves reset on the second or third tck edge after trst_n
    // rises. The bench holds tms high from the assertion of trst_n, as a TAP
    // controller does, so the TAP stays in Test-Logic-Reset until these steps.
    task automatic tap_leave_reset();
        add_step(1'b1, 1'b0);
        add_step(1'b1, 1'b0);
        add_step(1'b0, 1'b0);
        run_steps();
        tap_instruction = IR_IDCODE;
    endtask

    task automatic tap_reset_by_tms();
        repeat (5) add_step(1'b1, 1'b0);
        add_step(1'b0, 1'b0);
        run_steps();
        tap_instruction = IR_IDCODE;
    endtask

    task automatic tap_ir(input logic [3:0] instruction, output logic [3:0] captured);
        add_step(1'b1, 1'b0);
        add_step(1'b1, 1'b0);
        add_step(1'b0, 1'b0);
        add_step(1'b0, 1'b0);
        for (int i = 0; i < 4; i++)
            add_step(i == 3, instruction[i]);
        add_step(1'b1, 1'b0);
        add_step(1'b0, 1'b0);
        run_steps();
        captured = step_tdo[7:4];
        tap_instruction = instruction;
        if (captured !== 4'b0001)
            fail($sformatf("IR capture shifted out %b, expected 0001", captured));
    endtask

    // A pause after bit pause_at goes through Exit1, Pause and Exit2 back to Shift-DR.
    task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                          input int pause_at);
        int position [64];
        bit last;
        bit pause;
        add_step(1'b1, 1'b0);
        add_step(1'b0, 1'b0);
        add_step(1'b0, 1'b0);
        for (int i = 0; i < length; i++) begin
            last = (i == length - 1);
            pause = (i == pause_at) && !last;
            position[i] = step_count;
            add_step(last || pause, data_in[i]);
            if (pause) begin
                add_step(1'b0, 1'b0);
                add_step(1'b0, 1'b0);
                add_step(1'b1, 1'b0);
                add_step(1'b0, 1'b0);
            end
        end
        add_step(1'b1, 1'b0);
        add_step(1'b0, 1'b0);
        run_steps();
        data_out = '0;
        for (int i = 0; i < length; i++)
            data_out[i] = step_tdo[position[i]];
        if ($isunknown(data_out))
            fail("tdo was unknown during Shift-DR");
    endtask

    task automatic tap_load(input logic [3:0] instruction);
        logic [3:0] captured;
        if (tap_instruction != instruction)
            tap_ir(instruction, captured);
    endtask

    task automatic expect_idcode(input int pause_at);
        logic [63:0] value;
        tap_load(IR_IDCODE);
        tap_dr(32, 64'h0, value, pause_at);
        if (value[31:0] !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads 0x%08h, expected 0x%08h", value[31:0], IDCODE_VALUE));
    endtask

    task automatic expect_bypass();
        logic [63:0] value;
        tap_dr(9, 64'h0AD, value, -1);
        if (value[8:0] !== {8'hAD, 1'b0})
            fail($sformatf("BYPASS shifted out %b, expected %b", value[8:0], {8'hAD, 1'b0}));
    endtask

    // Memory BIST
    bit  bist_requested = 1'b0;
    real bist_request_ns;

    logic [15:0] bist_captured;

    task automatic mbist_start(input logic [13:0] mask);
        logic [63:0] shifted;
        tap_load(IR_MBIST_CTRL);
        bist_requested = 1'b1;
        bist_window = 1'b1;
        tap_dr(16, {48'h0, 1'b0, 1'b1, mask}, shifted, -1);
        bist_captured = shifted[15:0];
        bist_request_ns = $realtime;
    endtask

    // An entry too short for the monitor to see still clears MAP_VALID.
    task automatic bist_finished();
        if (bist_requested) begin
            bist_requested = 1'b0;
            bist_entered();
        end
        while (luma_ready !== 1'b1 && rst_n)
            @(posedge clk_sample);
        wait_cycles(4);
        bist_window = 1'b0;
    endtask

    task automatic mbist_status(output logic [15:0] status);
        logic [63:0] value;
        tap_load(IR_MBIST_STATUS);
        tap_dr(16, 64'h0, value, -1);
        status = value[15:0];
    endtask

    // Test mode with scan_en low disables every macro while the core and the
    // TAP run on. A disabled macro keeps the output of its last read and the
    // march expects both backgrounds, so exactly the selected macros fail.
    task automatic march_in_test_mode(input logic [13:0] mask);
        logic [15:0] status;
        test_mode = 1'b1;
        mbist_start(mask);
        do
            mbist_status(status);
        while (!status[14] && $realtime - bist_request_ns < 200000.0);
        if (!status[14]) begin
            fail($sformatf("MBIST_STATUS 0x%04h, a run in test mode never ended", status));
            finish_bench();
        end
        bist_finished();
        test_mode = 1'b0;
        if (status !== {2'b01, mask})
            fail($sformatf("MBIST_STATUS 0x%04h after a march in test mode, expected 0x%04h",
                           status, {2'b01, mask}));
    endtask

    // ------------------------------------------------------------------
    // Case files
    // ------------------------------------------------------------------

    logic [35:0] beat_memory [BEAT_DEPTH];
    logic [15:0] code_memory [CODE_DEPTH];
    logic [59:0] cand_memory [CAND_DEPTH];
    logic [39:0] vec_memory [CAND_DEPTH];
    logic [31:0] meta_words [6];
    logic [31:0] regs_words [5];

    int          case_count = 0;
    int          beats_used = 0;
    int          codes_used = 0;
    int          cands_used = 0;
    string       case_name [CASE_SLOTS];
    int          case_beat_base [CASE_SLOTS];
    int          case_beats [CASE_SLOTS];
    int          case_frames [CASE_SLOTS];
    int          case_cands [CASE_SLOTS];
    int          case_cols [CASE_SLOTS];
    int          case_rows [CASE_SLOTS];
    int          case_code_base [CASE_SLOTS];
    int          case_cand_base [CASE_SLOTS];
    logic [31:0] case_regs [CASE_SLOTS][5];

    // Each file gets a marker in its last word before it is read, so a missing or short file is caught.
    task automatic load_case(input string name, output int slot);
        string base;
        int    codes;
        base = {"tests/cases/", name};
        slot = case_count;
        case_count = case_count + 1;
        case_name[slot] = name;

        foreach (meta_words[i])
            meta_words[i] = '1;
        $readmemh({base, "_meta.hex"}, meta_words);
        if (meta_words[5] === '1) begin
            fail($sformatf("case file %s_meta.hex is missing or short", base));
            finish_bench();
        end
        case_beats[slot] = meta_words[0];
        case_frames[slot] = meta_words[1];
        case_cands[slot] = meta_words[2];
        case_cols[slot] = meta_words[3];
        case_rows[slot] = meta_words[4];
        codes = meta_words[1] * meta_words[5];
        if (beats_used + case_beats[slot] > OWN_BEATS || codes_used + codes > CODE_DEPTH
            || cands_used + case_cands[slot] > CAND_DEPTH) begin
            fail($sformatf("case %s does not fit the bench's memories", name));
            finish_bench();
        end

        case_beat_base[slot] = beats_used;
        beat_memory[beats_used + case_beats[slot] - 1] = '1;
        $readmemh({base, "_luma.hex"}, beat_memory, beats_used);
        if (beat_memory[beats_used + case_beats[slot] - 1] === '1)
            fail($sformatf("case file %s_luma.hex is missing or short", base));
        beats_used = beats_used + case_beats[slot];

        case_code_base[slot] = codes_used;
        if (codes > 0) begin
            code_memory[codes_used + codes - 1] = '1;
            $readmemh({base, "_codes.hex"}, code_memory, codes_used);
            if (code_memory[codes_used + codes - 1] === '1)
                fail($sformatf("case file %s_codes.hex is missing or short", base));
        end
        codes_used = codes_used + codes;

        case_cand_base[slot] = cands_used;
        if (case_cands[slot] > 0) begin
            cand_memory[cands_used + case_cands[slot] - 1] = '1;
            vec_memory[cands_used + case_cands[slot] - 1] = '1;
            $readmemh({base, "_cand.hex"}, cand_memory, cands_used);
            $readmemh({base, "_vec.hex"}, vec_memory, cands_used);
            if (cand_memory[cands_used + case_cands[slot] - 1] === '1
                || vec_memory[cands_used + case_cands[slot] - 1] === '1)
                fail($sformatf("case file %s_cand.hex or _vec.hex is missing or short", base));
        end
        cands_used = cands_used + case_cands[slot];

        foreach (regs_words[i])
            regs_words[i] = '1;
        $readmemh({base, "_regs.hex"}, regs_words);
        if (regs_words[4] === '1)
            fail($sformatf("case file %s_regs.hex is missing or short", base));
        foreach (regs_words[i])
            case_regs[slot][i] = regs_words[i];
    endtask

    // Beat index of the k-th luma_sof of a case, or the end of the case
    function automatic int case_sof(input int slot, input int k);
        int seen;
        seen = 0;
        for (int i = case_beat_base[slot]; i < case_beat_base[slot] + case_beats[slot]; i++) begin
            if (beat_memory[i][32]) begin
                if (seen == k)
                    return i;
                seen = seen + 1;
            end
        end
        return case_beat_base[slot] + case_beats[slot];
    endfunction

    // ------------------------------------------------------------------
    // Reference of the spectrum, the peak picker and the constrainer
    // ------------------------------------------------------------------

    int          hann_table [32];
    int          cosine_table [32];
    int          sine_table [32];
    int          window_sample [32];
    int          column_sum [16 * MAX_COLS];
    int          row_sum_above [MAX_COLS][16];
    int          row_sum_here [MAX_COLS][16];
    logic [11:0] reference_code [MAP_SIZE];

    function automatic int round_nearest(input real value);
        if (value >= 0.0)
            return $rtoi(value + 0.5);
        return -$rtoi(0.5 - value);
    endfunction

    function automatic void build_tables();
        real angle;
        for (int n = 0; n < 32; n++) begin
            angle = 2.0 * 3.14159265358979323846 * n / 32.0;
            hann_table[n] = round_nearest(128.0 * (1.0 - $cos(angle)));
            cosine_table[n] = round_nearest(127.0 * $cos(angle));
            sine_table[n] = round_nearest(127.0 * $sin(angle));
        end
    endfunction

    // Peak, half-bin index and magnitude total of the samples in window_sample
    function automatic void analyse_window(output longint peak, output int index, output longint total);
        longint weighted [32];
        longint magnitude [18];
        longint sum;
        longint real_part;
        longint imag_part;
        longint larger;
        longint smaller;
        longint below;
        longint above;
        int     peak_bin;

        sum = 0;
        for (int n = 0; n < 32; n++) begin
            weighted[n] = (longint'(window_sample[n]) * hann_table[n]) >>> 4;
            sum = sum + window_sample[n];
        end

        total = 0;
        peak = -1;
        peak_bin = 1;
        magnitude[0] = 0;
        magnitude[17] = 0;
        for (int k = 1; k <= 16; k++) begin
            real_part = 0;
            imag_part = 0;
            for (int n = 0; n < 32; n++) begin
                real_part = real_part + weighted[n] * cosine_table[(k * n) % 32];
                imag_part = imag_part + weighted[n] * sine_table[(k * n) % 32];
            end
            // mean of the window, removed from bin 1 only
            if (k == 1)
                real_part = real_part + 508 * sum;
            if (real_part < 0)
                real_part = -real_part;
            if (imag_part < 0)
                imag_part = -imag_part;
            larger = real_part > imag_part ? real_part : imag_part;
            smaller = real_part > imag_part ? imag_part : real_part;
            magnitude[k] = larger + ((3 * smaller) >>> 3);
            total = total + magnitude[k];
            if (magnitude[k] > peak) begin
                peak = magnitude[k];
                peak_bin = k;
            end
        end

        below = magnitude[peak_bin - 1];
        above = magnitude[peak_bin + 1];
        if (peak == 0)
            index = 0;
        else if (above > below && 7 * above > 5 * peak)
            index = 2 * peak_bin;
        else if (below >= above && 7 * below > 5 * peak)
            index = 2 * peak_bin - 2;
        else
            index = 2 * peak_bin - 1;
    endfunction

    function automatic bit threshold_pass(input logic [31:0] threshold, input longint peak, input longint total);
        return peak >= longint'(threshold[15:0]) * 1024 && 8 * peak >= longint'(threshold[19:16]) * total;
    endfunction

    function automatic bit axis_confident(input longint peak, input longint total, input int index,
                                          input bit usable, input int previous_index);
        int distance;
        if (peak == 0)
            return 1'b0;
        distance = index - previous_index;
        if (usable && distance >= -1 && distance <= 1)
            return threshold_pass(keep_value, peak, total);
        return threshold_pass(enter_value, peak, total);
    endfunction

    function automatic int frame_pixel(input int start, input int cols, input int x, input int y);
        logic [35:0] beat;
        beat = beat_memory[start + y * 4 * cols + x / 4];
        return int'(beat[8 * (x % 4) +: 8]);
    endfunction

    // Codes of a whole frame whose beats start at beat_memory[start], against
    // the completed map that the bench holds for the design.
    function automatic void reference_frame(input int start, input int cols, input int rows);
        int          width;
        int          column;
        int          sum;
        int          h_index;
        int          v_index;
        longint      peak;
        longint      total;
        bit          h_conf;
        bit          v_conf;
        bit          usable;
        logic [11:0] previous;

        width = 16 * cols;
        for (int r = 0; r < rows; r++) begin
            for (int x = 0; x < width; x++) begin
                sum = 0;
                for (int y = 0; y < 16; y++)
                    sum = sum + frame_pixel(start, cols, x, 16 * r + y);
                column_sum[x] = sum;
            end
            for (int c = 0; c < cols; c++) begin
                for (int line = 0; line < 16; line++) begin
                    sum = 0;
                    for (int i = 0; i < 16; i++)
                        sum = sum + frame_pixel(start, cols, 16 * c + i, 16 * r + line);
                    row_sum_here[c][line] = sum;
                end
            end

            for (int c = 0; c < cols; c++) begin
                usable = map_valid && r < map_rows && c < map_cols;
                previous = usable ? map_code[r * MAX_COLS + c] : 12'h000;

                for (int n = 0; n < 32; n++) begin
                    column = 16 * c - 8 + n;
                    if (column < 0)
                        column = -1 - column;
                    else if (column >= width)
                        column = 2 * width - 1 - column;
                    window_sample[n] = column_sum[column];
                end
                analyse_window(peak, h_index, total);
                h_conf = axis_confident(peak, total, h_index, previous[11] && previous[10:6] != 0,
                                        int'(previous[10:6]));

                for (int n = 0; n < 16; n++) begin
                    window_sample[n] = (r == 0) ? row_sum_here[c][15 - n] : row_sum_above[c][n];
                    window_sample[16 + n] = row_sum_here[c][n];
                end
                analyse_window(peak, v_index, total);
                v_conf = axis_confident(peak, total, v_index, previous[5] && previous[4:0] != 0,
                                        int'(previous[4:0]));

                reference_code[r * MAX_COLS + c] = {h_conf, h_index[4:0], v_conf, v_index[4:0]};
            end

            for (int c = 0; c < cols; c++)
                for (int line = 0; line < 16; line++)
                    row_sum_above[c][line] = row_sum_here[c][line];
        end
    endfunction

    // Constrainer
    function automatic int period_fixed(input int index);
        return (2 * 262144 + index + 1) / (2 * (index + 1));
    endfunction

    function automatic int constrain_component(input int value, input int prediction, input int index);
        int     quotient;
        int     multiple;
        longint product;
        quotient = (prediction - value) * (index + 1);
        multiple = (quotient + 128) >>> 8;
        product = longint'(multiple) * period_fixed(index) + 512;
        return value + int'(product >>> 10);
    endfunction

    // ------------------------------------------------------------------
    // Map states, frame events and resets as the bench follows them
    // ------------------------------------------------------------------

    function automatic void epoch_announce();
        int oldest;
        int slot;
        oldest = epoch_low;
        if (sb_low.size() > 0) begin
            if (sb_low[0] > sb_floor && sb_low[0] < oldest)
                oldest = sb_low[0];
            else if (sb_low[0] <= sb_floor && sb_floor < oldest)
                oldest = sb_floor;
        end
        if (epoch_high + 1 - oldest >= EPOCHS)
            fail("bench: more map changes in flight than it can hold");
        epoch_high = epoch_high + 1;
        slot = epoch_high % EPOCHS;
        epoch_valid[slot] = map_valid;
        epoch_enable[slot] = constrain_enable;
        epoch_cols[slot] = map_cols;
        epoch_rows[slot] = map_rows;
        for (int i = 0; i < MAP_SIZE; i++)
            epoch_code[slot][i] = map_code[i];
    endfunction

    function automatic void epoch_confirm();
        epoch_low = epoch_high;
    endfunction

    function automatic logic [36:0] constrain_reference(input logic [56:0] candidate, input int epoch);
        logic [20:0] vector;
        logic [14:0] block;
        int          slot;
        int          r;
        int          c;

        vector = candidate[35:15];
        block = candidate[14:0];
        slot = epoch % EPOCHS;
        r = int'(block[14:9]);
        c = int'(block[7:1]);
        if (!epoch_enable[slot] || !epoch_valid[slot] || r >= epoch_rows[slot] || c >= epoch_cols[slot])
            return {1'b0, vector, block};
        return constrain_code(candidate, epoch_code[slot][r * MAX_COLS + c]);
    endfunction

    function automatic logic [36:0] constrain_code(input logic [56:0] candidate, input logic [11:0] code);
        logic [20:0] prediction;
        logic [20:0] vector;
        logic [14:0] block;
        int          x;
        int          y;
        int          new_x;
        int          new_y;
        bit          h_ok;
        bit          v_ok;

        prediction = candidate[56:36];
        vector = candidate[35:15];
        block = candidate[14:0];
        h_ok = code[11] && code[10:6] != 0;
        v_ok = code[5] && code[4:0] != 0;
        if (!h_ok && !v_ok)
            return {1'b0, vector, block};

        x = $signed(vector[10:0]);
        y = $signed(vector[20:11]);
        new_x = x;
        new_y = y;
        if (h_ok) begin
            new_x = constrain_component(x, $signed(prediction[10:0]), int'(code[10:6]));
            if (new_x < -1024 || new_x > 1023)
                return {1'b0, vector, block};
        end
        if (v_ok) begin
            new_y = constrain_component(y, $signed(prediction[20:11]), int'(code[4:0]));
            if (new_y < -512 || new_y > 511)
                return {1'b0, vector, block};
        end
        return {1'b1, new_y[9:0], new_x[10:0], block};
    endfunction

    // Frame events of the luma port
    function automatic void frame_completed();
        int          base;
        int          mismatches;
        logic [11:0] case_code;

        reference_frame(frame_start, frame_cols, frame_rows);
        if (expect_case >= 0) begin
            if (expect_case_frame >= case_frames[expect_case]) begin
                fail($sformatf("case %s completes more frames than its files hold", case_name[expect_case]));
            end else begin
                base = case_code_base[expect_case] + expect_case_frame * frame_cols * frame_rows;
                mismatches = 0;
                for (int r = 0; r < frame_rows; r++) begin
                    for (int c = 0; c < frame_cols; c++) begin
                        case_code = code_memory[base + r * frame_cols + c][11:0];
                        if (case_code !== reference_code[r * MAX_COLS + c]) begin
                            mismatches = mismatches + 1;
                            if (mismatches <= 3)
                                $display("bench reference gives %03h for region (%0d, %0d) of frame %0d of %s, the case file %03h",
                                         reference_code[r * MAX_COLS + c], r, c, expect_case_frame,
                                         case_name[expect_case], case_code);
                        end
                        reference_code[r * MAX_COLS + c] = case_code;
                    end
                end
                if (mismatches > 0) begin
                    reference_mismatches = reference_mismatches + mismatches;
                    fail($sformatf("bench reference and case file %s disagree on %0d codes of frame %0d",
                                   case_name[expect_case], mismatches, expect_case_frame));
                end
            end
            expect_case_frame = expect_case_frame + 1;
        end

        for (int r = 0; r < frame_rows; r++)
            for (int c = 0; c < frame_cols; c++)
                map_code[r * MAX_COLS + c] = reference_code[r * MAX_COLS + c];
        map_valid = 1'b1;
        map_cols = frame_cols;
        map_rows = frame_rows;
        expect_frames = expect_frames + 1;
        expect_swaps = expect_swaps + 1;
        expect_regions = expect_regions + frame_cols * frame_rows;
        epoch_announce();
    endfunction

    // Complete rows of an aborted frame are still written.
    function automatic void frame_aborted();
        expect_regions = expect_regions + (lines_seen / 16) * frame_cols;
        if (expect_aborts < 16'hFFFF)
            expect_aborts = expect_aborts + 1;
        map_valid = 1'b0;
        epoch_announce();
    endfunction

    function automatic void luma_model_beat(input int index);
        logic [35:0] beat;
        bit          sof;
        bit          eol;
        bit          last;

        beat = beat_memory[index];
        sof = beat[32];
        eol = beat[33];
        if (sof) begin
            if (luma_state == LUMA_FRAME)
                frame_aborted();
            luma_state = LUMA_FRAME;
            frame_cols = geometry_cols;
            frame_rows = geometry_rows;
            frame_start = index;
            beat_in_line = 0;
            lines_seen = 0;
        end
        if (luma_state == LUMA_DROP)
            return;

        last = beat_in_line == 4 * frame_cols - 1;
        if (luma_state == LUMA_SURPLUS) begin
            if (eol || last) begin
                if (expect_dropped < 16'hFFFF)
                    expect_dropped = expect_dropped + 1;
                beat_in_line = 0;
            end else begin
                beat_in_line = beat_in_line + 1;
            end
        end else if (eol != last) begin
            if (expect_bad_lines < 16'hFFFF)
                expect_bad_lines = expect_bad_lines + 1;
            frame_aborted();
            luma_state = LUMA_DROP;
        end else if (!last) begin
            beat_in_line = beat_in_line + 1;
        end else begin
            beat_in_line = 0;
            lines_seen = lines_seen + 1;
            if (lines_seen % 16 == 0)
                row_completed = 1'b1;
            if (lines_seen == 16 * frame_rows) begin
                frame_completed();
                luma_state = LUMA_SURPLUS;
            end
        end
    endfunction

    // BIST entry aborts the frame uncounted and stops the spectrum, so the
    // number of regions written becomes unknown until it is read again.
    function automatic void bist_entered();
        luma_state = LUMA_DROP;
        map_valid = 1'b0;
        regions_known = 1'b0;
        swaps_known = 1'b0;
        epoch_announce();
    endfunction

    function automatic void flush_candidates();
        sb_candidate.delete();
        sb_low.delete();
        sb_tag.delete();
        sb_accept.delete();
        head_seen = 1'b0;
        vec_stalled = 1'b0;
    endfunction

    function automatic void core_reset_view();
        map_valid = 1'b0;
        map_cols = 0;
        map_rows = 0;
        constrain_enable = 1'b0;
        geometry_cols = 80;
        geometry_rows = 45;
        enter_value = ENTER_RESET;
        keep_value = KEEP_RESET;
        expect_frames = 0;
        expect_swaps = 0;
        expect_regions = 0;
        expect_dropped = 0;
        expect_bad_lines = 0;
        expect_aborts = 0;
        expect_replaced = 0;
        regions_known = 1'b1;
        swaps_known = 1'b1;
        luma_state = LUMA_DROP;
        bist_requested = 1'b0;
        bist_window = 1'b0;
        flush_candidates();
        epoch_announce();
        epoch_confirm();
        sb_floor = epoch_high;
    endfunction

    always @(negedge rst_n)
        core_reset_view();

    // ------------------------------------------------------------------
    // Luma port
    // ------------------------------------------------------------------


    // One process sends beats, so a run can start a stretch and go on.
    int luma_first = 0;
    int luma_count = 0;
    int luma_gap = 0;
    int luma_requested = 0;
    int luma_completed = 0;
    event luma_request_event;
    event luma_done_event;

    initial begin : luma_sender
        forever begin
            while (luma_requested == luma_completed)
                @(luma_request_event);
            @(posedge clk);
            #(DRIVE_DELAY);
            for (int i = luma_first; i < luma_first + luma_count; i++) begin
                while (luma_gap > 0 && random_below(100) < luma_gap) begin
                    luma_valid = 1'b0;
                    @(posedge clk);
                    #(DRIVE_DELAY);
                end
                luma_valid = 1'b1;
                {luma_eol, luma_sof, luma_data} = beat_memory[i][33:0];
                luma_index = i;
                do
                    @(posedge clk_sample);
                while (luma_ready !== 1'b1 && !luma_stop);
                @(posedge clk);
                #(DRIVE_DELAY);
                if (luma_stop)
                    break;
            end
            luma_valid = 1'b0;
            luma_sof = 1'b0;
            luma_eol = 1'b0;
            luma_completed = luma_completed + 1;
            -> luma_done_event;
        end
    end

    task automatic start_beats(input int first, input int count, input int gap_percent);
        wait_luma();
        luma_first = first;
        luma_count = count;
        luma_gap = gap_percent;
        luma_index = -1;
        luma_requested = luma_requested + 1;
        -> luma_request_event;
    endtask

    task automatic wait_luma();
        while (luma_completed != luma_requested)
            @(luma_done_event);
    endtask

    task automatic send_beats(input int first, input int count, input int gap_percent);
        start_beats(first, count, gap_percent);
        wait_luma();
    endtask

    task automatic start_case_frames(input int slot, input int first_frame, input int frames, input int gap_percent);
        int first;
        first = case_sof(slot, first_frame);
        start_beats(first, case_sof(slot, first_frame + frames) - first, gap_percent);
    endtask

    task automatic send_case_frames(input int slot, input int first_frame, input int frames, input int gap_percent);
        start_case_frames(slot, first_frame, frames, gap_percent);
        wait_luma();
    endtask

    // Outside reset and BIST, luma_ready may only fall right after a beat that completed a region row.
    always @(posedge clk_sample) begin : luma_monitor
        if (checks_on && rst_n && core_release_edges > 4 && !bist_window && luma_ready_before === 1'b1
            && luma_ready === 1'b0 && !row_completed_before)
            fail("luma_ready fell other than right after a beat that completed a region row");
        row_completed = 1'b0;
        if (rst_n && luma_valid && luma_ready === 1'b1 && luma_index >= 0)
            luma_model_beat(luma_index);
        row_completed_before = row_completed;
        if (rst_n && bist_requested && luma_ready === 1'b0 && cand_ready === 1'b0) begin
            bist_requested = 1'b0;
            bist_entered();
        end
        if (luma_ready === 1'b1 && luma_ready_before !== 1'b1)
            luma_ready_rise_ns.push_back($realtime);
        if (cand_ready === 1'b1 && cand_ready_before !== 1'b1)
            cand_ready_rise_ns.push_back($realtime);
        luma_ready_before = luma_ready;
        cand_ready_before = cand_ready;
    end

    // ------------------------------------------------------------------
    // Candidates and results
    // ------------------------------------------------------------------

    int vec_ready_mode = 0;
    int vec_burst_left = 0;
    bit cand_stream_on = 1'b0;
    int cand_stream_cols = 1;
    int cand_stream_rows = 1;
    int cand_stream_gap = 0;

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_BURSTS = 2;
    localparam int READY_HELD   = 3;

    always @(posedge clk) begin : vec_ready_driver
        #(DRIVE_DELAY);
        case (vec_ready_mode)
            READY_ALWAYS: vec_ready = 1'b1;
            READY_RANDOM: vec_ready = random_word() % 2;
            READY_BURSTS: begin
                if (vec_burst_left <= 0) begin
                    vec_ready = !vec_ready;
                    vec_burst_left = vec_ready ? random_between(1, 12) : random_between(3, 40);
                end
                vec_burst_left = vec_burst_left - 1;
            end
            default: vec_ready = 1'b0;
        endcase
    end

    function automatic void check_output(input logic [36:0] actual);
        logic [56:0] candidate;
        logic [36:0] expected;
        logic [36:0] from_file;
        int          start;
        int          matched;

        candidate = sb_candidate[0];
        start = sb_low[0] > sb_floor ? sb_low[0] : sb_floor;
        if (start < epoch_high)
            outputs_across_changes = outputs_across_changes + 1;
        matched = -1;
        for (int e = start; e <= epoch_high; e++) begin
            if (matched < 0 && constrain_reference(candidate, e) === actual)
                matched = e;
        end
        if (matched < 0) begin
            expected = constrain_reference(candidate, epoch_high);
            fail($sformatf("candidate pred %h vector %h block %h gave replaced %b vector %h block %h, expected %b %h %h",
                           candidate[56:36], candidate[35:15], candidate[14:0],
                           actual[36], actual[35:15], actual[14:0],
                           expected[36], expected[35:15], expected[14:0]));
        end else begin
            sb_floor = matched;
        end

        if (sb_tag[0] >= 0) begin
            from_file = vec_memory[sb_tag[0]][36:0];
            if (from_file !== constrain_reference(candidate, sb_low[0])) begin
                reference_mismatches = reference_mismatches + 1;
                fail($sformatf("bench reference and case file disagree on candidate %0d", sb_tag[0]));
            end
            if (actual !== from_file)
                fail($sformatf("candidate %0d of the case file gave %h, the case file expects %h",
                               sb_tag[0], actual, from_file));
        end
    endfunction

    // Result of a candidate against the completed map as the bench holds it,
    // with the constrainer on. It holds only while no frame is arriving.
    function automatic logic [36:0] enabled_reference(input logic [56:0] candidate);
        int r;
        int c;
        r = int'(candidate[14:9]);
        c = int'(candidate[7:1]);
        if (!map_valid || r >= map_rows || c >= map_cols)
            return {1'b0, candidate[35:15], candidate[14:0]};
        return constrain_code(candidate, map_code[r * MAX_COLS + c]);
    endfunction

    // CONSTRAIN_EN checks
    bit     pass_through_check = 1'b0;
    int     pass_through_seen = 0;
    int     pass_through_changed = 0;
    int     pass_through_wrong = 0;
    bit     switch_check = 1'b0;
    bit     switch_done_known = 1'b0;
    bit     switch_first_seen = 1'b0;
    longint switch_issue_edge = 0;
    longint switch_done_edge = 0;
    int     switch_before = 0;
    int     switch_in_flight_on = 0;
    int     switch_in_flight_off = 0;

    // A candidate accepted up to the edge that takes the CTRL write's address
    // phase can't see the write. One accepted after the edge that completes it
    // must. Those in between may take either value.
    function automatic void check_enable(input logic [56:0] candidate, input longint accepted, input logic [36:0] actual);
        logic [36:0] unchanged;
        logic [36:0] constrained;
        unchanged = {1'b0, candidate[35:15], candidate[14:0]};
        constrained = enabled_reference(candidate);
        if (pass_through_check) begin
            pass_through_seen = pass_through_seen + 1;
            if (constrained !== unchanged)
                pass_through_changed = pass_through_changed + 1;
            if (actual !== unchanged) begin
                pass_through_wrong = pass_through_wrong + 1;
                if (pass_through_wrong == 1)
                    fail($sformatf("candidate vector %h block %h gave replaced %b vector %h with CONSTRAIN_EN at 0 since the core reset, expected it unchanged",
                                   candidate[35:15], candidate[14:0], actual[36], actual[35:15]));
            end
        end
        if (!switch_check)
            return;
        if (accepted <= switch_issue_edge) begin
            switch_before = switch_before + 1;
            if (actual !== unchanged)
                fail($sformatf("candidate accepted at edge %0d, before the CTRL write was issued at edge %0d, gave replaced %b vector %h, expected it unchanged",
                               accepted, switch_issue_edge, actual[36], actual[35:15]));
        end else if (switch_done_known && accepted > switch_done_edge) begin
            if (!switch_first_seen) begin
                switch_first_seen = 1'b1;
                if (!constrained[36])
                    fail("bench: the first candidate after the CTRL write would not be replaced, so the switch went untested");
                else if (actual !== constrained)
                    fail($sformatf("first candidate accepted after the CTRL write completed (edge %0d, write done at edge %0d) gave replaced %b vector %h, expected %b %h",
                                   accepted, switch_done_edge, actual[36], actual[35:15], constrained[36], constrained[35:15]));
            end
        end else if (actual === constrained) begin
            switch_in_flight_on = switch_in_flight_on + 1;
        end else begin
            switch_in_flight_off = switch_in_flight_off + 1;
        end
    endfunction

    always @(posedge clk_sample) begin : candidate_monitor
        logic [36:0] actual;
        if (!rst_n) begin
            flush_candidates();
        end else begin
            if (cand_valid && cand_ready === 1'b1) begin
                sb_candidate.push_back({cand_pred, cand_vector, cand_block});
                sb_low.push_back(epoch_low);
                sb_tag.push_back(cand_tag);
                sb_accept.push_back(edge_count + 1);
            end
            if (latency_measure && cand_valid && cand_ready !== 1'b1)
                cand_stall_cycles = cand_stall_cycles + 1;

            actual = {vec_replaced, vec_vector, vec_block};
            if (vec_stalled && (vec_valid !== 1'b1 || actual !== vec_stalled_value))
                fail("vec_valid or its payload changed while waiting for vec_ready");
            if (vec_valid === 1'b1) begin
                if (sb_candidate.size() == 0) begin
                    fail("vec_valid with no candidate outstanding");
                end else begin
                    if (!head_seen) begin
                        head_seen = 1'b1;
                        if (latency_measure && edge_count - sb_accept[0] > latency_max)
                            latency_max = int'(edge_count - sb_accept[0]);
                    end
                    if (vec_ready) begin
                        if ($isunknown(actual))
                            fail("vec_* has unknown bits while vec_valid is high");
                        check_enable(sb_candidate[0], sb_accept[0], actual);
                        check_output(actual);
                        if (actual[36])
                            expect_replaced = expect_replaced + 1;
                        outputs_seen = outputs_seen + 1;
                        void'(sb_candidate.pop_front());
                        void'(sb_low.pop_front());
                        void'(sb_tag.pop_front());
                        void'(sb_accept.pop_front());
                        head_seen = 1'b0;
                    end
                end
            end
            vec_stalled = vec_valid === 1'b1 && vec_ready !== 1'b1;
            vec_stalled_value = actual;
        end
    end

    task automatic send_candidate(input logic [56:0] candidate, input int tag);
        cand_valid = 1'b1;
        {cand_pred, cand_vector, cand_block} = candidate;
        cand_tag = tag;
        do
            @(posedge clk_sample);
        while (cand_ready !== 1'b1);
        @(posedge clk);
        #(DRIVE_DELAY);
        cand_valid = 1'b0;
        cand_tag = -1;
    endtask

    function automatic int vector_end(input int low, input int high);
        case (random_below(5))
            0: return low;
            1: return low + 1;
            2: return high - 1;
            3: return high;
            default: return 0;
        endcase
    endfunction

    // Blocks over an area of cols x rows regions, some vectors at the range ends
    function automatic logic [56:0] random_candidate(input int cols, input int rows);
        int by;
        int bx;
        int x;
        int y;
        int px;
        int py;
        by = random_below(2 * rows);
        bx = random_below(2 * cols);
        if (random_below(10) == 0) begin
            x = vector_end(-1024, 1023);
            y = vector_end(-512, 511);
            px = vector_end(-1024, 1023);
            py = vector_end(-512, 511);
        end else begin
            x = random_between(-1024, 1023);
            y = random_between(-512, 511);
            px = clamp(x + random_between(-300, 300), -1024, 1023);
            py = clamp(y + random_between(-300, 300), -512, 511);
        end
        return {py[9:0], px[10:0], y[9:0], x[10:0], by[6:0], bx[7:0]};
    endfunction

    // A candidate that the completed map changes once the constrainer is on
    function automatic logic [56:0] replacing_candidate(input int cols, input int rows);
        logic [56:0] candidate;
        logic [36:0] constrained;
        candidate = random_candidate(cols, rows);
        for (int i = 0; map_valid && i < 100; i++) begin
            constrained = enabled_reference(candidate);
            if (constrained[36] && constrained[35:15] !== candidate[35:15])
                break;
            candidate = random_candidate(cols, rows);
        end
        return candidate;
    endfunction

    // One process sends candidates: a stretch from a case file, a number of
    // random ones, or a stream until it is switched off.
    localparam int JOB_FILE   = 1;
    localparam int JOB_RANDOM = 2;

    int cand_job = 0;
    int cand_job_first = 0;
    int cand_job_count = 0;
    int cand_job_gap = 0;
    int cand_job_cols = 1;
    int cand_job_rows = 1;
    int cand_requested = 0;
    int cand_completed = 0;
    bit cand_stream_replacing = 1'b0;

    initial begin : candidate_sender
        forever begin
            @(posedge clk);
            #(DRIVE_DELAY);
            if (cand_requested > cand_completed) begin
                for (int i = 0; i < cand_job_count; i++) begin
                    while (cand_job_gap > 0 && random_below(100) < cand_job_gap) begin
                        @(posedge clk);
                        #(DRIVE_DELAY);
                    end
                    if (cand_job == JOB_FILE)
                        send_candidate(cand_memory[cand_job_first + i][56:0], cand_job_first + i);
                    else
                        send_candidate(random_candidate(cand_job_cols, cand_job_rows), -1);
                end
                cand_completed = cand_completed + 1;
            end
            while (cand_stream_on) begin
                if (cand_stream_gap > 0 && random_below(100) < cand_stream_gap) begin
                    @(posedge clk);
                    #(DRIVE_DELAY);
                end else if (cand_stream_replacing) begin
                    send_candidate(replacing_candidate(cand_stream_cols, cand_stream_rows), -1);
                end else begin
                    send_candidate(random_candidate(cand_stream_cols, cand_stream_rows), -1);
                end
            end
        end
    end

    task automatic stream_start(input int cols, input int rows, input int gap_percent);
        cand_stream_cols = cols;
        cand_stream_rows = rows;
        cand_stream_gap = gap_percent;
        cand_stream_on = 1'b1;
    endtask

    task automatic stream_stop();
        cand_stream_on = 1'b0;
        while (cand_valid)
            @(posedge clk);
        #(DRIVE_DELAY);
        cand_stream_replacing = 1'b0;
    endtask

    task automatic wait_drained(input int timeout_cycles);
        int waited;
        waited = 0;
        while (sb_candidate.size() > 0 || cand_valid) begin
            @(posedge clk);
            waited = waited + 1;
            if (waited > timeout_cycles) begin
                fail($sformatf("%0d candidates still outstanding after %0d cycles", sb_candidate.size(), timeout_cycles));
                break;
            end
        end
        #(DRIVE_DELAY);
    endtask

    task automatic send_case_candidates(input int slot, input int gap_percent);
        cand_job = JOB_FILE;
        cand_job_first = case_cand_base[slot];
        cand_job_count = case_cands[slot];
        cand_job_gap = gap_percent;
        cand_requested = cand_requested + 1;
        while (cand_completed != cand_requested)
            @(posedge clk);
    endtask

    task automatic send_random_candidates(input int count, input int cols, input int rows, input int gap_percent);
        cand_job = JOB_RANDOM;
        cand_job_count = count;
        cand_job_cols = cols;
        cand_job_rows = rows;
        cand_job_gap = gap_percent;
        cand_requested = cand_requested + 1;
        while (cand_completed != cand_requested)
            @(posedge clk);
    endtask

    // ------------------------------------------------------------------
    // Register-level steps
    // ------------------------------------------------------------------

    task automatic set_geometry(input int cols, input int rows);
        logic [6:0] cols_field;
        logic [5:0] rows_field;
        cols_field = cols;
        rows_field = rows;
        ahb_write(REG_GEOMETRY, {18'h0, rows_field, 1'b0, cols_field});
        geometry_cols = cols;
        geometry_rows = rows;
    endtask

    task automatic set_thresholds(input logic [31:0] enter, input logic [31:0] keep);
        ahb_write(REG_ENTER, enter);
        ahb_write(REG_KEEP, keep);
        enter_value = enter;
        keep_value = keep;
    endtask

    task automatic set_constrain_enable(input bit enable);
        constrain_enable = enable;
        epoch_announce();
        ahb_write(REG_CTRL, {31'h0, enable});
        epoch_confirm();
    endtask

    // CONSTRAIN_EN resets to 0. Firmware sets it once the geometry and both
    // thresholds are written.
    task automatic firmware_setup(input int cols, input int rows);
        set_geometry(cols, rows);
        set_thresholds(enter_value, keep_value);
        set_constrain_enable(1'b1);
    endtask

    // With CONSTRAIN_EN at 0 and a valid map, candidates that the map would
    // change must pass unchanged.
    task automatic check_pass_through(input int cols, input int rows, input int cycles);
        pass_through_seen = 0;
        pass_through_changed = 0;
        pass_through_wrong = 0;
        pass_through_check = 1'b1;
        cand_stream_replacing = 1'b1;
        stream_start(cols, rows, 0);
        wait_cycles(cycles);
        stream_stop();
        wait_drained(2000);
        pass_through_check = 1'b0;
        $display("%0d candidates passed with CONSTRAIN_EN at 0, %0d of them changed by the map when on",
                 pass_through_seen, pass_through_changed);
        if (pass_through_wrong > 0)
            fail($sformatf("%0d of %0d candidates were changed with CONSTRAIN_EN at 0", pass_through_wrong, pass_through_seen));
        if (pass_through_changed == 0)
            fail("bench: no candidate sent with CONSTRAIN_EN at 0 would have been replaced, so its reset value went untested");
    endtask

    task automatic begin_case(input int slot);
        expect_case = slot;
        expect_case_frame = 0;
    endtask

    // Waits until every accepted beat has been worked through, as far as FRAMES and MAP_VALID show.
    task automatic do_sync_state(input int timeout_cycles);
        logic [31:0] frames;
        logic [31:0] status;
        longint      start;
        start = edge_count;
        forever begin
            ahb_read(REG_FRAMES, frames);
            ahb_read(REG_STATUS, status);
            if (frames[15:0] == expect_frames[15:0] && status[0] == map_valid)
                break;
            if (edge_count - start > timeout_cycles) begin
                fail($sformatf("FRAMES %0d and MAP_VALID %0d after %0d cycles, expected %0d and %0d",
                               frames[15:0], status[0], timeout_cycles, expect_frames[15:0], map_valid));
                break;
            end
            wait_cycles(20);
        end
        epoch_confirm();
    endtask

    task automatic check_region(input int r, input int c, input logic [31:0] expected);
        int         write_id;
        int         read_id;
        logic [5:0] row_field;
        logic [6:0] col_field;
        row_field = r;
        col_field = c;
        ahb_queue(1'b1, REG_MAP_REGION, {18'h0, row_field, 1'b0, col_field}, 3'b010, 2'b10, 1'b0, write_id);
        ahb_expect(write_id, CHECK_OKAY, '0, "MAP_REGION");
        ahb_queue(1'b0, REG_MAP_CODE, '0, 3'b010, 2'b10, 1'b0, read_id);
        ahb_expect(read_id, CHECK_VALUE, expected, $sformatf("MAP_CODE of region (%0d, %0d)", r, c));
        ahb_wait(read_id);
    endtask

    task automatic do_check_map();
        for (int r = 0; r < map_rows; r++)
            for (int c = 0; c < map_cols; c++)
                check_region(r, c, map_valid ? {14'h0, 1'b0, 1'b1, 4'h0, map_code[r * MAX_COLS + c]} : 32'h0);
        if (map_rows < MAX_ROWS)
            check_region(map_rows, 0, 32'h0);
        if (map_cols < MAX_COLS)
            check_region(0, map_cols, 32'h0);
    endtask

    // Rows of aborted frames may still be in the spectrum engine, so REGIONS is polled.
    task automatic do_check_counters();
        logic [31:0] value;
        logic [31:0] expected_status;
        longint      start;

        expect_register(REG_FRAMES, {16'h0, expect_frames[15:0]});
        if (regions_known) begin
            start = edge_count;
            forever begin
                ahb_read(REG_REGIONS, value);
                if (value == expect_regions[31:0] || edge_count - start > 100000)
                    break;
                wait_cycles(50);
            end
            if (value !== expect_regions[31:0])
                fail($sformatf("REGIONS reads %0d, expected %0d", value, expect_regions[31:0]));
        end
        expect_register(REG_DROPPED, {expect_bad_lines[15:0], expect_dropped[15:0]});
        expect_register(REG_ABORTS, {16'h0, expect_aborts[15:0]});
        expect_register(REG_REPLACED, expect_replaced[31:0]);

        ahb_read(REG_STATUS, value);
        expected_status = {31'h0, map_valid};
        if (swaps_known)
            expected_status[1] = expect_swaps[0];
        else
            expected_status[1] = value[1];
        expected_status[14:8] = map_cols;
        expected_status[21:16] = map_rows;
        if (value !== expected_status)
            fail($sformatf("STATUS reads 0x%08h, expected 0x%08h", value, expected_status));
    endtask

    // After BIST the spectrum work that was cut off is unknown, so the count is taken from the design.
    task automatic do_resync_counters();
        logic [31:0] value;
        ahb_read(REG_REGIONS, value);
        expect_regions = value;
        regions_known = 1'b1;
        ahb_read(REG_STATUS, value);
        expect_swaps = value[1];
        swaps_known = 1'b1;
    endtask

    task automatic do_check_case_registers(input int slot);
        logic [11:0] address [5];
        logic [31:0] value;
        address = '{REG_FRAMES, REG_REGIONS, REG_DROPPED, REG_ABORTS, REG_STATUS};
        for (int i = 0; i < 5; i++) begin
            ahb_read(address[i], value);
            if (value !== case_regs[slot][i])
                fail($sformatf("register 0x%03h reads 0x%08h, case %s expects 0x%08h",
                               address[i], value, case_name[slot], case_regs[slot][i]));
        end
    endtask

    // Every call of a task is compiled in place by Verilator, so the longer
    // checks run in a process of their own and the runs only hand it a request.
    localparam int STEP_SYNC     = 0;
    localparam int STEP_MAP      = 1;
    localparam int STEP_COUNTERS = 2;
    localparam int STEP_RESYNC   = 3;
    localparam int STEP_CASE     = 4;

    int step_code = 0;
    int step_argument = 0;
    int steps_requested = 0;
    int steps_completed = 0;
    event step_request_event;
    event step_done_event;

    initial begin : check_server
        forever begin
            while (steps_requested == steps_completed)
                @(step_request_event);
            case (step_code)
                STEP_SYNC:     do_sync_state(step_argument);
                STEP_MAP:      do_check_map();
                STEP_COUNTERS: do_check_counters();
                STEP_RESYNC:   do_resync_counters();
                default:       do_check_case_registers(step_argument);
            endcase
            steps_completed = steps_completed + 1;
            -> step_done_event;
        end
    end

    task automatic run_check(input int code, input int argument);
        step_code = code;
        step_argument = argument;
        steps_requested = steps_requested + 1;
        -> step_request_event;
        while (steps_completed != steps_requested)
            @(step_done_event);
    endtask

    task automatic sync_state(input int timeout_cycles);
        run_check(STEP_SYNC, timeout_cycles);
    endtask

    task automatic check_map();
        run_check(STEP_MAP, 0);
    endtask

    task automatic check_counters();
        run_check(STEP_COUNTERS, 0);
    endtask

    task automatic resync_counters();
        run_check(STEP_RESYNC, 0);
    endtask

    task automatic check_case_registers(input int slot);
        run_check(STEP_CASE, slot);
    endtask

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    task automatic core_reset_pulse(input real low_ns);
        #(random_below(7000) / 1000.0 + 0.13);
        rst_n = 1'b0;
        #(low_ns + random_below(7000) / 1000.0);
        rst_n = 1'b1;
    endtask

    // The bus interface answers normally eight hclk cycles after the core leaves reset.
    task automatic core_reset(input real low_ns);
        core_reset_pulse(low_ns);
        repeat (9) @(posedge hclk);
        wait_cycles(1);
    endtask

    // The fabric releases hresetn just after an hclk edge.
    task automatic ahb_reset_release();
        @(posedge hclk);
        #(1.0);
        hresetn = 1'b1;
    endtask

    task automatic power_on();
        #(0.5);
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        core_reset_view();
        repeat (3) @(posedge clk);
        checks_on = 1'b1;
        repeat (5) @(posedge tck);
        #(7.3);
        trst_n = 1'b1;
        ahb_reset_release();
        #(3.1);
        rst_n = 1'b1;
        tap_leave_reset();
        wait_cycles(8);
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    // Polls REGIONS while the luma is still offered, for the mean region interval.
    bit  luma_finished = 1'b0;
    real window_start_ns;
    real window_end_ns;
    int  window_start_count;
    int  window_end_count;

    task automatic measure_regions();
        logic [31:0] value;
        window_start_count = -1;
        window_end_count = -1;
        while (!luma_finished) begin
            ahb_read(REG_REGIONS, value);
            if (luma_finished)
                break;
            if (window_start_count < 0 && value >= 1) begin
                window_start_count = value;
                window_start_ns = $realtime;
            end
            if (window_start_count >= 0) begin
                window_end_count = value;
                window_end_ns = $realtime;
            end
        end
    endtask

    task automatic run_workload();
        int  slot;
        real mean;

        load_case("workload_fence", slot);
        firmware_setup(case_cols[slot], case_rows[slot]);
        begin_case(slot);
        vec_ready_mode = READY_ALWAYS;
        stream_start(case_cols[slot], case_rows[slot], 0);
        luma_finished = 1'b0;
        fork
            begin
                send_beats(case_beat_base[slot], case_beats[slot], 0);
                luma_finished = 1'b1;
            end
            measure_regions();
        join
        sync_state(200000);
        stream_stop();
        wait_drained(2000);

        if (window_end_count - window_start_count < case_cols[slot]) begin
            fail($sformatf("the region window holds %0d regions, less than a full-width row",
                           window_end_count - window_start_count));
        end else begin
            mean = (window_end_ns - window_start_ns) / period_ns / (window_end_count - window_start_count);
            $display("FIGURE region_cycles %0d", round_nearest(mean));
            $display("FIGURE workload_start_ns %0d", round_nearest(window_start_ns));
            $display("FIGURE workload_end_ns %0d", round_nearest(window_end_ns));
            $display("regions %0d to %0d over %0.0f ns", window_start_count, window_end_count,
                     window_end_ns - window_start_ns);
        end

        check_map();
        check_counters();
        check_case_registers(slot);
        send_case_candidates(slot, 0);
        wait_drained(2000);
        check_counters();
    endtask

    task automatic run_constrainer();
        int slot;

        load_case("constrainer_grid", slot);
        set_geometry(case_cols[slot], case_rows[slot]);
        set_thresholds(enter_value, keep_value);
        begin_case(slot);
        send_beats(case_beat_base[slot], case_beats[slot], 0);
        sync_state(100000);
        check_map();
        check_case_registers(slot);

        // CONSTRAIN_EN still at its reset value
        vec_ready_mode = READY_ALWAYS;
        check_pass_through(case_cols[slot], case_rows[slot], 60);

        // CONSTRAIN_EN set under one candidate a cycle
        cand_stream_replacing = 1'b1;
        stream_start(case_cols[slot], case_rows[slot], 0);
        wait_cycles(50 + random_below(40));
        switch_on_under_traffic();
        wait_cycles(100);
        stream_stop();
        wait_drained(2000);
        switch_check = 1'b0;
        $display("CTRL write: %0d candidates accepted before its address phase passed unchanged, of those in flight %0d were constrained and %0d not",
                 switch_before, switch_in_flight_on, switch_in_flight_off);
        if (switch_before == 0 || !switch_first_seen)
            fail("bench: no candidate was accepted before the CTRL write or after it completed");

        // one candidate a cycle with the map otherwise idle
        vec_ready_mode = READY_ALWAYS;
        latency_max = 0;
        cand_stall_cycles = 0;
        latency_measure = 1'b1;
        send_case_candidates(slot, 0);
        wait_drained(1000);
        latency_measure = 1'b0;
        $display("FIGURE cand_latency_cycles %0d", latency_max);
        if (cand_stall_cycles != 0)
            fail($sformatf("cand_ready held off %0d candidates with vec_ready high and the map idle", cand_stall_cycles));

        // random handshakes, blocks inside and beyond the picture
        vec_ready_mode = READY_RANDOM;
        send_random_candidates(300, case_cols[slot] + 3, case_rows[slot] + 2, 30);
        vec_ready_mode = READY_BURSTS;
        send_random_candidates(300, case_cols[slot], case_rows[slot], 0);
        wait_drained(2000);

        // CONSTRAIN_EN off and on again under traffic
        stream_start(case_cols[slot], case_rows[slot], 10);
        wait_cycles(100);
        set_constrain_enable(1'b0);
        wait_cycles(200);
        set_constrain_enable(1'b1);
        wait_cycles(200);
        stream_stop();
        wait_drained(2000);
        check_counters();
    endtask

    // The write's address phase and completion are taken just after their hclk
    // edges, so edge_count then holds the last clk edge before each.
    task automatic switch_on_under_traffic();
        int id;
        constrain_enable = 1'b1;
        epoch_announce();
        ahb_queue(1'b1, REG_CTRL, 32'h1, 3'b010, 2'b10, 1'b0, id);
        ahb_expect(id, CHECK_OKAY, '0, "CTRL");
        switch_before = 0;
        switch_in_flight_on = 0;
        switch_in_flight_off = 0;
        switch_first_seen = 1'b0;
        switch_done_known = 1'b0;
        do begin
            @(posedge hclk);
            #(0.01);
        end while (data_id != id);
        switch_issue_edge = edge_count;
        switch_check = 1'b1;
        while (requests_finished <= id) begin
            @(posedge hclk);
            #(0.01);
        end
        switch_done_edge = edge_count;
        switch_done_known = 1'b1;
        epoch_confirm();
    endtask

    task automatic run_stalls();
        int slot;

        load_case("stalls_swap", slot);
        firmware_setup(case_cols[slot], case_rows[slot]);
        begin_case(slot);
        send_case_frames(slot, 0, 1, 0);
        sync_state(100000);
        check_map();

        // stalls while the next frames read the map for hysteresis and swap it
        vec_ready_mode = READY_BURSTS;
        stream_start(case_cols[slot], case_rows[slot], 0);
        outputs_across_changes = 0;
        send_case_frames(slot, 1, case_frames[slot] - 1, 0);
        sync_state(100000);
        stream_stop();
        vec_ready_mode = READY_RANDOM;
        wait_drained(4000);
        $display("%0d candidates were in flight while a map swap was due", outputs_across_changes);
        if (outputs_across_changes == 0)
            fail("bench: no candidate was in flight while a map swap was due");
        check_map();
        check_counters();
        check_case_registers(slot);

        vec_ready_mode = READY_BURSTS;
        send_case_candidates(slot, 0);
        wait_drained(4000);
        check_counters();
    endtask

    task automatic run_frames();
        int          small_slot;
        int          one;
        int          bars;
        int          tall;
        int          stale_differs;
        logic [11:0] kept [MAP_SIZE];
        logic [11:0] expected [MAP_SIZE];

        // one frame at a time from power-up contents
        load_case("frames_small", small_slot);
        firmware_setup(case_cols[small_slot], case_rows[small_slot]);
        begin_case(small_slot);
        for (int f = 0; f < case_frames[small_slot]; f++) begin
            send_case_frames(small_slot, f, 1, 10);
            sync_state(100000);
            check_map();
        end
        check_counters();
        check_case_registers(small_slot);
        vec_ready_mode = READY_RANDOM;
        send_case_candidates(small_slot, 20);
        wait_drained(2000);

        // bars of luma 100 and 160 next to flat grey, against the model
        core_reset(110.0);
        load_case("frames_one", one);
        load_case("bars_100_160", bars);
        load_case("frames_tall", tall);
        firmware_setup(case_cols[bars], case_rows[bars]);
        begin_case(bars);
        send_case_frames(bars, 0, case_frames[bars], 0);
        sync_state(100000);
        check_map();
        check_case_registers(bars);

        // back-to-back frames of one region, with the next geometry written during the last
        core_reset(110.0);
        firmware_setup(1, 1);
        begin_case(one);
        fork
            send_case_frames(one, 0, case_frames[one], 0);
            begin
                while (luma_index < case_sof(one, case_frames[one] - 1) + 8)
                    @(posedge clk);
                set_geometry(case_cols[bars], case_rows[bars]);
            end
        join
        sync_state(100000);
        check_map();
        check_counters();
        check_case_registers(one);
        vec_ready_mode = READY_BURSTS;
        send_case_candidates(one, 0);
        wait_drained(2000);

        // the bars follow without a reset, so region (0, 0) has a usable previous code
        begin_case(-1);
        fork
            send_case_frames(bars, 0, case_frames[bars], 0);
            begin
                while (luma_index < case_sof(bars, case_frames[bars] - 1) + 40)
                    @(posedge clk);
                set_geometry(case_cols[tall], case_rows[tall]);
            end
        join
        sync_state(100000);
        check_map();

        // 45 region rows, with the bars' map as the previous one
        send_case_frames(tall, 0, case_frames[tall], 0);
        sync_state(200000);
        check_map();
        check_counters();

        // Never-written previous map: fill both maps with confident codes,
        // reset the core, and check that the weaker frame only meets ENTER.
        core_reset(110.0);
        firmware_setup(case_cols[small_slot], case_rows[small_slot]);
        send_case_frames(small_slot, 0, 1, 0);
        send_case_frames(small_slot, 0, 1, 0);
        sync_state(100000);
        check_map();
        for (int i = 0; i < MAP_SIZE; i++)
            kept[i] = map_code[i];
        core_reset(110.0);
        firmware_setup(case_cols[small_slot], case_rows[small_slot]);
        send_case_frames(small_slot, 1, 1, 0);
        sync_state(100000);
        check_map();

        // The check only has teeth where the stale codes would change the result.
        for (int i = 0; i < MAP_SIZE; i++) begin
            expected[i] = map_code[i];
            map_code[i] = kept[i];
        end
        map_valid = 1'b1;
        reference_frame(case_sof(small_slot, 1), case_cols[small_slot], case_rows[small_slot]);
        stale_differs = 0;
        for (int r = 0; r < case_rows[small_slot]; r++)
            for (int c = 0; c < case_cols[small_slot]; c++)
                if (reference_code[r * MAX_COLS + c] !== expected[r * MAX_COLS + c])
                    stale_differs = stale_differs + 1;
        for (int i = 0; i < MAP_SIZE; i++)
            map_code[i] = expected[i];
        $display("regions whose code a stale previous map would change: %0d", stale_differs);
        if (stale_differs == 0)
            fail("bench: the stale map would change no code, so the never-written map went untested");
        check_counters();
    endtask

    task automatic run_sof();
        int slot;
        int segments;
        int frames_before;
        int first;
        int frame_beats;
        int next;

        load_case("sof_errors", slot);
        firmware_setup(case_cols[slot], case_rows[slot]);
        begin_case(slot);
        segments = 0;
        while (case_sof(slot, segments) < case_beat_base[slot] + case_beats[slot])
            segments = segments + 1;

        // Pause before every luma_sof and compare the map whenever a frame has completed.
        for (int k = 0; k < segments; k++) begin
            frames_before = expect_frames;
            send_case_frames(slot, k, 1, 5);
            sync_state(100000);
            if (expect_frames != frames_before)
                check_map();
            expect_register(REG_DROPPED, {expect_bad_lines[15:0], expect_dropped[15:0]});
            expect_register(REG_ABORTS, {16'h0, expect_aborts[15:0]});
        end
        if (expect_frames != case_frames[slot])
            fail($sformatf("the bench counted %0d complete frames in %s, the case %0d",
                           expect_frames, case_name[slot], case_frames[slot]));
        check_counters();
        check_case_registers(slot);
        vec_ready_mode = READY_RANDOM;
        send_case_candidates(slot, 10);
        wait_drained(2000);

        // A line without luma_eol followed at once by luma_sof, then a beat
        // in mid-frame that carries both luma_sof and luma_eol.
        first = case_sof(slot, 0);
        frame_beats = case_sof(slot, 1) - first;
        next = copy_beats(first, 21 * 4 * case_cols[slot], OWN_BEATS);
        beat_memory[next - 1][33] = 1'b0;
        next = copy_beats(first, frame_beats, next);
        next = copy_beats(first, 100, next);
        beat_memory[next] = {2'b00, 2'b11, random_word()};
        next = copy_beats(first, frame_beats, next + 1);
        begin_case(-1);
        send_beats(OWN_BEATS, next - OWN_BEATS, 5);
        sync_state(100000);
        check_map();
        check_counters();
    endtask

    task automatic run_edges();
        int grid;
        int small_slot;
        int large_slot;

        // Fill both maps with confident codes over 8 x 4 regions, so that
        // words beyond the smaller picture hold stale but confident codes.
        load_case("constrainer_grid", grid);
        load_case("edges_growth_small", small_slot);
        load_case("edges_growth_large", large_slot);
        firmware_setup(case_cols[grid], case_rows[grid]);
        send_case_frames(grid, 0, 1, 0);
        send_case_frames(grid, 0, 1, 0);
        sync_state(100000);
        core_reset(110.0);

        firmware_setup(case_cols[small_slot], case_rows[small_slot]);
        begin_case(small_slot);
        send_case_frames(small_slot, 0, case_frames[small_slot], 0);
        sync_state(100000);
        check_map();
        for (int r = 0; r < case_rows[large_slot]; r++)
            for (int c = 0; c < case_cols[large_slot]; c++)
                if (r >= map_rows || c >= map_cols)
                    check_region(r, c, 32'h0);
        check_case_registers(small_slot);
        vec_ready_mode = READY_BURSTS;
        send_case_candidates(small_slot, 0);
        wait_drained(2000);

        // The picture grows. Until its first frame completes, blocks beyond
        // the stored size must pass unchanged.
        set_geometry(case_cols[large_slot], case_rows[large_slot]);
        begin_case(large_slot);
        stream_start(case_cols[large_slot] + 2, case_rows[large_slot] + 2, 0);
        send_case_frames(large_slot, 0, case_frames[large_slot], 0);
        sync_state(100000);
        stream_stop();
        wait_drained(2000);
        check_map();
        check_counters();
        check_case_registers(large_slot);
        vec_ready_mode = READY_RANDOM;
        send_case_candidates(large_slot, 0);
        wait_drained(2000);
        check_counters();
    endtask

    function automatic int copy_beats(input int from, input int count, input int to);
        for (int i = 0; i < count; i++)
            beat_memory[to + i] = beat_memory[from + i];
        return to + count;
    endfunction

    // A line of the full 80-region width, with random luma
    function automatic void build_wide_lines(input int lines, input bit first_sof);
        for (int i = 0; i < lines * 320; i++)
            beat_memory[OWN_BEATS + i] = {2'b00, i % 320 == 319, first_sof && i == 0, random_word()};
    endfunction

    task automatic run_reset_core();
        int          slot;
        int          one;
        int          id;
        int          state;
        bit          error;
        logic [31:0] value;
        logic [31:0] written;
        logic [15:0] status;
        logic [3:0]  captured;
        bit          replied_ok;
        int          ended_error;
        int          ended_okay;
        longint      replaced_before;

        load_case("stalls_swap", slot);
        load_case("frames_one", one);
        firmware_setup(case_cols[slot], case_rows[slot]);
        begin_case(slot);
        send_case_frames(slot, 0, 1, 0);
        sync_state(100000);
        check_map();

        // BYPASS stays loaded through the core reset.
        tap_ir(IR_BYPASS, captured);

        // core reset in mid-frame, mid-candidates and mid-access
        vec_ready_mode = READY_BURSTS;
        stream_start(case_cols[slot], case_rows[slot], 0);
        build_wide_lines(2, 1'b1);
        start_case_frames(slot, 1, 1, 30);
        wait_cycles(300);
        ahb_queue(1'b1, REG_MAP_REGION, 32'h0000_0102, 3'b010, 2'b10, 1'b0, id);
        @(posedge hclk);
        @(posedge hclk);
        #(random_below(7000) / 1000.0 + 0.13);
        rst_n = 1'b0;
        ahb_wait(id);
        ahb_result(id, state, error, value);

        // accesses while the core is held in reset
        #(40.0);
        ahb_access(1'b0, REG_ID, '0, 3'b010, error, value);
        if (!error)
            fail("read of ID during a core reset did not get an ERROR response");
        ahb_access(1'b1, REG_CTRL, 32'h0, 3'b010, error, value);
        if (!error)
            fail("write to CTRL during a core reset did not get an ERROR response");
        luma_stop = 1'b1;
        wait_luma();
        luma_stop = 1'b0;
        #(200.0);

        // Release with a luma_sof beat, a candidate and an AHB write all
        // offered in the first cycle.
        luma_valid = 1'b1;
        {luma_eol, luma_sof, luma_data} = beat_memory[OWN_BEATS][33:0];
        luma_index = OWN_BEATS;
        #(random_below(7000) / 1000.0 + 0.21);
        fork
            send_beats(OWN_BEATS, 640, 0);
            begin
                rst_n = 1'b1;
                ahb_queue(1'b1, REG_MAP_REGION, 32'h0000_2A15, 3'b010, 2'b10, 1'b0, id);
                ahb_wait(id);
        ahb_result(id, state, error, value);
                replied_ok = !error;
            end
        join
        stream_stop();
        wait_drained(2000);

        // The write either took effect or got an ERROR response.
        ahb_read(REG_MAP_REGION, written);
        if (replied_ok && written !== 32'h0000_2A15)
            fail($sformatf("write accepted in the first cycle after a core reset was lost (MAP_REGION 0x%08h)", written));
        if (!replied_ok && written !== 32'h0)
            fail($sformatf("write refused in the first cycle after a core reset took effect (MAP_REGION 0x%08h)", written));
        expect_named(REG_ID, ID_VALUE, "ID after a core reset");
        expect_named(REG_CTRL, CTRL_RESET, "CTRL after a core reset with the constrainer on");
        expect_register(REG_GEOMETRY, GEOMETRY_RESET);
        expect_register(REG_ENTER, ENTER_RESET);
        expect_register(REG_KEEP, KEEP_RESET);
        expect_register(REG_STATUS, 32'h0);
        expect_register(REG_FRAMES, 32'h0);
        expect_register(REG_REGIONS, 32'h0);
        expect_register(REG_DROPPED, 32'h0);
        expect_register(REG_ABORTS, 32'h0);

        // The TAP kept BYPASS.
        expect_bypass();

        // The wide frame started by the first beat is cut short by the next
        // case. Its map must leave the candidates alone until CTRL is written.
        set_geometry(case_cols[one], case_rows[one]);
        set_thresholds(enter_value, keep_value);
        begin_case(one);
        send_case_frames(one, 0, case_frames[one], 0);
        sync_state(100000);
        check_map();
        check_counters();
        if (expect_aborts != 1)
            fail("bench: the frame started in the first cycle after reset was not counted");
        vec_ready_mode = READY_RANDOM;
        check_pass_through(case_cols[one], case_rows[one], 50);
        set_constrain_enable(1'b1);
        send_case_candidates(one, 0);
        wait_drained(2000);

        // Core reset in mid-traffic with the constrainer on, released just
        // after an hclk edge with reads of CTRL and ID waiting for the first
        // address phase. Then the candidates must pass unchanged again.
        vec_ready_mode = READY_BURSTS;
        replaced_before = expect_replaced;
        cand_stream_replacing = 1'b1;
        stream_start(case_cols[one], case_rows[one], 0);
        wait_cycles(200);
        if (expect_replaced == replaced_before)
            fail("bench: no candidate was replaced before the core reset, so the constrainer was not on");
        core_reset_first_reads();
        stream_stop();
        wait_drained(2000);
        expect_named(REG_CTRL, CTRL_RESET, "CTRL after a core reset in mid-traffic");
        set_geometry(case_cols[one], case_rows[one]);
        set_thresholds(enter_value, keep_value);
        begin_case(one);
        send_case_frames(one, 0, case_frames[one], 0);
        sync_state(100000);
        check_map();
        check_pass_through(case_cols[one], case_rows[one], 50);

        // Core reset at a point that moves through a read waiting on the
        // core, so that some resets fall on the cycles where the read's
        // answer and the reset cross to hclk together.
        ended_error = 0;
        ended_okay = 0;
        for (int i = 0; i < 40; i++) begin
            expect_register(REG_CTRL, {31'h0, constrain_enable});
            ahb_queue(1'b0, REG_ID, '0, 3'b010, 2'b10, 1'b0, id);
            while (data_id != id)
                @(posedge hclk);
            #(20.0 + i * 2.3);
            rst_n = 1'b0;
            ahb_wait(id);
            ahb_result(id, state, error, value);
            if (error)
                ended_error = ended_error + 1;
            else if (value !== ID_VALUE)
                fail($sformatf("read of ID ended with OKAY and 0x%08h as the core went into reset", value));
            else
                ended_okay = ended_okay + 1;
            #(110.0 + random_below(7000) / 1000.0);
            rst_n = 1'b1;
            repeat (9) @(posedge hclk);
        end
        if (ended_error == 0 || ended_okay == 0)
            fail($sformatf("bench: of the reads cut by a core reset %0d ended with ERROR and %0d with OKAY",
                           ended_error, ended_okay));

        // core reset during a BIST run
        mbist_start(14'h3FFF);
        wait_cycles(3000);
        core_reset(200.0);
        mbist_status(status);
        if (status[15:14] !== 2'b00)
            fail($sformatf("MBIST_STATUS 0x%04h after a core reset aborted a run, expected running and done clear", status));
        begin
            int waited;
            waited = 0;
            while (luma_ready !== 1'b1 && waited < 500) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (luma_ready !== 1'b1)
                fail("luma_ready stays low after a core reset aborted a BIST run");
        end
        set_geometry(case_cols[one], case_rows[one]);
        begin_case(one);
        send_case_frames(one, 0, case_frames[one], 10);
        sync_state(100000);
        check_map();
        check_counters();
    endtask

    // A read whose address phase comes eight hclk cycles or more after rst_n
    // rises must get OKAY. Before that it may get ERROR, but an OKAY must
    // carry the reset value.
    task automatic core_reset_first_reads();
        int          id [FIRST_READS];
        int          state;
        bit          error;
        logic [31:0] value;
        logic [31:0] expected;
        string       name;
        real         release_ns;
        real         cycles;
        real         first_okay;
        int          errors;

        #(random_below(7000) / 1000.0 + 0.13);
        rst_n = 1'b0;
        #(110.0 + random_below(7000) / 1000.0);
        @(posedge hclk);
        #(1.0);
        rst_n = 1'b1;
        release_ns = $realtime;
        for (int i = 0; i < FIRST_READS; i++)
            ahb_queue(1'b0, i % 2 == 0 ? REG_CTRL : REG_ID, '0, 3'b010, 2'b10, 1'b0, id[i]);
        ahb_wait(id[FIRST_READS - 1]);

        errors = 0;
        first_okay = -1.0;
        for (int i = 0; i < FIRST_READS; i++) begin
            name = i % 2 == 0 ? "CTRL" : "ID";
            expected = i % 2 == 0 ? CTRL_RESET : ID_VALUE;
            ahb_result(id[i], state, error, value);
            cycles = (req_phase_ns[id[i] % AHB_SLOTS] - release_ns) / HCLK_PERIOD;
            if (i == 0 && cycles > 1.0)
                fail($sformatf("bench: the first read after the core reset took its address phase %0.1f hclk cycles after rst_n rose", cycles));
            if (state != RESP_DONE) begin
                fail($sformatf("read of %s after the core reset was lost", name));
            end else if (error) begin
                errors = errors + 1;
                if (cycles >= 8.0)
                    fail($sformatf("read of %s with its address phase %0.1f hclk cycles after rst_n rose got ERROR, expected OKAY",
                                   name, cycles));
            end else begin
                if (first_okay < 0.0)
                    first_okay = cycles;
                if (value !== expected)
                    fail($sformatf("read of %s with its address phase %0.1f hclk cycles after rst_n rose returned 0x%08h, expected the reset value 0x%08h",
                                   name, cycles, value, expected));
            end
        end
        $display("reads from the first bus cycle after a core reset: %0d ERROR, the first OKAY %0.1f hclk cycles after rst_n rose",
                 errors, first_okay);
        if (first_okay < 0.0)
            fail("no read of CTRL or ID after the core reset ended with OKAY");
    endtask

    task automatic run_reset_ahb();
        int          slot;
        int          id;
        int          state;
        bit          error;
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] third;

        load_case("stalls_swap", slot);
        firmware_setup(case_cols[slot], case_rows[slot]);
        begin_case(slot);
        ahb_write(REG_MAP_REGION, 32'h0);
        old_value = 32'h0;

        vec_ready_mode = READY_BURSTS;
        stream_start(case_cols[slot], case_rows[slot], 20);
        start_case_frames(slot, 0, case_frames[slot], 60);

        for (int i = 0; i < 10; i++) begin
            // Reset in the data phase of a write, at a different point each time.
            new_value = ~old_value & 32'h0000_3F7F;
            ahb_queue(1'b1, REG_MAP_REGION, new_value, 3'b010, 2'b10, 1'b0, id);
            while (data_id != id)
                @(posedge hclk);
            #(1.5 + random_below(9000) / 1000.0 + i * 2.3);
            hresetn = 1'b0;
            repeat (11 + random_below(3)) @(posedge hclk);

            // The access after release is presented in the first cycle.
            if (i % 2 == 0) begin
                ahb_queue(1'b0, REG_MAP_REGION, '0, 3'b010, 2'b10, 1'b0, id);
                ahb_reset_release();
                ahb_wait(id);
        ahb_result(id, state, error, value);
                if (state != RESP_DONE || error)
                    fail("read in the first hclk cycle after an AHB reset did not complete with OKAY");
                else if (value !== old_value && value !== new_value)
                    fail($sformatf("MAP_REGION reads 0x%08h after an AHB reset in mid-write, expected 0x%08h or 0x%08h",
                                   value, old_value, new_value));
                else
                    old_value = value;
            end else begin
                third = (i * 32'h0000_0B13) & 32'h0000_3F7F;
                ahb_queue(1'b1, REG_MAP_REGION, third, 3'b010, 2'b10, 1'b0, id);
                ahb_reset_release();
                ahb_wait(id);
        ahb_result(id, state, error, value);
                if (state != RESP_DONE || error)
                    fail("write in the first hclk cycle after an AHB reset did not complete with OKAY");
                ahb_read(REG_MAP_REGION, value);
                if (value !== third)
                    fail($sformatf("write in the first hclk cycle after an AHB reset was lost (0x%08h, expected 0x%08h)",
                                   value, third));
                old_value = value;
            end
            wait_cycles(20 + random_below(40));
        end

        // the core ran on through every AHB reset
        wait_luma();
        sync_state(100000);
        stream_stop();
        wait_drained(3000);
        check_map();
        check_counters();
        check_case_registers(slot);
        expect_register(REG_CTRL, 32'h1);
        expect_register(REG_GEOMETRY, {18'h0, 6'(case_rows[slot]), 1'b0, 7'(case_cols[slot])});
        expect_register(REG_ENTER, ENTER_RESET);
        expect_register(REG_KEEP, KEEP_RESET);
        vec_ready_mode = READY_RANDOM;
        send_case_candidates(slot, 0);
        wait_drained(3000);
    endtask

    task automatic run_reset_tap();
        int          one;
        logic [31:0] value;
        logic [15:0] status;
        logic [63:0] shifted;
        int          waited;

        load_case("frames_one", one);
        firmware_setup(case_cols[one], case_rows[one]);
        ahb_write(REG_MAP_REGION, 32'h0000_0000);

        // TAP reset in the middle of a march
        mbist_start(14'h3FFF);
        waited = 0;
        do begin
            ahb_read(REG_STATUS, value);
            waited = waited + 1;
        end while (!value[2] && waited < 200);
        if (!value[2])
            fail("STATUS never showed BIST active after a run request");
        wait_cycles(2000);
        #(random_below(50000) / 1000.0);
        tms = 1'b1;
        trst_n = 1'b0;
        #(120.0 + random_below(9000) / 1000.0);
        trst_n = 1'b1;
        tap_instruction = IR_IDCODE;

        // 16 core cycles to functional use, then the ready register and the sample
        waited = 0;
        while ((luma_ready !== 1'b1 || cand_ready !== 1'b1) && waited < 18) begin
            @(posedge clk_sample);
            waited = waited + 1;
        end
        if (luma_ready !== 1'b1 || cand_ready !== 1'b1)
            fail("luma_ready or cand_ready not back within 16 core cycles of a TAP reset that aborted a BIST run");
        wait_cycles(20);
        bist_window = 1'b0;
        ahb_read(REG_STATUS, value);
        if (value[2] || value[0])
            fail($sformatf("STATUS 0x%08h after a TAP reset aborted a BIST run, expected BIST and MAP_VALID clear", value));

        tap_leave_reset();
        tap_dr(32, 64'h0, shifted, -1);
        if (shifted[31:0] !== IDCODE_VALUE)
            fail($sformatf("first DR scan after a TAP reset reads 0x%08h, expected IDCODE", shifted[31:0]));
        mbist_status(status);
        if (status[15])
            fail($sformatf("MBIST_STATUS 0x%04h still shows a run after a TAP reset", status));
        resync_counters();

        // the core registers kept their values
        expect_register(REG_GEOMETRY, 32'h0000_0101);
        expect_register(REG_CTRL, 32'h1);

        // then traffic
        begin_case(one);
        vec_ready_mode = READY_BURSTS;
        stream_start(3, 3, 0);
        send_case_frames(one, 0, case_frames[one], 20);
        sync_state(100000);
        stream_stop();
        wait_drained(2000);
        check_map();
        check_counters();
        send_case_candidates(one, 0);
        wait_drained(2000);

        // TAP reset while idle, with the register values held
        tap_ir(IR_BYPASS, status[3:0]);
        #(13.7);
        tms = 1'b1;
        trst_n = 1'b0;
        #(110.0);
        trst_n = 1'b1;
        tap_leave_reset();
        expect_idcode(-1);
        check_counters();
    endtask

    task automatic run_mbist();
        int          small_slot;
        int          one;
        logic [3:0]  captured;
        logic [15:0] status;
        logic [31:0] value;
        logic [31:0] code;
        logic [63:0] shifted;
        real         first_active_ns;
        real         last_active_ns;
        real         done_ns;
        bit          seen_running;
        bit          seen_active;
        int          polls;
        real         cycles;
        real         request_ns;
        bit          disturbed;

        // TAP instructions
        expect_idcode(-1);
        tap_ir(IR_BYPASS, captured);
        expect_bypass();
        tap_ir(4'b0101, captured);
        expect_bypass();
        tap_ir(IR_IDCODE, captured);
        expect_idcode(13);
        tap_ir(IR_BYPASS, captured);
        tap_reset_by_tms();
        tap_dr(32, 64'h0, shifted, -1);
        if (shifted[31:0] !== IDCODE_VALUE)
            fail($sformatf("DR scan after Test-Logic-Reset reads 0x%08h, expected IDCODE", shifted[31:0]));
        mbist_status(status);
        if (status !== 16'h0)
            fail($sformatf("MBIST_STATUS reads 0x%04h before any run, expected 0", status));

        // traffic, then a march of all fourteen macros in the middle of a frame
        load_case("frames_small", small_slot);
        load_case("frames_one", one);
        firmware_setup(case_cols[small_slot], case_rows[small_slot]);
        begin_case(small_slot);
        send_case_frames(small_slot, 0, 1, 0);
        sync_state(100000);
        check_map();

        vec_ready_mode = READY_BURSTS;
        stream_start(case_cols[small_slot], case_rows[small_slot], 0);
        start_case_frames(small_slot, 1, 1, 20);
        wait_cycles(300);

        // Entry waits for candidates held up behind vec_ready.
        vec_ready_mode = READY_HELD;
        luma_ready_rise_ns.delete();
        cand_ready_rise_ns.delete();
        mbist_start(14'h3FFF);
        wait_cycles(200);
        vec_ready_mode = READY_BURSTS;

        seen_active = 1'b0;
        seen_running = 1'b0;
        disturbed = 1'b0;
        polls = 0;
        do begin
            // A second START and Test-Logic-Reset through tms must both leave the run alone.
            if (seen_running && !disturbed && $realtime - bist_request_ns > 90000.0) begin
                disturbed = 1'b1;
                request_ns = bist_request_ns;
                mbist_start(14'h0001);
                bist_request_ns = request_ns;
                if (bist_captured !== 16'h3FFF)
                    fail($sformatf("MBIST_CTRL captured 0x%04h, expected the last mask 0x3FFF", bist_captured));
                tap_reset_by_tms();
            end
            // MAP_CODE is judged only when STATUS shows BIST both before and after it.
            ahb_read(REG_STATUS, value);
            if (value[2]) begin
                if (!seen_active)
                    first_active_ns = $realtime;
                seen_active = 1'b1;
                last_active_ns = $realtime;
                ahb_read(REG_MAP_CODE, code);
                ahb_read(REG_STATUS, value);
                if (value[2]) begin
                    last_active_ns = $realtime;
                    if (code !== 32'h0002_0000)
                        fail($sformatf("MAP_CODE reads 0x%08h while BIST owns the macros, expected 0x00020000", code));
                end
            end
            mbist_status(status);
            if (status[15])
                seen_running = 1'b1;
            polls = polls + 1;
        end while (!status[14] && polls < 1000);
        done_ns = $realtime;
        bist_finished();
        stream_stop();
        wait_luma();
        wait_drained(4000);
        if (!disturbed)
            fail("bench: the run ended before the second START could be tried");

        if (!status[14])
            fail("MBIST_STATUS never showed done");
        if (!seen_running || !seen_active)
            fail("MBIST_STATUS or STATUS never showed the run in progress");
        if (status[13:0] !== 14'h0)
            fail($sformatf("March C- failed on macros %b", status[13:0]));
        cycles = (done_ns - bist_request_ns) / period_ns;
        $display("march of all macros done within %0.0f cycles", cycles);
        if (cycles < MACROS * MARCH_CYCLES)
            fail($sformatf("the march of %0d macros ended after %0.0f cycles, less than %0d",
                           MACROS, cycles, MACROS * MARCH_CYCLES));
        foreach (luma_ready_rise_ns[i])
            if (luma_ready_rise_ns[i] > first_active_ns && luma_ready_rise_ns[i] < last_active_ns - 100.0)
                fail("luma_ready rose while BIST owned the macros");
        foreach (cand_ready_rise_ns[i])
            if (cand_ready_rise_ns[i] > first_active_ns && cand_ready_rise_ns[i] < last_active_ns - 100.0)
                fail("cand_ready rose while BIST owned the macros");

        ahb_read(REG_STATUS, value);
        if (value[2] || value[0])
            fail($sformatf("STATUS 0x%08h after BIST, expected BIST and MAP_VALID clear", value));
        resync_counters();
        check_counters();

        // function after the march
        set_geometry(case_cols[one], case_rows[one]);
        begin_case(one);
        send_case_frames(one, 0, case_frames[one], 0);
        sync_state(100000);
        check_map();
        check_counters();

        // two macros only
        mbist_start(14'h1008);
        do
            mbist_status(status);
        while (!status[14] && $realtime - bist_request_ns < 200000.0);
        cycles = ($realtime - bist_request_ns) / period_ns;
        bist_finished();
        $display("march of two macros done within %0.0f cycles", cycles);
        if (!status[14] || status[13:0] !== 14'h0)
            fail($sformatf("MBIST_STATUS 0x%04h after a march of two macros", status));
        if (cycles < 2 * MARCH_CYCLES || cycles > 3 * MARCH_CYCLES + 1000)
            fail($sformatf("the march of two macros took %0.0f cycles", cycles));
        resync_counters();
        begin_case(one);
        send_case_frames(one, 0, case_frames[one], 0);
        sync_state(100000);
        check_map();
        check_counters();

        // An empty mask still goes through entry and exit, which clears MAP_VALID.
        mbist_start(14'h0000);
        do
            mbist_status(status);
        while (!status[14] && $realtime - bist_request_ns < 20000.0);
        bist_finished();
        if (status !== 16'h4000)
            fail($sformatf("MBIST_STATUS 0x%04h after a run with an empty mask, expected 0x4000", status));
        resync_counters();
        check_counters();

        // One macro of every pair in each run, so each collar flags both of
        // its macros once. Every macro has been read by the marches above,
        // because one never read since power-up would give unknown data.
        march_in_test_mode(14'h15A5);
        march_in_test_mode(14'h2A5A);
        resync_counters();
        begin_case(one);
        send_case_frames(one, 0, case_frames[one], 0);
        sync_state(100000);
        check_map();
        check_counters();
    endtask

    task automatic run_registers();
        int          one;
        int          id;
        int          busy_id;
        int          state;
        bit          error;
        logic [31:0] value;
        logic [11:0] unmapped [6];

        // reset values
        expect_named(REG_ID, ID_VALUE, "ID at reset");
        expect_named(REG_CTRL, CTRL_RESET, "CTRL at reset");
        expect_register(REG_GEOMETRY, GEOMETRY_RESET);
        expect_register(REG_ENTER, ENTER_RESET);
        expect_register(REG_KEEP, KEEP_RESET);
        expect_register(REG_STATUS, 32'h0);
        expect_register(REG_FRAMES, 32'h0);
        expect_register(REG_REGIONS, 32'h0);
        expect_register(REG_DROPPED, 32'h0);
        expect_register(REG_ABORTS, 32'h0);
        expect_register(REG_MAP_REGION, 32'h0);
        expect_register(REG_MAP_CODE, 32'h0);
        expect_register(REG_REPLACED, 32'h0);

        // fields and clamping
        ahb_write(REG_CTRL, 32'hFFFF_FFFE);
        expect_register(REG_CTRL, 32'h0);
        ahb_write(REG_CTRL, 32'hFFFF_FFFF);
        expect_register(REG_CTRL, 32'h1);
        ahb_write(REG_GEOMETRY, 32'h0000_0000);
        expect_register(REG_GEOMETRY, 32'h0000_0101);
        ahb_write(REG_GEOMETRY, 32'hFFFF_FFFF);
        expect_register(REG_GEOMETRY, GEOMETRY_RESET);
        ahb_write(REG_GEOMETRY, 32'h0000_2E51);
        expect_register(REG_GEOMETRY, GEOMETRY_RESET);
        ahb_write(REG_GEOMETRY, 32'h0000_2D50);
        expect_register(REG_GEOMETRY, GEOMETRY_RESET);
        ahb_write(REG_GEOMETRY, 32'h0000_0A05);
        expect_register(REG_GEOMETRY, 32'h0000_0A05);
        ahb_write(REG_ENTER, 32'hFFFF_FFFF);
        expect_register(REG_ENTER, 32'h000F_FFFF);
        ahb_write(REG_ENTER, 32'h0005_A5C3);
        expect_register(REG_ENTER, 32'h0005_A5C3);
        ahb_write(REG_KEEP, 32'hFFFF_FFFF);
        expect_register(REG_KEEP, 32'h000F_FFFF);
        ahb_write(REG_KEEP, 32'h000A_5A3C);
        expect_register(REG_KEEP, 32'h000A_5A3C);
        ahb_write(REG_MAP_REGION, 32'hFFFF_FFFF);
        expect_register(REG_MAP_REGION, 32'h0000_3F7F);
        ahb_write(REG_MAP_REGION, 32'h0000_1542);
        expect_register(REG_MAP_REGION, 32'h0000_1542);
        expect_register(REG_MAP_CODE, 32'h0);

        // read-only registers ignore writes
        ahb_write(REG_ID, 32'h0);
        ahb_write(REG_STATUS, 32'hFFFF_FFFF);
        ahb_write(REG_FRAMES, 32'hFFFF_FFFF);
        ahb_write(REG_REGIONS, 32'hFFFF_FFFF);
        ahb_write(REG_DROPPED, 32'hFFFF_FFFF);
        ahb_write(REG_ABORTS, 32'hFFFF_FFFF);
        ahb_write(REG_MAP_CODE, 32'hFFFF_FFFF);
        ahb_write(REG_REPLACED, 32'hFFFF_FFFF);
        expect_register(REG_ID, ID_VALUE);
        expect_register(REG_STATUS, 32'h0);
        expect_register(REG_FRAMES, 32'h0);
        expect_register(REG_REGIONS, 32'h0);
        expect_register(REG_DROPPED, 32'h0);
        expect_register(REG_ABORTS, 32'h0);
        expect_register(REG_MAP_CODE, 32'h0);
        expect_register(REG_REPLACED, 32'h0);

        // unmapped addresses read 0 and ignore writes
        unmapped = '{12'h034, 12'h038, 12'h03C, 12'h100, 12'h800, 12'hFFC};
        foreach (unmapped[i]) begin
            ahb_write(unmapped[i], 32'hFFFF_FFFF);
            expect_register(unmapped[i], 32'h0);
        end
        expect_register(REG_CTRL, 32'h1);
        expect_register(REG_GEOMETRY, 32'h0000_0A05);
        expect_register(REG_ENTER, 32'h0005_A5C3);
        expect_register(REG_KEEP, 32'h000A_5A3C);
        expect_register(REG_MAP_REGION, 32'h0000_1542);

        // sizes other than a word get the two-cycle ERROR and change nothing
        for (int size = 0; size < 8; size++) begin
            if (size != 2) begin
                ahb_access(1'b1, REG_CTRL, 32'h0, 3'(size), error, value);
                if (!error)
                    fail($sformatf("write with hsize %0d got OKAY", size));
                ahb_access(1'b0, REG_ENTER, 32'h0, 3'(size), error, value);
                if (!error)
                    fail($sformatf("read with hsize %0d got OKAY", size));
            end
        end
        expect_register(REG_CTRL, 32'h1);

        // IDLE transfers with hsel, and transfers to another slave, change nothing
        ahb_queue(1'b1, REG_CTRL, 32'h0, 3'b010, 2'b00, 1'b0, id);
        ahb_wait(id);
        ahb_result(id, state, error, value);
        if (error || resp_waits[id % AHB_SLOTS] != 0)
            fail("IDLE transfer did not get a zero-wait OKAY");
        for (int i = 0; i < 6; i++)
            ahb_queue(1'b1, REG_CTRL, 32'h0, 3'b010, 2'b10, 1'b1, id);
        ahb_queue(1'b0, REG_CTRL, 32'h0, 3'b010, 2'b10, 1'b0, id);
        ahb_wait(id);
        ahb_result(id, state, error, value);
        if (error || value !== 32'h1)
            fail($sformatf("CTRL reads 0x%08h after writes to another slave", value));

        // a BUSY inside an undefined-length burst gets a zero-wait OKAY
        ahb_queue(1'b0, REG_CTRL, 32'h0, 3'b010, 2'b10, 1'b0, id);
        ahb_expect(id, CHECK_VALUE, 32'h1, "");
        ahb_queue(1'b0, REG_GEOMETRY, 32'h0, 3'b010, 2'b01, 1'b0, id);
        busy_id = id;
        ahb_queue(1'b0, REG_GEOMETRY, 32'h0, 3'b010, 2'b11, 1'b0, id);
        ahb_expect(id, CHECK_VALUE, 32'h0000_0A05, "GEOMETRY after BUSY");
        ahb_wait(id);
        ahb_result(busy_id, state, error, value);
        if (error || resp_waits[busy_id % AHB_SLOTS] != 0)
            fail("BUSY transfer did not get a zero-wait OKAY");

        // back-to-back accesses meet on one address in order
        for (int i = 0; i < 4; i++) begin
            ahb_queue(1'b1, REG_GEOMETRY, 32'h0000_0100 * (i + 2) + i + 3, 3'b010, 2'b10, 1'b0, id);
            ahb_queue(1'b1, REG_ENTER, 32'h0000_1000 * i, 3'b010, 2'b10, 1'b1, id);
            ahb_queue(1'b0, REG_GEOMETRY, 32'h0, 3'b010, 2'b10, 1'b0, id);
            ahb_wait(id);
        ahb_result(id, state, error, value);
            if (error || value !== 32'h0000_0100 * (i + 2) + i + 3)
                fail($sformatf("GEOMETRY read right after its write gives 0x%08h", value));
        end

        // Every access gets the ERROR response while the core is in reset.
        #(3.3);
        rst_n = 1'b0;
        repeat (5) @(posedge hclk);
        ahb_access(1'b1, REG_CTRL, 32'h0, 3'b010, error, value);
        if (!error)
            fail("write during a core reset got OKAY");
        ahb_access(1'b0, REG_ID, 32'h0, 3'b010, error, value);
        if (!error)
            fail("read during a core reset got OKAY");
        ahb_access(1'b1, REG_MAP_REGION, 32'h7F, 3'b000, error, value);
        if (!error)
            fail("byte write during a core reset got OKAY");
        #(7.7);
        rst_n = 1'b1;
        repeat (9) @(posedge hclk);
        expect_named(REG_CTRL, CTRL_RESET, "CTRL after a core reset");
        expect_register(REG_GEOMETRY, GEOMETRY_RESET);
        expect_register(REG_MAP_REGION, 32'h0);

        // counters, STATUS and REPLACED after a small case
        load_case("frames_one", one);
        firmware_setup(case_cols[one], case_rows[one]);
        begin_case(one);
        send_case_frames(one, 0, case_frames[one], 0);
        sync_state(100000);
        check_map();
        check_counters();
        check_case_registers(one);
        vec_ready_mode = READY_RANDOM;
        send_case_candidates(one, 0);
        wait_drained(2000);
        check_counters();
        if (expect_replaced == 0)
            fail("bench: no candidate of the case was replaced, so REPLACED went untested");
    endtask

    // ------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------

    initial begin : main
        string       test_name;
        int          seed;

        if ($value$plusargs("seed=%d", seed))
            random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        build_tables();
        power_on();

        case (test_name)
            "workload":    run_workload();
            "constrainer": run_constrainer();
            "stalls":      run_stalls();
            "frames":      run_frames();
            "sof":         run_sof();
            "edges":       run_edges();
            "reset_core":  run_reset_core();
            "reset_ahb":   run_reset_ahb();
            "reset_tap":   run_reset_tap();
            "mbist":       run_mbist();
            "registers":   run_registers();
            default:       fail($sformatf("unknown run '%s'", test_name));
        endcase

        if (reference_mismatches > 0)
            $display("the bench's own reference disagreed with the case files %0d times", reference_mismatches);
        $display("%0d candidates checked", outputs_seen);
        finish_bench();
    end

    // Watchdog
    initial begin : watchdog
        #(6_000_000.0);
        fail("watchdog: the run did not end within 6 ms of simulated time");
        finish_bench();
    end

endmodule
