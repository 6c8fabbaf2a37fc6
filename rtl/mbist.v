// March C- engine for the fourteen macros, started from the TAP
//
// A run request from the test clock holds the functional units off, waits until they are idle,
// and switches the collars into BIST mode with two idle cycles on each side of the change. The
// selected macros are then marched one at a time in index order, and the last reads drain
// through the collars before the macros go back to their functional ports. A core reset or a
// TAP reset stops a run early, in which case done stays low.

module mbist (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        tap_alive,
    input  wire        req,
    input  wire [13:0] mask,
    output reg         ack,
    output reg         ready,
    output reg         running,
    output reg         done,
    output reg  [13:0] status_fail,
    input  wire        units_idle,
    input  wire [13:0] fail,
    output reg         bist_hold,
    output reg         bist_mode,
    output reg  [3:0]  bist_macro,
    output reg  [7:0]  bist_addr,
    output reg         bist_write,
    output reg         bist_read,
    output reg         bist_data,
    output reg         bist_clear
);

    localparam [3:0] LAST_MACRO = 4'd13;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] QUIESCE = 3'd1;
    localparam [2:0] ENTER = 3'd2;
    localparam [2:0] SETTLE = 3'd3;
    localparam [2:0] SEARCH = 3'd4;
    localparam [2:0] MARCH = 3'd5;
    localparam [2:0] DRAIN = 3'd6;
    localparam [2:0] LEAVE = 3'd7;

    // TAP reset and request synchronizers
    wire      tap_running;
    wire      req_sync;
    reg       req_seen;
    reg [1:0] settle;

    sync_2ff u_tap_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tap_alive),
        .q     (tap_running)
    );

    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // req takes one flop more than the TAP reset, so a req cleared by that reset never starts a run.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen <= 1'b0;
            settle <= 2'd0;
        end else begin
            req_seen <= req_sync;
            if (!tap_running) begin
                settle <= 2'd0;
            end else if (settle != 2'd3) begin
                settle <= settle + 2'd1;
            end
        end
    end

    wire quiet = ~tap_running | (settle != 2'd3);

    // Sequencer
    reg [2:0]  state;
    reg [2:0]  wait_count;
    reg        aborted;
    reg [13:0] selected;
    reg [3:0]  macro;
    reg [2:0]  element;
    reg [7:0]  step;
    reg        second;

    wire accept = (state == IDLE) & ~quiet & (req_seen != ack);
    wire stop = quiet & (state != IDLE) & ~aborted;

    // March C- elements 1 to 4 read and then write each address, 3 and 4 run downwards.
    wire paired = (element != 3'd0) & (element != 3'd5);
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire op_write = (element == 3'd0) | (paired & second);
    wire op_data = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
    wire last_op = (step == 8'd255) & (~paired | second);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= 3'd0;
            aborted <= 1'b0;
            macro <= 4'd0;
            element <= 3'd0;
            step <= 8'd0;
            second <= 1'b0;
            bist_hold <= 1'b0;
            bist_mode <= 1'b0;
            done <= 1'b0;
        end else begin
            if (stop) begin
                aborted <= 1'b1;
            end

            case (state)
                IDLE: begin
                    aborted <= 1'b0;
                    if (accept) begin
                        state <= QUIESCE;
                        bist_hold <= 1'b1;
                        done <= 1'b0;
                    end
                end
                QUIESCE: begin
                    if (stop) begin
                        state <= IDLE;
                        bist_hold <= 1'b0;
                    end else if (units_idle) begin
                        state <= ENTER;
                        wait_count <= 3'd0;
                    end
                end
                ENTER: begin
                    if (stop) begin
                        state <= IDLE;
                        bist_hold <= 1'b0;
                    end else if (wait_count == 3'd1) begin
                        state <= SETTLE;
                        bist_mode <= 1'b1;
                        wait_count <= 3'd0;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end
                SETTLE: begin
                    if (stop) begin
                        state <= DRAIN;
                        wait_count <= 3'd0;
                    end else if (wait_count == 3'd1) begin
                        state <= SEARCH;
                        macro <= 4'd0;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end
                SEARCH: begin
                    if (stop || macro > LAST_MACRO) begin
                        state <= DRAIN;
                        wait_count <= 3'd0;
                    end else if (selected[macro]) begin
                        state <= MARCH;
                        element <= 3'd0;
                        step <= 8'd0;
                        second <= 1'b0;
                    end else begin
                        macro <= macro + 4'd1;
                    end
                end
                MARCH: begin
                    if (stop) begin
                        state <= DRAIN;
                        wait_count <= 3'd0;
                    end else if (paired && !second) begin
                        second <= 1'b1;
                    end else begin
                        second <= 1'b0;
                        step <= step + 8'd1;
                        if (last_op && element == 3'd5) begin
                            state <= SEARCH;
                            macro <= macro + 4'd1;
                        end else if (last_op) begin
                            element <= element + 3'd1;
                        end
                    end
                end
                DRAIN: begin
                    // Four cycles bring the last read through the collar's compare.
                    if (wait_count == 3'd4) begin
                        state <= LEAVE;
                        bist_mode <= 1'b0;
                        wait_count <= 3'd0;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end
                default: begin
                    if (wait_count == 3'd2) begin
                        state <= IDLE;
                        bist_hold <= 1'b0;
                        done <= ~aborted & ~stop;
                    end else begin
                        wait_count <= wait_count + 3'd1;
                    end
                end
            endcase
        end
    end

    // Mask of the accepted run
    wire selected_clock;

    clock_gate u_selected_gate (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (selected_clock)
    );

    always @(posedge selected_clock) begin
        selected <= mask;
    end

    // Broadcast to the collars
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            bist_write <= (state == MARCH) & ~stop & op_write;
            bist_read <= (state == MARCH) & ~stop & ~op_write;
            bist_clear <= accept;
        end
    end

    always @(posedge clk) begin
        bist_macro <= macro;
        bist_addr <= descending ? ~step : step;
        bist_data <= op_data;
    end

    // Handshake and status
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack <= 1'b0;
            ready <= 1'b0;
            running <= 1'b0;
        end else begin
            if (state == IDLE && (quiet || accept)) begin
                ack <= req_seen;
            end
            ready <= ~quiet & (state == IDLE) & ~accept;
            running <= (state != IDLE) | accept;
        end
    end

    // The gate also opens in reset, because a start with rst_n already low gives no falling edge.
    wire status_clock;

    clock_gate u_status_gate (
        .clk     (clk),
        .enable  (accept | (state != IDLE) | ~rst_n),
        .scan_en (scan_en),
        .gclk    (status_clock)
    );

    always @(posedge status_clock or negedge rst_n) begin
        if (!rst_n) begin
            status_fail <= 14'd0;
        end else if (accept) begin
            status_fail <= 14'd0;
        end else begin
            status_fail <= fail;
        end
    end

endmodule
