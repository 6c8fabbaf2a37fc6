// Memory BIST of pdc against a coupling fault in projection macro P6
`timescale 1ns/1ps

package pdc_mbist_fault_pkg;

    // P6 is the upper macro of projection pair 2.
    localparam string      FAULT_MACRO  = "g_pair[2].u_high.u_macro";
    localparam logic [7:0] AGGRESSOR    = 8'h3C;
    localparam logic [7:0] VICTIM       = 8'hC5;
    localparam int         VICTIM_BIT   = 29;

    bit armed = 1'b0;
    int hits = 0;

endpackage

// A write that raises any bit of the aggressor word clears one bit of the
// victim word on the same clock edge. March C- sees this only while its
// fourth element runs downwards, because the victim lies above the aggressor.
module pdc_coupling_fault #(
    parameter WIDTH = 48
) (
    input wire             clk,
    input wire             men,
    input wire             wen,
    input wire [7:0]       address,
    input wire [WIDTH-1:0] din,
    input wire [WIDTH-1:0] bm
);
    import pdc_mbist_fault_pkg::*;

    bit selected = 1'b0;

    // The macro is picked by its instance name, because sign-off simulates
    // mutants on a flat copy of pdc in which P6 has another path.
    function automatic bit path_contains(input string path, input string part);
        for (int i = 0; i + part.len() <= path.len(); i++)
            if (path.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    initial selected = path_contains($sformatf("%m"), FAULT_MACRO);

    wire [WIDTH-1:0] aggressor_word = SRAM_1P_behavioral_bm_bist.memory[AGGRESSOR];
    wire             raise = men && wen && address == AGGRESSOR && |(~aggressor_word & din & bm);

    always @(posedge clk) begin
        if (armed && selected && raise) begin
            SRAM_1P_behavioral_bm_bist.memory[VICTIM][VICTIM_BIT] <= 1'b0;
            hits = hits + 1;
        end
    end

endmodule

module pdc_mbist_fault_tb;
    import pdc_mbist_fault_pkg::*;

    localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    localparam real HCLK_PERIOD = 10.0;
    localparam real TCK_PERIOD  = 50.0;

    // Clocks
    real period_ns = 7.5;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic tck = 1'b0;

    initial begin : core_clock
        void'($value$plusargs("period_ns=%f", period_ns));
        #1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin : fabric_clock
        #2.1;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    initial begin : tap_clock
        #3.35;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // Ports, idle but for the TAP
    logic         rst_n = 1'b1;
    logic         hresetn = 1'b1;
    logic         trst_n = 1'b1;
    logic         luma_ready;
    logic         cand_ready;
    logic         vec_valid;
    logic [20:0]  vec_vector;
    logic [14:0]  vec_block;
    logic         vec_replaced;
    logic [135:0] pass_out;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         tms = 1'b1;
    logic         tdi = 1'b0;
    logic         tdo;
    logic [7:0]   scan_out;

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

    // Bound into every macro model, active in P6 only
    bind SRAM_1P_behavioral_bm_bist pdc_coupling_fault #(.WIDTH(P_DATA_WIDTH)) u_coupling_fault (
        .clk     (CLK_MUX),
        .men     (MEN_MUX),
        .wen     (WEN_MUX),
        .address (ADDR_MUX),
        .din     (DIN_MUX),
        .bm      (BM_MUX)
    );

    // Failures
    int error_count = 0;

    function automatic void finish_bench();
        $display("%0.1f ns bench finished with %0d errors", $realtime, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic void fail(input string message);
        error_count = error_count + 1;
        $display("%0.1f ns ERROR %s", $realtime, message);
    endfunction

    // TAP steps: tms and tdi change after the falling edge, tdo is taken
    // just before the rising edge.
    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        #1.0;
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_PERIOD / 2.0 - 2.0);
        tdo_value = tdo;
        @(posedge tck);
    endtask

    task automatic tap_idle(input int count);
        logic ignored;
        repeat (count) tap_step(1'b0, 1'b0, ignored);
    endtask

    task automatic tap_ir(input logic [3:0] instruction);
        logic [3:0] captured;
        logic       ignored;
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (int i = 0; i < 4; i++)
            tap_step(i == 3, instruction[i], captured[i]);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        if (captured !== 4'b0001)
            fail($sformatf("IR capture shifted out %b, expected 0001", captured));
    endtask

    task automatic tap_dr16(input logic [15:0] data_in, output logic [15:0] data_out);
        logic ignored;
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (int i = 0; i < 16; i++)
            tap_step(i == 15, data_in[i], data_out[i]);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
    endtask

    // Power-on
    task automatic power_on();
        #0.5;
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        repeat (5) @(posedge tck);
        #7.3;
        trst_n = 1'b1;
        @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        #3.1;
        rst_n = 1'b1;
        repeat (3) @(posedge tck);
        tap_idle(2);
    endtask

    // March with the fault
    task automatic run_coupling();
        logic [15:0] status;
        logic [15:0] shifted;
        real         start_ns;

        armed = 1'b1;
        tap_ir(IR_MBIST_CTRL);
        tap_dr16({1'b0, 1'b1, 14'h3FFF}, shifted);
        start_ns = $realtime;
        tap_ir(IR_MBIST_STATUS);
        do
            tap_dr16(16'h0, status);
        while (!status[14] && $realtime - start_ns < 400000.0);
        armed = 1'b0;

        $display("coupling fault applied %0d times", hits);
        if (!status[14])
            fail($sformatf("MBIST_STATUS 0x%04h, the march never ended", status));
        else if (status !== 16'h4040)
            fail($sformatf("MBIST_STATUS 0x%04h after a march with a coupling fault in P6, expected 0x4040", status));
        // The aggressor rises once in element 1 and once in element 3.
        if (hits != 2)
            fail($sformatf("the coupling fault was applied %0d times, expected 2", hits));
    endtask

    initial begin : main
        string test_name;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        power_on();
        case (test_name)
            "coupling": run_coupling();
            default:    fail($sformatf("unknown run '%s'", test_name));
        endcase
        finish_bench();
    end

    // Watchdog
    initial begin : watchdog
        #(1_000_000.0);
        fail("watchdog: the run did not end within 1 ms of simulated time");
        finish_bench();
    end

endmodule
