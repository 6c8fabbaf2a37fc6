// Control outputs of pdc known through and after reset, in four states
`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_HALF = 3.75;
    localparam real HCLK_HALF = 5.0;
    localparam real TCK_HALF = 25.0;
    localparam HOLD_NS = 400;
    localparam AFTER_CYCLES = 200;

    // Clocks
    // The three clocks start at unrelated phases, as they are asynchronous.
    reg clk = 1'b0;
    reg hclk = 1'b0;
    reg tck = 1'b0;

    initial begin
        #1.3;
        forever #(CLK_HALF) clk = ~clk;
    end

    initial begin
        #3.1;
        forever #(HCLK_HALF) hclk = ~hclk;
    end

    initial begin
        #11.7;
        forever #(TCK_HALF) tck = ~tck;
    end

    // Inputs
    // Every input is driven from time zero. Valids and selects stay idle, and the payloads change
    // every cycle of their clock, so that no output can depend on them.
    reg          rst_n = 1'b0;
    reg          hresetn = 1'b0;
    reg          trst_n = 1'b0;
    reg          luma_valid = 1'b0;
    reg  [31:0]  luma_data = 32'd0;
    reg          luma_sof = 1'b0;
    reg          luma_eol = 1'b0;
    reg          cand_valid = 1'b0;
    reg  [20:0]  cand_vector = 21'd0;
    reg  [20:0]  cand_pred = 21'd0;
    reg  [14:0]  cand_block = 15'd0;
    reg          vec_ready = 1'b1;
    reg  [135:0] pass_in = 136'd0;
    reg          hsel = 1'b0;
    reg  [11:0]  haddr = 12'd0;
    reg  [1:0]   htrans = 2'd0;
    reg          hwrite = 1'b0;
    reg  [2:0]   hsize = 3'd2;
    reg          hready = 1'b1;
    reg  [31:0]  hwdata = 32'd0;
    reg          tms = 1'b1;
    reg          tdi = 1'b0;
    reg          test_mode = 1'b0;
    reg          scan_en = 1'b0;
    reg  [7:0]   scan_in = 8'd0;

    always @(posedge clk) begin
        luma_data <= $urandom;
        luma_sof <= $urandom;
        luma_eol <= $urandom;
        cand_vector <= $urandom;
        cand_pred <= $urandom;
        cand_block <= $urandom;
        pass_in <= {$urandom, $urandom, $urandom, $urandom, $urandom};
        scan_in <= $urandom;
    end

    always @(posedge hclk) begin
        haddr <= $urandom;
        hwrite <= $urandom;
        hwdata <= $urandom;
    end

    always @(posedge tck)
        tdi <= $urandom;

    // Outputs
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
    wire [7:0]   scan_out;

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

    // Checks
    // Each output is sampled at the edge of its clock opposite to the one that moves it. Sampling
    // starts halfway through reset, once the asynchronous assertion has reached every register.
    reg checking = 1'b0;
    integer samples = 0;
    integer errors = 0;

    task automatic expect_known(input string name, input logic value);
        samples = samples + 1;
        if ($isunknown(value)) begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0.1f ns: %s is %b", $realtime, name, value);
        end
    endtask

    always @(negedge clk) begin
        if (checking) begin
            expect_known("luma_ready", luma_ready);
            expect_known("cand_ready", cand_ready);
            expect_known("vec_valid", vec_valid);
        end
    end

    always @(negedge hclk) begin
        if (checking) begin
            expect_known("hreadyout", hreadyout);
            expect_known("hresp", hresp);
        end
    end

    always @(posedge tck) begin
        if (checking)
            expect_known("tdo", tdo);
    end

    // Reset sequence
    // rst_n and trst_n are released at arbitrary times, since their own synchronizers take care of
    // release. The fabric releases hresetn just after a rising edge of hclk.
    initial begin
        #(HOLD_NS / 2);
        checking = 1'b1;
        #(HOLD_NS / 2);

        #2.9 rst_n = 1'b1;
        #17.3 trst_n = 1'b1;
        @(posedge hclk);
        #1.0 hresetn = 1'b1;

        repeat (AFTER_CYCLES) @(posedge clk);
        checking = 1'b0;

        if (errors == 0) begin
            $display("RESET X PASS: %0d samples of six control outputs, none unknown", samples);
        end else begin
            $display("RESET X FAIL: %0d of %0d samples unknown", errors, samples);
            $error("control output unknown");
        end
        $finish;
    end

endmodule
