// Scan shift through every chain of the pdc netlist
`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_CYCLES = 8192;
    localparam real HALF_PERIOD = 20.0;

    // Ports
    reg          clock = 1'b0;
    reg          test_mode = 1'b1;
    reg          scan_en = 1'b1;
    reg  [7:0]   scan_in = 8'd0;
    wire [7:0]   scan_out;

    wire         luma_ready;
    wire         cand_ready;
    wire         vec_valid;
    wire [20:0]  vec_vector;
    wire [14:0]  vec_block;
    wire         vec_replaced;
    wire [135:0] pass_out;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire         tdo;

    pdc dut (
        .clk          (clock),
        .rst_n        (1'b1),
        .luma_valid   (1'b0),
        .luma_ready   (luma_ready),
        .luma_data    (32'd0),
        .luma_sof     (1'b0),
        .luma_eol     (1'b0),
        .cand_valid   (1'b0),
        .cand_ready   (cand_ready),
        .cand_vector  (21'd0),
        .cand_pred    (21'd0),
        .cand_block   (15'd0),
        .vec_valid    (vec_valid),
        .vec_ready    (1'b1),
        .vec_vector   (vec_vector),
        .vec_block    (vec_block),
        .vec_replaced (vec_replaced),
        .pass_in      (136'd0),
        .pass_out     (pass_out),
        .hclk         (clock),
        .hresetn      (1'b1),
        .hsel         (1'b0),
        .haddr        (12'd0),
        .htrans       (2'd0),
        .hwrite       (1'b0),
        .hsize        (3'd2),
        .hready       (1'b1),
        .hwdata       (32'd0),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata),
        .tck          (clock),
        .trst_n       (1'b1),
        .tms          (1'b1),
        .tdi          (1'b0),
        .tdo          (tdo),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Clocks
    // One 25 MHz clock drives clk, hclk and tck, so the three shift in phase.
    always #(HALF_PERIOD) clock = ~clock;

    // Chain lengths
    integer length [0:CHAINS-1];
    integer longest;
    integer cycles;
    integer chain;

    // Pattern
    // Each chain gets its own xorshift sequence, so a chain that is shorted to its neighbour or
    // shifted by a cycle can't match by chance.
    reg [CHAINS-1:0] sent [0:MAX_CYCLES-1];
    reg [CHAINS-1:0] seen [0:MAX_CYCLES-1];
    reg [31:0] state [0:CHAINS-1];

    function [31:0] next_state(input [31:0] value);
        reg [31:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 17);
            next_state = mixed ^ (mixed << 5);
        end
    endfunction

    // Shift
    // Cycle t samples scan_out 15 ns before its rising edge, which is after the falling edge of the
    // previous cycle, and then sets scan_in for that edge.
    integer cycle;
    integer delay;
    integer found;
    integer errors;
    integer unknown;
    reg matched;

    initial begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]) || length[chain] < 1) begin
                $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
                $fatal(1);
            end
            if (length[chain] > longest)
                longest = length[chain];
        end
        cycles = 2 * longest + 32;
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: chains of %0d flops are longer than the bench holds", longest);
            $fatal(1);
        end

        errors = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
            state[chain] = 32'h9E3779B9 * (chain + 1);

        #(HALF_PERIOD / 4);
        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            seen[cycle] = scan_out;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                state[chain] = next_state(state[chain]);
                sent[cycle][chain] = state[chain][31];
            end
            scan_in = sent[cycle];
            #(2 * HALF_PERIOD);
        end

        // Judgement
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            unknown = 0;
            matched = 1'b1;
            for (cycle = length[chain]; cycle < cycles; cycle = cycle + 1) begin
                if (seen[cycle][chain] !== 1'b0 && seen[cycle][chain] !== 1'b1)
                    unknown = unknown + 1;
                if (seen[cycle][chain] !== sent[cycle - length[chain]][chain])
                    matched = 1'b0;
            end
            if (matched) begin
                $display("chain %0d: %0d flops, pattern out after %0d cycles", chain, length[chain], length[chain]);
            end else begin
                found = -1;
                for (delay = 1; delay < cycles - 32 && found < 0; delay = delay + 1) begin
                    matched = 1'b1;
                    for (cycle = delay; cycle < cycles && matched; cycle = cycle + 1)
                        if (seen[cycle][chain] !== sent[cycle - delay][chain])
                            matched = 1'b0;
                    if (matched)
                        found = delay;
                end
                if (found > 0)
                    $display("chain %0d: %0d flops listed, but the pattern came out after %0d cycles", chain, length[chain], found);
                else
                    $display("chain %0d: %0d flops listed, and the pattern never came out (%0d unknown bits at scan_out[%0d])",
                             chain, length[chain], unknown, chain);
                errors = errors + 1;
            end
        end

        if (errors == 0) begin
            $display("SCAN SHIFT PASS: %0d chains, %0d cycles at 25 MHz", CHAINS, cycles);
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
            $error("scan shift failed");
        end
        $finish;
    end

endmodule
