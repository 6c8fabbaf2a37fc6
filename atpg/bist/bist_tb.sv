// Memory BIST of pdc as the production tester runs it, one tck vector at a time
`timescale 1ns/1ps

module bist_tb;

    // Tester timing. Every vector is one tck period: inputs change at 5 ns, tdo is strobed at
    // 20 ns and tck rises at 25 ns. clk and hclk run free at their functional periods, hclk as
    // the chip's bus clock would. Their phases keep every clock edge and every input change of
    // the test at a time of its own.
    localparam real TCK_PERIOD  = 50.0;
    localparam real INPUT_TIME  = 5.0;
    localparam real STROBE_TIME = 20.0;
    localparam real RISE_TIME   = 25.0;
    localparam real CLK_PERIOD  = 7.5;
    localparam real CLK_PHASE   = 1.0;
    localparam real HCLK_PERIOD = 10.0;
    localparam real HCLK_PHASE  = 2.1;

    localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [15:0] CTRL_RUN_ALL    = 16'h7FFF;

    localparam int RESET_VECTORS = 8;
    localparam int STROBES       = 24;
    localparam int WATCHED       = 16;

    // What the tester does with tdo in a vector
    localparam int IGNORE = 0;
    localparam int STROBE = 1;
    localparam int WATCH  = 2;

    // Fixed wait in Run-Test/Idle before the status scan. The good run of release 1.7's netlist
    // reads done 5,407 vectors after its request (36,047 clk cycles), so this leaves 11%.
    int wait_vectors = 6000;
    bit poll = 1'b0;
    string expected = "";

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic tck = 1'b0;
    logic rst_n = 1'b0;
    logic hresetn = 1'b0;
    logic trst_n = 1'b0;
    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic released = 1'b0;

    wire         tdo;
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
    wire [7:0]   scan_out;

    initial begin : core_clock
        #(CLK_PHASE);
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin : bus_clock
        #(HCLK_PHASE);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    // Every other input is held at one value for the whole test.
    pdc dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .luma_valid   (1'b0),
        .luma_ready   (luma_ready),
        .luma_data    (32'h0),
        .luma_sof     (1'b0),
        .luma_eol     (1'b0),
        .cand_valid   (1'b0),
        .cand_ready   (cand_ready),
        .cand_vector  (21'h0),
        .cand_pred    (21'h0),
        .cand_block   (15'h0),
        .vec_valid    (vec_valid),
        .vec_ready    (1'b1),
        .vec_vector   (vec_vector),
        .vec_block    (vec_block),
        .vec_replaced (vec_replaced),
        .pass_in      (136'h0),
        .pass_out     (pass_out),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (1'b0),
        .haddr        (12'h0),
        .htrans       (2'b00),
        .hwrite       (1'b0),
        .hsize        (3'b010),
        .hready       (1'b1),
        .hwdata       (32'h0),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata),
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'h0),
        .scan_out     (scan_out)
    );

    // Strobes, and the shifted bits of the MBIST_CTRL scan, which the tester does not compare
    logic [STROBES-1:0] strobed = '0;
    logic [WATCHED-1:0] watched = '0;
    int strobe_count = 0;
    int watch_count = 0;
    int vector_count = 0;

    function automatic string bit_text(input logic value);
        return value === 1'b1 ? "1" : value === 1'b0 ? "0" : "x";
    endfunction

    function automatic string strobe_text(input int count);
        string text = "";
        for (int i = 0; i < count; i++)
            text = {text, bit_text(strobed[i])};
        return text;
    endfunction

    function automatic string watch_text();
        string text = "";
        for (int i = 0; i < watch_count; i++)
            text = {text, bit_text(watched[i])};
        return text;
    endfunction

    // A mismatch against the expected strobes ends the run at once.
    task automatic vector(input logic tms_value, input logic tdi_value, input int kind);
        #(INPUT_TIME);
        tms = tms_value;
        tdi = tdi_value;
        rst_n = released;
        hresetn = released;
        trst_n = released;
        #(STROBE_TIME - INPUT_TIME);
        if (kind == WATCH) begin
            watched[watch_count] = tdo;
            watch_count++;
        end else if (kind == STROBE) begin
            strobed[strobe_count] = tdo;
            if (expected.len() > strobe_count && bit_text(tdo) != expected.substr(strobe_count, strobe_count)) begin
                $display("MISMATCH strobe %0d vector %0d", strobe_count, vector_count);
                $display("STROBES %s", strobe_text(strobe_count + 1));
                $finish;
            end
            strobe_count++;
        end
        #(RISE_TIME - STROBE_TIME);
        tck = 1'b1;
        #(TCK_PERIOD - RISE_TIME);
        tck = 1'b0;
        vector_count++;
    endtask

    // From Run-Test/Idle to Run-Test/Idle, shifting bit 0 first
    task automatic ir_scan(input logic [3:0] instruction, input int kind);
        vector(1'b1, 1'b0, IGNORE);
        vector(1'b1, 1'b0, IGNORE);
        vector(1'b0, 1'b0, IGNORE);
        vector(1'b0, 1'b0, IGNORE);
        for (int i = 0; i < 4; i++)
            vector(i == 3, instruction[i], kind);
        vector(1'b1, 1'b0, IGNORE);
        vector(1'b0, 1'b0, IGNORE);
    endtask

    task automatic dr_scan(input logic [15:0] data, input int kind);
        vector(1'b1, 1'b0, IGNORE);
        vector(1'b0, 1'b0, IGNORE);
        vector(1'b0, 1'b0, IGNORE);
        for (int i = 0; i < 16; i++)
            vector(i == 15, data[i], kind);
        vector(1'b1, 1'b0, IGNORE);
        vector(1'b0, 1'b0, IGNORE);
    endtask

    // The calibration run polls the status instead of waiting, which the production test never does.
    task automatic poll_status(input int request_vector);
        logic [15:0] status;
        int scans = 0;
        do begin
            int first = strobe_count;
            dr_scan(16'h0, STROBE);
            status = strobed[first +: 16];
            strobe_count = first;
            scans++;
        end while (status[14] !== 1'b1 && scans < 2 * wait_vectors / 21);
        $display("POLL done %0d status 0x%04h after %0d vectors from the run request", status[14], status,
                 vector_count - request_vector);
    endtask

    initial begin : tester
        int request_vector;

        void'($value$plusargs("wait_vectors=%d", wait_vectors));
        void'($value$plusargs("expect=%s", expected));
        poll = $test$plusargs("poll");
        $display("WAIT %0d vectors", wait_vectors);

        // Resets asserted from the start, released together
        repeat (RESET_VECTORS) vector(1'b1, 1'b0, IGNORE);
        released = 1'b1;

        // TAP reset through tms, then Run-Test/Idle
        repeat (5) vector(1'b1, 1'b0, IGNORE);
        repeat (2) vector(1'b0, 1'b0, IGNORE);

        ir_scan(IR_MBIST_CTRL, STROBE);
        dr_scan(CTRL_RUN_ALL, WATCH);
        request_vector = vector_count;
        ir_scan(IR_MBIST_STATUS, STROBE);

        if (poll) begin
            poll_status(request_vector);
        end else begin
            repeat (wait_vectors) vector(1'b0, 1'b0, IGNORE);
            dr_scan(16'h0, STROBE);
        end

        $display("WATCHED %s", watch_text());
        $display("STROBES %s", strobe_text(strobe_count));
        $display("STATUS 0x%04h after %0d vectors", strobed[8 +: 16], vector_count);
        $finish;
    end

endmodule
