// Two pipeline stages of the frame store's read bus

module pass_pipe (
    input  wire         clk,
    input  wire [135:0] pass_in,
    output wire [135:0] pass_out
);

    // No reset, so the bus keeps flowing through a core reset.
    reg [135:0] stage_one;
    reg [135:0] stage_two;

    always @(posedge clk) begin
        stage_one <= pass_in;
        stage_two <= stage_one;
    end

    assign pass_out = stage_two;

endmodule
