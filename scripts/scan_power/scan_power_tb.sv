// Scan shift and capture of pdc at 25 MHz, for the power of scan
`timescale 1ns/1ps

module scan_power_tb;

    // Tester cycle
    // Inputs change at 5 ns, outputs are strobed at 15 ns, and a pulsed clock
    // rises at 20 ns and falls when the next cycle starts.
    localparam real PERIOD      = 40.0;
    localparam real INPUT_TIME  = 5.0;
    localparam real STROBE_TIME = 15.0;
    localparam real PULSE_TIME  = 20.0;

    // Capture word, bit 0 first as the pattern file gives it
    localparam int INPUTS       = 300;
    localparam int IN_RST_N     = 0;
    localparam int IN_HRESETN   = 231;
    localparam int IN_TRST_N    = 284;
    localparam int IN_TEST_MODE = 287;
    localparam int IN_SCAN_EN   = 288;
    localparam int IN_CLOCKS    = 297;

    localparam int CHAINS      = 8;
    localparam int PATTERNS    = 32;
    localparam int MAX_CYCLES  = 1024;
    localparam int DEPTH       = 1 + PATTERNS * (1 + MAX_CYCLES) + 1;
    localparam int HEADER_BITS = 48 + 16 * CHAINS;
    localparam int REPORTS     = 20;

    // Ports
    logic         clk = 1'b0;
    logic         hclk = 1'b0;
    logic         tck = 1'b0;
    logic         rst_n = 1'b0;
    logic         luma_valid = 1'b0;
    logic [31:0]  luma_data = '0;
    logic         luma_sof = 1'b0;
    logic         luma_eol = 1'b0;
    logic         cand_valid = 1'b0;
    logic [20:0]  cand_vector = '0;
    logic [20:0]  cand_pred = '0;
    logic [14:0]  cand_block = '0;
    logic         vec_ready = 1'b0;
    logic [135:0] pass_in = '0;
    logic         hresetn = 1'b0;
    logic         hsel = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = '0;
    logic         hwrite = 1'b0;
    logic [2:0]   hsize = '0;
    logic         hready = 1'b0;
    logic [31:0]  hwdata = '0;
    logic         trst_n = 1'b0;
    logic         tms = 1'b0;
    logic         tdi = 1'b0;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;

    wire          luma_ready;
    wire          cand_ready;
    wire          vec_valid;
    wire [20:0]   vec_vector;
    wire [14:0]   vec_block;
    wire          vec_replaced;
    wire [135:0]  pass_out;
    wire          hreadyout;
    wire          hresp;
    wire [31:0]   hrdata;
    wire          tdo;
    wire [7:0]    scan_out;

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
    int     errors = 0;
    longint compares = 0;
    longint mismatches = 0;
    bit     compare_on = 1'b1;

    function automatic void fail(input string message);
        errors = errors + 1;
        $display("%0.1f ns ERROR %s", $realtime, message);
    endfunction

    function automatic void compare(input logic [7:0] seen, input logic [7:0] expected, input logic [7:0] mask,
                                    input string where);
        if (!compare_on) begin
            if (seen !== 8'h00)
                fail($sformatf("%s: scan_out is %b, where the RTL ties it low", where, seen));
            return;
        end
        for (int k = 0; k < CHAINS; k++)
            if (mask[k]) begin
                compares = compares + 1;
                if (seen[k] !== expected[k]) begin
                    mismatches = mismatches + 1;
                    if (mismatches <= REPORTS)
                        $display("%0.1f ns %s: scan_out[%0d] is %b, expected %b", $realtime, where, k, seen[k],
                                 expected[k]);
                end
            end
    endfunction

    function automatic int ns_up(input real value);
        return int'($ceil(value));
    endfunction

    function automatic int ns_down(input real value);
        return int'($floor(value));
    endfunction

    // Tester
    logic [INPUTS-1:0] held;

    function automatic void apply(input logic [INPUTS-1:0] word);
        {scan_in, scan_en, test_mode, tdi, tms, trst_n, hwdata, hready, hsize, hwrite, htrans, haddr, hsel,
         hresetn, pass_in, vec_ready, cand_block, cand_pred, cand_vector, cand_valid, luma_eol, luma_sof,
         luma_data, luma_valid, rst_n} = word[IN_CLOCKS-1:0];
    endfunction

    // Every other input keeps its value from the last capture, as a tester holds it.
    task automatic shift_cycle(input logic [7:0] load, output logic [7:0] seen);
        logic [INPUTS-1:0] word;

        word = held;
        word[IN_SCAN_EN] = 1'b1;
        word[IN_TEST_MODE] = 1'b1;
        word[IN_RST_N] = 1'b1;
        word[IN_HRESETN] = 1'b1;
        word[IN_TRST_N] = 1'b1;
        word[IN_CLOCKS-1-:8] = load;
        #(INPUT_TIME);
        apply(word);
        #(STROBE_TIME - INPUT_TIME);
        seen = scan_out;
        #(PULSE_TIME - STROBE_TIME);
        {clk, hclk, tck} = 3'b111;
        #(PERIOD - PULSE_TIME);
        {clk, hclk, tck} = 3'b000;
    endtask

    task automatic capture_cycle(input logic [INPUTS-1:0] word);
        held = word;
        #(INPUT_TIME);
        apply(word);
        #(PULSE_TIME - INPUT_TIME);
        {tck, hclk, clk} = word[IN_CLOCKS+:3];
        #(PERIOD - PULSE_TIME);
        {clk, hclk, tck} = 3'b000;
    endtask

    // Scan loads
    logic [INPUTS-1:0] words [DEPTH];
    int                length [CHAINS];
    int                patterns;
    int                cycles;
    int                first;

    function automatic bit read_loads(input string path);
        int file;
        int last;
        int base;
        int longest;
        int shortest;

        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("%s can't be read", path));
            return 1'b0;
        end
        $fclose(file);
        foreach (words[i])
            words[i] = '1;
        $readmemh(path, words);

        patterns = int'(words[0][47:32]);
        cycles = int'(words[0][31:16]);
        first = int'(words[0][15:0]);
        longest = 0;
        shortest = MAX_CYCLES;
        for (int k = 0; k < CHAINS; k++) begin
            length[k] = int'(words[0][48 + 16 * k +: 16]);
            if (length[k] > longest)
                longest = length[k];
            if (length[k] < shortest)
                shortest = length[k];
        end
        if (words[0] === '1 || words[0][INPUTS-1:HEADER_BITS] !== '0 || patterns != PATTERNS
            || cycles < 1 || cycles > MAX_CYCLES || longest != cycles || shortest < 1) begin
            fail($sformatf("%s is missing or its header (%0d patterns of %0d cycles, chains of %0d to %0d flops) is not one of %0d patterns",
                           path, patterns, cycles, shortest, longest, PATTERNS));
            return 1'b0;
        end
        last = patterns * (1 + cycles);
        if (words[last] === '1 || words[last + 1] !== '1) begin
            fail($sformatf("%s does not hold exactly %0d patterns of %0d shift cycles", path, patterns, cycles));
            return 1'b0;
        end
        for (int p = 0; p < patterns; p++) begin
            base = 1 + p * (1 + cycles);
            if (words[base][IN_CLOCKS+:3] !== 3'b111 || words[base][IN_SCAN_EN] !== 1'b0
                || words[base][IN_TEST_MODE] !== 1'b1) begin
                fail($sformatf("%s: word %0d is not the capture inputs of pattern %0d", path, base, first + p));
                return 1'b0;
            end
            for (int c = 1; c <= cycles; c++)
                if (words[base + c][INPUTS-1:24] !== '0) begin
                    fail($sformatf("%s: word %0d is not a shift cycle of pattern %0d", path, base + c, first + p));
                    return 1'b0;
                end
        end
        return 1'b1;
    endfunction

    // Main
    string       path;
    int          base;
    logic [7:0]  seen;
    logic [23:0] unload;
    logic        bit_in;
    logic [7:0]  expected;
    real         scan_start_ns;
    real         scan_end_ns;
    real         flush_start_ns;
    real         flush_end_ns;

    initial begin
        if (!$value$plusargs("scan_loads=%s", path))
            path = "tests/cases/scan_loads.hex";
        // The RTL has no chains and ties scan_out low, so +rtl checks that instead of the unloads.
        compare_on = !$test$plusargs("rtl");

        if (read_loads(path)) begin
            // Test setup: test_mode and the resets high, every other input low, no pulse
            held = '0;
            held[IN_RST_N] = 1'b1;
            held[IN_HRESETN] = 1'b1;
            held[IN_TRST_N] = 1'b1;
            held[IN_TEST_MODE] = 1'b1;
            #(INPUT_TIME);
            apply(held);
            #(PERIOD - INPUT_TIME);

            // Load p while unloading p - 1, then capture p
            for (int p = 0; p < patterns; p++) begin
                base = 1 + p * (1 + cycles);
                if (p == 1)
                    scan_start_ns = $realtime;
                for (int c = 0; c < cycles; c++) begin
                    shift_cycle(words[base + 1 + c][7:0], seen);
                    if (p > 0) begin
                        unload = words[base - cycles + c][23:0];
                        compare(seen, unload[15:8], unload[23:16],
                                $sformatf("pattern %0d unload cycle %0d", first + p - 1, c));
                    end
                end
                capture_cycle(words[base]);
            end
            scan_end_ns = $realtime;

            // Flush: the last unload shifts in alternating data, which then
            // goes through the full chains once more. Every flop toggles in
            // every cycle of that second pass, which is the flush window.
            base = 1 + patterns * (1 + cycles);
            for (int c = 0; c < cycles; c++) begin
                bit_in = c % 2;
                shift_cycle({CHAINS{bit_in}}, seen);
                unload = words[base - cycles + c][23:0];
                compare(seen, unload[15:8], unload[23:16],
                        $sformatf("pattern %0d unload cycle %0d", first + patterns - 1, c));
            end
            flush_start_ns = $realtime;
            for (int c = 0; c < cycles; c++) begin
                bit_in = (cycles + c) % 2;
                for (int k = 0; k < CHAINS; k++)
                    expected[k] = (cycles + c - length[k]) % 2;
                shift_cycle({CHAINS{bit_in}}, seen);
                compare(seen, expected, 8'hFF, $sformatf("flush unload cycle %0d", c));
            end
            flush_end_ns = $realtime;

            if (compare_on) begin
                $display("unloads of patterns %0d to %0d and the flush: %0d compares, %0d mismatches", first,
                         first + patterns - 1, compares, mismatches);
                if (compares == 0)
                    fail("no scan_out bit was compared");
                if (mismatches > 0)
                    fail($sformatf("%0d of %0d scan_out compares differ from the expected unload", mismatches,
                                   compares));
            end else begin
                $display("+rtl: scan_out checked low in every shift cycle, unloads not compared");
            end
            $display("FIGURE scan_start_ns %0d", ns_up(scan_start_ns));
            $display("FIGURE scan_end_ns %0d", ns_down(scan_end_ns));
            $display("FIGURE flush_start_ns %0d", ns_up(flush_start_ns));
            $display("FIGURE flush_end_ns %0d", ns_down(flush_end_ns));
        end

        $display("%0.1f ns bench finished with %0d errors", $realtime, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
