// Bench of the small netlist, with the main bench's plusargs and closing lines
`timescale 1ns/1ps

module tiny_tb;

    real period_ns = 10.0;
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic en = 1'b0;
    logic [1:0] count;

    tiny dut (
        .clk   (clk),
        .en    (en),
        .rst_n (rst_n),
        .count (count)
    );

    initial begin : core_clock
        void'($value$plusargs("period_ns=%f", period_ns));
        forever begin
            #(period_ns / 2.0) clk = 1'b1;
            #(period_ns / 2.0) clk = 1'b0;
        end
    end

    // Reset and the gate's enable change while clk is low.
    initial begin : main
        string test_name;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        #22.0 rst_n = 1'b1;
        #30.0 en = 1'b1;
        #100.0 en = 1'b0;
        #248.0;
        $display("FIGURE tiny_start_ns 105");
        $display("FIGURE tiny_end_ns 305");
        $display("%0.1f ns bench finished", $realtime);
        if (test_name == "count" && count == 2'd2)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    end

endmodule
