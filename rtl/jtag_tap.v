// IEEE 1149.1 test access port with the test clock end of the memory BIST crossing
//
// The controller follows the standard state diagram, with a 4-bit instruction register that
// resets to IDCODE. An Update-DR of MBIST_CTRL with START set toggles req while the core end
// reports itself ready and idle, and the macro mask stays in its own unreset register until
// the next run. Engine status comes back through synchronizers and is captured by MBIST_STATUS.

module jtag_tap (
    input  wire        tck,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    output reg         tap_alive,
    output reg         bist_req,
    output reg  [13:0] bist_mask,
    input  wire        bist_ack,
    input  wire        bist_ready,
    input  wire        bist_running,
    input  wire        bist_done,
    input  wire [13:0] bist_fail
);

    localparam [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam [3:0] RUN_TEST_IDLE = 4'd1;
    localparam [3:0] SELECT_DR = 4'd2;
    localparam [3:0] CAPTURE_DR = 4'd3;
    localparam [3:0] SHIFT_DR = 4'd4;
    localparam [3:0] EXIT1_DR = 4'd5;
    localparam [3:0] PAUSE_DR = 4'd6;
    localparam [3:0] EXIT2_DR = 4'd7;
    localparam [3:0] UPDATE_DR = 4'd8;
    localparam [3:0] SELECT_IR = 4'd9;
    localparam [3:0] CAPTURE_IR = 4'd10;
    localparam [3:0] SHIFT_IR = 4'd11;
    localparam [3:0] EXIT1_IR = 4'd12;
    localparam [3:0] PAUSE_IR = 4'd13;
    localparam [3:0] EXIT2_IR = 4'd14;
    localparam [3:0] UPDATE_IR = 4'd15;

    localparam [3:0] IDCODE = 4'b0001;
    localparam [3:0] MBIST_CTRL = 4'b1000;
    localparam [3:0] MBIST_STATUS = 4'b1001;

    localparam [31:0] IDCODE_VALUE = 32'h1000_0001;

    // Controller
    reg [3:0] state;
    reg [3:0] next_state;

    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
            default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // Instruction register
    reg [3:0] ir_shift;
    reg [3:0] instruction;

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            ir_shift <= 4'd0;
            instruction <= IDCODE;
        end else begin
            if (state == CAPTURE_IR) begin
                ir_shift <= 4'b0001;
            end else if (state == SHIFT_IR) begin
                ir_shift <= {tdi, ir_shift[3:1]};
            end
            if (state == TEST_LOGIC_RESET) begin
                instruction <= IDCODE;
            end else if (state == UPDATE_IR) begin
                instruction <= ir_shift;
            end
        end
    end

    // Every code without a register of its own selects BYPASS.
    wire select_idcode = (instruction == IDCODE);
    wire select_control = (instruction == MBIST_CTRL);
    wire select_status = (instruction == MBIST_STATUS);
    wire select_bypass = ~select_idcode & ~select_control & ~select_status;

    // Engine status
    wire [15:0] status_sync;
    wire        ack_sync;
    wire        ready_sync;

    sync_2ff #(
        .WIDTH (16)
    ) u_status_sync (
        .clk   (tck),
        .rst_n (rst_n),
        .d     ({bist_running, bist_done, bist_fail}),
        .q     (status_sync)
    );

    sync_2ff u_ack_sync (
        .clk   (tck),
        .rst_n (rst_n),
        .d     (bist_ack),
        .q     (ack_sync)
    );

    sync_2ff u_ready_sync (
        .clk   (tck),
        .rst_n (rst_n),
        .d     (bist_ready),
        .q     (ready_sync)
    );

    // Data registers share one shift register, which is cut to the selected length.
    // The gates of reset flops also open in reset, because a start with rst_n already low gives
    // no falling edge.
    reg [31:0] dr_shift;
    wire       shift_clock;

    clock_gate u_shift_gate (
        .clk     (tck),
        .enable  ((state == CAPTURE_DR) | (state == SHIFT_DR) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (shift_clock)
    );

    always @(posedge shift_clock or negedge rst_n) begin
        if (!rst_n) begin
            dr_shift <= 32'd0;
        end else if (state == CAPTURE_DR) begin
            if (select_idcode) begin
                dr_shift <= IDCODE_VALUE;
            end else if (select_status) begin
                dr_shift <= {16'd0, status_sync};
            end else if (select_control) begin
                dr_shift <= {18'd0, control_mask};
            end else begin
                dr_shift <= 32'd0;
            end
        end else begin
            if (select_idcode) begin
                dr_shift <= {tdi, dr_shift[31:1]};
            end else if (select_bypass) begin
                dr_shift <= {31'd0, tdi};
            end else begin
                dr_shift <= {16'd0, tdi, dr_shift[15:1]};
            end
        end
    end

    // The core end sees the TAP reset through this flop, so the reset drives only reset pins.
    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tap_alive <= 1'b0;
        end else begin
            tap_alive <= 1'b1;
        end
    end

    // Last control update, read back by Capture-DR
    reg [13:0] control_mask;
    wire       control_clock;

    clock_gate u_control_gate (
        .clk     (tck),
        .enable  (((state == UPDATE_DR) & select_control) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (control_clock)
    );

    always @(posedge control_clock or negedge rst_n) begin
        if (!rst_n) begin
            control_mask <= 14'd0;
        end else begin
            control_mask <= dr_shift[13:0];
        end
    end

    // Run request
    wire start = (state == UPDATE_DR) & select_control & dr_shift[14];
    wire launch = start & ready_sync & (bist_req == ack_sync);

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n) begin
            bist_req <= 1'b0;
        end else if (launch) begin
            bist_req <= ~bist_req;
        end
    end

    // The mask has no reset, because the core end may be sampling it when the TAP is reset.
    wire mask_clock;

    clock_gate u_mask_gate (
        .clk     (tck),
        .enable  (launch),
        .scan_en (scan_en),
        .gclk    (mask_clock)
    );

    always @(posedge mask_clock) begin
        bist_mask <= dr_shift[13:0];
    end

    // Test data out changes on the falling edge.
    always @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
