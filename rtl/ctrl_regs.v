// Register map and counters, with the core clock end of the AHB crossing
//
// A request from the bus interface shows as a change of req after a synchronizer and one more
// flop. Its payload is copied into core registers, the access is done in the next cycle, and ack
// is set equal to req once the read data is held in rdata. MAP_CODE reads go through the map
// store's window port. While the bus side is in reset, and for a few cycles after either reset,
// the crossing stays quiet and ack follows req without serving it.

module ctrl_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        bus_alive,
    input  wire        req,
    input  wire [9:0]  req_addr,
    input  wire        req_write,
    input  wire [19:0] req_wdata,
    output reg         ack,
    output reg         core_ready,
    output reg         core_in_reset,
    output reg  [31:0] rdata,
    input  wire        evt_line_dropped,
    input  wire        evt_line_bad,
    input  wire        evt_frame_abort,
    input  wire        evt_region_done,
    input  wire        evt_frame_done,
    input  wire        evt_replaced,
    input  wire        map_valid,
    input  wire        map_wsel,
    input  wire [6:0]  map_cols,
    input  wire [5:0]  map_rows,
    input  wire        bist_hold,
    output reg         win_req,
    output reg  [9:0]  win_word,
    output reg  [2:0]  win_field,
    input  wire        win_ack,
    input  wire [11:0] win_code,
    output reg         cfg_constrain_en,
    output reg  [6:0]  cfg_cols,
    output reg  [5:0]  cfg_rows,
    output reg  [15:0] cfg_enter_mag,
    output reg  [3:0]  cfg_enter_ratio,
    output reg  [15:0] cfg_keep_mag,
    output reg  [3:0]  cfg_keep_ratio
);

    localparam [31:0] ID_VALUE = 32'h5044_4302;

    localparam [9:0] ADDR_ID = 10'd0;
    localparam [9:0] ADDR_CTRL = 10'd1;
    localparam [9:0] ADDR_GEOMETRY = 10'd2;
    localparam [9:0] ADDR_ENTER = 10'd3;
    localparam [9:0] ADDR_KEEP = 10'd4;
    localparam [9:0] ADDR_STATUS = 10'd5;
    localparam [9:0] ADDR_FRAMES = 10'd6;
    localparam [9:0] ADDR_REGIONS = 10'd7;
    localparam [9:0] ADDR_DROPPED = 10'd8;
    localparam [9:0] ADDR_ABORTS = 10'd9;
    localparam [9:0] ADDR_MAP_REGION = 10'd10;
    localparam [9:0] ADDR_MAP_CODE = 10'd11;
    localparam [9:0] ADDR_REPLACED = 10'd12;

    localparam [6:0] MAX_COLS = 7'd80;
    localparam [5:0] MAX_ROWS = 6'd45;

    localparam IDLE = 2'd0;
    localparam ACCESS = 2'd1;
    localparam WINDOW = 2'd2;

    // The bus side sees the core reset through this flop, so the reset drives only reset pins.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_in_reset <= 1'b1;
        end else begin
            core_in_reset <= 1'b0;
        end
    end

    // Bus reset and request synchronizers
    wire      bus_running;
    wire      req_sync;
    reg       req_seen;
    reg [1:0] settle;

    sync_2ff u_bus_reset_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bus_alive),
        .q     (bus_running)
    );

    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_sync)
    );

    // req takes one flop more than the bus reset, so a req cleared by that reset is never served.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_seen <= 1'b0;
            settle <= 2'd0;
        end else begin
            req_seen <= req_sync;
            if (!bus_running) begin
                settle <= 2'd0;
            end else if (settle != 2'd3) begin
                settle <= settle + 2'd1;
            end
        end
    end

    wire quiet = ~bus_running | (settle != 2'd3);

    // Access payload
    reg [1:0]  state;
    reg [9:0]  access_addr;
    reg        access_write;
    reg [19:0] access_wdata;

    wire start = (state == IDLE) & ~quiet & (req_seen != ack);

    wire access_clock;

    clock_gate u_access_gate (
        .clk     (clk),
        .enable  (start),
        .scan_en (scan_en),
        .gclk    (access_clock)
    );

    always @(posedge access_clock) begin
        access_addr <= req_addr;
        access_write <= req_write;
        access_wdata <= req_wdata;
    end

    wire write_strobe = (state == ACCESS) & access_write;

    // Configuration registers
    reg [6:0] region_col;
    reg [5:0] region_row;

    wire [6:0] write_cols = access_wdata[6:0];
    wire [5:0] write_rows = access_wdata[13:8];

    // A gate in front of reset flops also opens while rst_n is low. A simulation that starts with
    // the synchronized reset already low sees no falling edge, so these flops need a clock edge
    // to take their reset values.
    wire write_ctrl = write_strobe & (access_addr == ADDR_CTRL);
    wire write_geometry = write_strobe & (access_addr == ADDR_GEOMETRY);
    wire write_enter = write_strobe & (access_addr == ADDR_ENTER);
    wire write_keep = write_strobe & (access_addr == ADDR_KEEP);
    wire write_map_region = write_strobe & (access_addr == ADDR_MAP_REGION);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_constrain_en <= 1'b0;
        end else if (write_ctrl) begin
            cfg_constrain_en <= access_wdata[0];
        end
    end

    wire geometry_clock;

    clock_gate u_geometry_gate (
        .clk     (clk),
        .enable  (write_geometry | ~rst_n),
        .scan_en (scan_en),
        .gclk    (geometry_clock)
    );

    always @(posedge geometry_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_cols <= MAX_COLS;
            cfg_rows <= MAX_ROWS;
        end else begin
            if (write_cols == 7'd0) begin
                cfg_cols <= 7'd1;
            end else if (write_cols > MAX_COLS) begin
                cfg_cols <= MAX_COLS;
            end else begin
                cfg_cols <= write_cols;
            end
            if (write_rows == 6'd0) begin
                cfg_rows <= 6'd1;
            end else if (write_rows > MAX_ROWS) begin
                cfg_rows <= MAX_ROWS;
            end else begin
                cfg_rows <= write_rows;
            end
        end
    end

    wire enter_clock;

    clock_gate u_enter_gate (
        .clk     (clk),
        .enable  (write_enter | ~rst_n),
        .scan_en (scan_en),
        .gclk    (enter_clock)
    );

    always @(posedge enter_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enter_mag <= 16'h1000;
            cfg_enter_ratio <= 4'd2;
        end else begin
            cfg_enter_mag <= access_wdata[15:0];
            cfg_enter_ratio <= access_wdata[19:16];
        end
    end

    wire keep_clock;

    clock_gate u_keep_gate (
        .clk     (clk),
        .enable  (write_keep | ~rst_n),
        .scan_en (scan_en),
        .gclk    (keep_clock)
    );

    always @(posedge keep_clock or negedge rst_n) begin
        if (!rst_n) begin
            cfg_keep_mag <= 16'h0800;
            cfg_keep_ratio <= 4'd1;
        end else begin
            cfg_keep_mag <= access_wdata[15:0];
            cfg_keep_ratio <= access_wdata[19:16];
        end
    end

    wire map_region_clock;

    clock_gate u_map_region_gate (
        .clk     (clk),
        .enable  (write_map_region | ~rst_n),
        .scan_en (scan_en),
        .gclk    (map_region_clock)
    );

    always @(posedge map_region_clock or negedge rst_n) begin
        if (!rst_n) begin
            region_col <= 7'd0;
            region_row <= 6'd0;
        end else begin
            region_col <= access_wdata[6:0];
            region_row <= access_wdata[13:8];
        end
    end

    // Event counters
    reg [15:0] frames;
    reg [31:0] regions;
    reg [15:0] dropped_lines;
    reg [15:0] bad_lines;
    reg [15:0] aborts;
    reg [31:0] replaced;

    // The saturating counters stop their clock at the top count, so the gate enable carries
    // the limit check.
    wire count_dropped = evt_line_dropped & (dropped_lines != 16'hFFFF);
    wire count_bad = evt_line_bad & (bad_lines != 16'hFFFF);
    wire count_abort = evt_frame_abort & (aborts != 16'hFFFF);

    wire frames_clock;
    wire regions_clock;
    wire dropped_clock;
    wire bad_clock;
    wire aborts_clock;
    wire replaced_clock;

    clock_gate u_frames_gate (
        .clk     (clk),
        .enable  (evt_frame_done | ~rst_n),
        .scan_en (scan_en),
        .gclk    (frames_clock)
    );

    clock_gate u_regions_gate (
        .clk     (clk),
        .enable  (evt_region_done | ~rst_n),
        .scan_en (scan_en),
        .gclk    (regions_clock)
    );

    clock_gate u_dropped_gate (
        .clk     (clk),
        .enable  (count_dropped | ~rst_n),
        .scan_en (scan_en),
        .gclk    (dropped_clock)
    );

    clock_gate u_bad_gate (
        .clk     (clk),
        .enable  (count_bad | ~rst_n),
        .scan_en (scan_en),
        .gclk    (bad_clock)
    );

    clock_gate u_aborts_gate (
        .clk     (clk),
        .enable  (count_abort | ~rst_n),
        .scan_en (scan_en),
        .gclk    (aborts_clock)
    );

    clock_gate u_replaced_gate (
        .clk     (clk),
        .enable  (evt_replaced | ~rst_n),
        .scan_en (scan_en),
        .gclk    (replaced_clock)
    );

    always @(posedge frames_clock or negedge rst_n) begin
        if (!rst_n) begin
            frames <= 16'd0;
        end else begin
            frames <= frames + 16'd1;
        end
    end

    always @(posedge regions_clock or negedge rst_n) begin
        if (!rst_n) begin
            regions <= 32'd0;
        end else begin
            regions <= regions + 32'd1;
        end
    end

    always @(posedge dropped_clock or negedge rst_n) begin
        if (!rst_n) begin
            dropped_lines <= 16'd0;
        end else begin
            dropped_lines <= dropped_lines + 16'd1;
        end
    end

    always @(posedge bad_clock or negedge rst_n) begin
        if (!rst_n) begin
            bad_lines <= 16'd0;
        end else begin
            bad_lines <= bad_lines + 16'd1;
        end
    end

    always @(posedge aborts_clock or negedge rst_n) begin
        if (!rst_n) begin
            aborts <= 16'd0;
        end else begin
            aborts <= aborts + 16'd1;
        end
    end

    always @(posedge replaced_clock or negedge rst_n) begin
        if (!rst_n) begin
            replaced <= 32'd0;
        end else begin
            replaced <= replaced + 32'd1;
        end
    end

    // Map window
    wire [6:0] col_word = region_col / 7'd5;

    // The remainder is below five, so three bits of the subtraction are enough.
    wire [2:0] col_field = region_col[2:0] - {col_word[0], 2'b00} - col_word[2:0];

    wire map_readable = map_valid & ~bist_hold & (region_col < map_cols) & (region_row < map_rows);

    wire [31:0] status_word = {10'd0, map_rows, 1'b0, map_cols, 5'd0, bist_hold, map_wsel, map_valid};

    // Read data
    reg [31:0] read_word;

    always @(*) begin
        case (access_addr)
            ADDR_ID: read_word = ID_VALUE;
            ADDR_CTRL: read_word = {31'd0, cfg_constrain_en};
            ADDR_GEOMETRY: read_word = {18'd0, cfg_rows, 1'b0, cfg_cols};
            ADDR_ENTER: read_word = {12'd0, cfg_enter_ratio, cfg_enter_mag};
            ADDR_KEEP: read_word = {12'd0, cfg_keep_ratio, cfg_keep_mag};
            ADDR_STATUS: read_word = status_word;
            ADDR_FRAMES: read_word = {16'd0, frames};
            ADDR_REGIONS: read_word = regions;
            ADDR_DROPPED: read_word = {bad_lines, dropped_lines};
            ADDR_ABORTS: read_word = {16'd0, aborts};
            ADDR_MAP_REGION: read_word = {18'd0, region_row, 1'b0, region_col};
            ADDR_MAP_CODE: read_word = {14'd0, bist_hold, 17'd0};
            ADDR_REPLACED: read_word = replaced;
            default: read_word = 32'd0;
        endcase
    end

    wire window_read = (state == ACCESS) & ~access_write & (access_addr == ADDR_MAP_CODE) & map_readable;

    // window_read and finish come through the map size compare, a cone of about six gates.
    wire window_clock;

    clock_gate u_window_gate (
        .clk     (clk),
        .enable  (window_read),
        .scan_en (scan_en),
        .gclk    (window_clock)
    );

    always @(posedge window_clock) begin
        win_word <= {region_row, 4'd0} + {3'd0, col_word};
        win_field <= col_field;
    end

    // Held read data
    wire finish = (state == ACCESS && !window_read) || (state == WINDOW && win_ack);
    wire read_clock;

    clock_gate u_read_gate (
        .clk     (clk),
        .enable  (finish),
        .scan_en (scan_en),
        .gclk    (read_clock)
    );

    always @(posedge read_clock) begin
        if (state == WINDOW) begin
            rdata <= {15'd0, 1'b1, 4'd0, win_code};
        end else begin
            rdata <= read_word;
        end
    end

    // Access sequence
    reg aborted;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            win_req <= 1'b0;
            aborted <= 1'b0;
            ack <= 1'b0;
            core_ready <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ACCESS;
                    end
                end
                ACCESS: begin
                    if (window_read) begin
                        state <= WINDOW;
                        win_req <= 1'b1;
                    end else begin
                        state <= IDLE;
                    end
                end
                WINDOW: begin
                    if (win_ack) begin
                        state <= IDLE;
                        win_req <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // A bus reset during an access marks it, so that the crossing is not reopened
            // before the access has finished.
            if (state == IDLE) begin
                aborted <= 1'b0;
            end else if (quiet) begin
                aborted <= 1'b1;
            end

            // Taking req_seen toggles ack after a normal access. After a bus reset it lines ack
            // up with the cleared req instead.
            if (finish || (state == IDLE && quiet)) begin
                ack <= req_seen;
            end

            core_ready <= ~quiet & ~aborted;
        end
    end

endmodule
