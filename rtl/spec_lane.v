// DFT lane
//
// The lane accumulates one bin per pass, bin LANE + 1 + pass_base. Its twiddle phase k*n mod 32
// advances by k with every sample, the cosine and sine come from one 32-entry table, and the
// products are registered before they are added. Drain slots shift the sums one lane down, so
// lane 0 presents every lane's bin in turn.

module spec_lane #(
    parameter LANE = 0
) (
    input  wire        clk,
    input  wire        step,
    input  wire        first,
    input  wire [4:0]  pass_base,
    input  wire [15:0] sample,
    input  wire        load,
    input  wire        add,
    input  wire        correct,
    input  wire        shift,
    input  wire [26:0] correction,
    input  wire [29:0] shift_re,
    input  wire [29:0] shift_im,
    output reg  [29:0] acc_re,
    output reg  [29:0] acc_im
);

    localparam [4:0] OFFSET = LANE + 1;

    // The correction slot only follows pass 0, where lane 0 holds bin 1.
    localparam HAS_BIN_ONE = LANE == 0;

    function signed [7:0] cosine;
        input [4:0] phase;
        begin
            case (phase)
                5'd0: cosine = 8'sd127;
                5'd1: cosine = 8'sd125;
                5'd2: cosine = 8'sd117;
                5'd3: cosine = 8'sd106;
                5'd4: cosine = 8'sd90;
                5'd5: cosine = 8'sd71;
                5'd6: cosine = 8'sd49;
                5'd7: cosine = 8'sd25;
                5'd8: cosine = 8'sd0;
                5'd9: cosine = -8'sd25;
                5'd10: cosine = -8'sd49;
                5'd11: cosine = -8'sd71;
                5'd12: cosine = -8'sd90;
                5'd13: cosine = -8'sd106;
                5'd14: cosine = -8'sd117;
                5'd15: cosine = -8'sd125;
                5'd16: cosine = -8'sd127;
                5'd17: cosine = -8'sd125;
                5'd18: cosine = -8'sd117;
                5'd19: cosine = -8'sd106;
                5'd20: cosine = -8'sd90;
                5'd21: cosine = -8'sd71;
                5'd22: cosine = -8'sd49;
                5'd23: cosine = -8'sd25;
                5'd24: cosine = 8'sd0;
                5'd25: cosine = 8'sd25;
                5'd26: cosine = 8'sd49;
                5'd27: cosine = 8'sd71;
                5'd28: cosine = 8'sd90;
                5'd29: cosine = 8'sd106;
                5'd30: cosine = 8'sd117;
                default: cosine = 8'sd125;
            endcase
        end
    endfunction

    // Phase
    wire [4:0] bin = pass_base + OFFSET;
    reg  [4:0] phase;

    always @(posedge clk) begin
        if (step) begin
            phase <= first ? 5'd0 : phase + bin;
        end
    end

    // Twiddles, sine taken a quarter turn back on the cosine table
    reg signed [7:0] twiddle_re;
    reg signed [7:0] twiddle_im;

    always @(posedge clk) begin
        twiddle_re <= cosine(phase);
        twiddle_im <= cosine(phase - 5'd8);
    end

    // Products
    wire signed [16:0] weighted = {1'b0, sample};
    reg  signed [23:0] product_re;
    reg  signed [23:0] product_im;

    always @(posedge clk) begin
        product_re <= weighted * twiddle_re;
        product_im <= weighted * twiddle_im;
    end

    // Sums
    wire [29:0] addend_re = (HAS_BIN_ONE && correct) ? {3'd0, correction}
                                                     : {{6{product_re[23]}}, product_re};
    wire [29:0] addend_im = {{6{product_im[23]}}, product_im};
    wire        update_re = load | add | (HAS_BIN_ONE && correct);
    wire        update_im = load | add;

    always @(posedge clk) begin
        if (shift) begin
            acc_re <= shift_re;
            acc_im <= shift_im;
        end else begin
            if (update_re) begin
                acc_re <= (load ? 30'd0 : acc_re) + addend_re;
            end
            if (update_im) begin
                acc_im <= (load ? 30'd0 : acc_im) + addend_im;
            end
        end
    end

endmodule
