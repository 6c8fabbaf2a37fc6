// AHB-Lite slave on hclk that carries each register access to the core clock
//
// The address phase is registered straight from hresetn, so an access in the first cycle after
// the fabric releases reset is taken, and hreadyout stays low until the core clock end has
// answered. An access travels as a toggle of req with its payload held in unreset registers,
// and returns as a toggle of ack with the read data held by the core end. Narrow sizes, and
// any access while the core is seen in reset, end with the two-cycle ERROR response.

module ahb_if (
    input  wire        hclk,
    input  wire        hresetn,
    input  wire        scan_en,
    input  wire        hsel,
    input  wire [11:2] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire        hready,
    input  wire [19:0] hwdata,
    output reg         hreadyout,
    output reg         hresp,
    output reg  [31:0] hrdata,
    input  wire        core_in_reset,
    output reg         bus_alive,
    output reg         req,
    output reg  [9:0]  req_addr,
    output reg         req_write,
    output reg  [19:0] req_wdata,
    input  wire        ack,
    input  wire        core_ready,
    input  wire [31:0] rdata
);

    localparam IDLE = 3'd0;
    localparam LAUNCH = 3'd1;
    localparam WAIT = 3'd2;
    localparam ERROR_FIRST = 3'd3;
    localparam ERROR_SECOND = 3'd4;

    localparam NONSEQ = 2'b10;
    localparam SEQ = 2'b11;

    // Core end status
    wire core_reset_seen;
    wire ready_seen;
    wire ack_sync;
    reg  ack_seen;

    sync_2ff u_core_reset_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_in_reset),
        .q     (core_reset_seen)
    );

    sync_2ff u_ready_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_ready),
        .q     (ready_seen)
    );

    sync_2ff u_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (ack),
        .q     (ack_sync)
    );

    // The extra stage lets a core reset reach core_reset_seen before a cleared ack can match req.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ack_seen <= 1'b0;
        end else begin
            ack_seen <= ack_sync;
        end
    end

    wire crossing_idle = (req == ack_seen);
    wire crossing_ready = crossing_idle & ready_seen;

    // The core end sees the bus reset through this flop, so hresetn drives only reset pins.
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            bus_alive <= 1'b0;
        end else begin
            bus_alive <= 1'b1;
        end
    end

    // Address phase
    reg [2:0] state;
    reg [9:0] address;
    reg       write;

    wire transfer = (htrans == NONSEQ) | (htrans == SEQ);
    wire take_address = (state == IDLE || state == ERROR_SECOND) & hsel & hready & transfer;
    wire size_error = (hsize != 3'b010);

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            address <= 10'd0;
            write <= 1'b0;
        end else if (take_address) begin
            address <= haddr;
            write <= hwrite;
        end
    end

    // Data phase
    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state <= IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
        end else begin
            case (state)
                IDLE, ERROR_SECOND: begin
                    if (take_address && (size_error || core_reset_seen)) begin
                        state <= ERROR_FIRST;
                        hreadyout <= 1'b0;
                        hresp <= 1'b1;
                    end else if (take_address) begin
                        state <= LAUNCH;
                        hreadyout <= 1'b0;
                        hresp <= 1'b0;
                    end else begin
                        state <= IDLE;
                        hreadyout <= 1'b1;
                        hresp <= 1'b0;
                    end
                end
                LAUNCH: begin
                    if (core_reset_seen) begin
                        state <= ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (crossing_ready) begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (core_reset_seen) begin
                        state <= ERROR_FIRST;
                        hresp <= 1'b1;
                    end else if (crossing_idle) begin
                        state <= IDLE;
                        hreadyout <= 1'b1;
                    end
                end
                ERROR_FIRST: begin
                    state <= ERROR_SECOND;
                    hreadyout <= 1'b1;
                end
                default: begin
                    state <= IDLE;
                    hreadyout <= 1'b1;
                    hresp <= 1'b0;
                end
            endcase
        end
    end

    // Request toggle
    wire launch = (state == LAUNCH) & ~core_reset_seen & crossing_ready;

    always @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            req <= 1'b0;
        end else if (launch) begin
            req <= ~req;
        end
    end

    // Payload is loaded only while the core end is idle, and has no reset so that an AHB reset
    // never changes what the core end may be sampling.
    wire payload_clock;

    clock_gate u_payload_gate (
        .clk     (hclk),
        .enable  (launch),
        .scan_en (scan_en),
        .gclk    (payload_clock)
    );

    always @(posedge payload_clock) begin
        req_addr <= address;
        req_write <= write;
        req_wdata <= hwdata;
    end

    // Read data
    wire complete = (state == WAIT) & ~core_reset_seen & crossing_idle;
    wire read_clock;

    clock_gate u_read_gate (
        .clk     (hclk),
        .enable  (complete & ~write),
        .scan_en (scan_en),
        .gclk    (read_clock)
    );

    always @(posedge read_clock or negedge hresetn) begin
        if (!hresetn) begin
            hrdata <= 32'd0;
        end else begin
            hrdata <= rdata;
        end
    end

endmodule
