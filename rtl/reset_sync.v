// Reset synchronizer, asynchronous assert and two-flop release

module reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg meta;
    reg stable;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta <= 1'b0;
            stable <= 1'b0;
        end else begin
            meta <= 1'b1;
            stable <= meta;
        end
    end

    // Scan must control reset directly, so test mode takes the port itself.
    assign rst_out_n = test_mode ? rst_in_n : stable;

endmodule
