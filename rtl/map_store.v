// Period map store. Six 256x64 macros hold two frame maps of three, and each
// pair (M0/M3, M1/M4, M2/M5) shares a channel with its BIST collar. The peak
// picker writes the write map while three readers share the completed map,
// with the hysteresis read first, then the register window, then the
// constrainer. Each pair captures its read data one cycle after the read, into
// a register of the constrainer's own or one shared by the other two readers.

module map_store (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,

    input  wire        map_swap,
    input  wire [6:0]  map_swap_cols,
    input  wire [5:0]  map_swap_rows,
    input  wire        map_clear,
    output reg         map_valid,
    output reg         map_wsel,
    output reg  [6:0]  map_cols,
    output reg  [5:0]  map_rows,

    input  wire        wr_en,
    input  wire [9:0]  wr_word,
    input  wire [2:0]  wr_field,
    input  wire [11:0] wr_code,

    input  wire        hy_req,
    input  wire [9:0]  hy_word,
    output reg         hy_valid,
    output wire [59:0] hy_data,

    input  wire        win_req,
    input  wire [9:0]  win_word,
    input  wire [2:0]  win_field,
    output reg         win_ack,
    output reg  [11:0] win_code,

    input  wire        cr_req,
    input  wire [9:0]  cr_word,
    output wire        cr_gnt,
    output wire [59:0] cr_data,

    input  wire        bist_mode,
    input  wire [3:0]  bist_macro,
    input  wire [7:0]  bist_addr,
    input  wire        bist_write,
    input  wire        bist_read,
    input  wire        bist_data,
    input  wire        bist_clear,
    output wire [5:0]  fail
);

    // Map state
    // The gate also opens in reset, because a start with rst_n already low gives no falling edge.
    wire swap_clock;

    clock_gate u_swap_gate (
        .clk     (clk),
        .enable  (map_swap | ~rst_n),
        .scan_en (scan_en),
        .gclk    (swap_clock)
    );

    always @(posedge swap_clock or negedge rst_n) begin
        if (!rst_n) begin
            map_wsel <= 1'b0;
            map_cols <= 7'd0;
            map_rows <= 6'd0;
        end else begin
            map_wsel <= ~map_wsel;
            map_cols <= map_swap_cols;
            map_rows <= map_swap_rows;
        end
    end

    // A clear in the same cycle as a swap wins, so a frame that ends as BIST
    // or an abort begins never leaves the map marked valid.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_valid <= 1'b0;
        end else if (map_clear) begin
            map_valid <= 1'b0;
        end else if (map_swap) begin
            map_valid <= 1'b1;
        end
    end

    // Arbitration
    reg win_pending;

    wire win_open = win_req & ~win_pending & ~win_ack;
    wire win_blocked = hy_req & (hy_word[9:8] == win_word[9:8]);
    wire win_grant = win_open & ~win_blocked;
    wire cr_hy_blocked = hy_req & (hy_word[9:8] == cr_word[9:8]);
    wire cr_win_blocked = win_open & (win_word[9:8] == cr_word[9:8]);

    assign cr_gnt = cr_req & ~cr_hy_blocked & ~cr_win_blocked;

    // Write data and mask, shared by all six macros
    wire [63:0] write_data = {4'b0000, wr_code, wr_code, wr_code, wr_code, wr_code};
    wire [63:0] write_mask;

    assign write_mask[11:0] = {12{wr_field == 3'd0}};
    assign write_mask[23:12] = {12{wr_field == 3'd1}};
    assign write_mask[35:24] = {12{wr_field == 3'd2}};
    assign write_mask[47:36] = {12{wr_field == 3'd3}};
    assign write_mask[59:48] = {12{wr_field == 3'd4}};
    assign write_mask[63:60] = 4'b0000;

    // Macro pairs
    wire [179:0] cr_captured;
    wire [179:0] other_captured;

    genvar index;
    generate
        for (index = 0; index < 3; index = index + 1) begin : pair
            localparam [1:0] PAIR = index;
            localparam [3:0] LOW_MACRO = 8 + index;
            localparam [3:0] HIGH_MACRO = 11 + index;

            wire write_hit = wr_en & (wr_word[9:8] == PAIR);
            wire hy_hit = hy_req & (hy_word[9:8] == PAIR);
            wire win_hit = win_open & (win_word[9:8] == PAIR);
            wire cr_hit = cr_req & (cr_word[9:8] == PAIR);
            wire read_hit = hy_hit | win_hit | cr_hit;
            wire [7:0] read_address = hy_hit ? hy_word[7:0] : (win_hit ? win_word[7:0] : cr_word[7:0]);

            // Map 0 (low macro) is written while map_wsel is 0, and read otherwise.
            wire low_writes = ~map_wsel;

            wire        low_men = low_writes ? write_hit : read_hit;
            wire        low_wen = low_writes & write_hit;
            wire        low_ren = ~low_writes & read_hit;
            wire [7:0]  low_address = low_writes ? wr_word[7:0] : read_address;
            wire        high_men = low_writes ? read_hit : write_hit;
            wire        high_wen = ~low_writes & write_hit;
            wire        high_ren = low_writes & read_hit;
            wire [7:0]  high_address = low_writes ? read_address : wr_word[7:0];
            wire [63:0] low_dout;
            wire [63:0] high_dout;

            // BIST collar
            wire        bist_en;
            wire        bist_men_low;
            wire        bist_men_high;
            wire        bist_wen;
            wire        bist_ren;
            wire [7:0]  bist_address;
            wire [63:0] bist_din;
            wire [63:0] bist_bm;

            mbist_collar #(
                .WIDTH (64),
                .LO    (LOW_MACRO),
                .HI    (HIGH_MACRO)
            ) u_collar (
                .clk         (clk),
                .rst_n       (rst_n),
                .scan_en     (scan_en),
                .bist_mode   (bist_mode),
                .bist_macro  (bist_macro),
                .bist_addr   (bist_addr),
                .bist_write  (bist_write),
                .bist_read   (bist_read),
                .bist_data   (bist_data),
                .bist_clear  (bist_clear),
                .dout_lo     (low_dout),
                .dout_hi     (high_dout),
                .bist_en     (bist_en),
                .bist_men_lo (bist_men_low),
                .bist_men_hi (bist_men_high),
                .bist_wen    (bist_wen),
                .bist_ren    (bist_ren),
                .bist_addr_q (bist_address),
                .bist_din    (bist_din),
                .bist_bm     (bist_bm),
                .fail_lo     (fail[index]),
                .fail_hi     (fail[3 + index])
            );

            sram_256x64 u_map0 (
                .clk       (clk),
                .test_mode (test_mode),
                .men       (low_men),
                .wen       (low_wen),
                .ren       (low_ren),
                .addr      (low_address),
                .din       (write_data),
                .bm        (write_mask),
                .dout      (low_dout),
                .bist_en   (bist_en),
                .bist_men  (bist_men_low),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_address),
                .bist_din  (bist_din),
                .bist_bm   (bist_bm)
            );

            sram_256x64 u_map1 (
                .clk       (clk),
                .test_mode (test_mode),
                .men       (high_men),
                .wen       (high_wen),
                .ren       (high_ren),
                .addr      (high_address),
                .din       (write_data),
                .bm        (write_mask),
                .dout      (high_dout),
                .bist_en   (bist_en),
                .bist_men  (bist_men_high),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_address),
                .bist_din  (bist_din),
                .bist_bm   (bist_bm)
            );

            // Capture one cycle after the read
            reg        read_high;
            reg        cr_read;
            reg        other_read;
            reg [59:0] cr_capture;
            reg [59:0] other_capture;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    cr_read <= 1'b0;
                    other_read <= 1'b0;
                end else begin
                    cr_read <= cr_hit & ~hy_hit & ~win_hit;
                    other_read <= hy_hit | win_hit;
                end
            end

            always @(posedge clk) begin
                if (read_hit) begin
                    read_high <= low_writes;
                end
            end

            // The gates keep the enable multiplexers out of the macro's
            // output path, which has about 1 ns left after the access time.
            wire cr_clock;
            wire other_clock;

            clock_gate u_cr_gate (
                .clk     (clk),
                .enable  (cr_read),
                .scan_en (scan_en),
                .gclk    (cr_clock)
            );

            clock_gate u_other_gate (
                .clk     (clk),
                .enable  (other_read),
                .scan_en (scan_en),
                .gclk    (other_clock)
            );

            wire [59:0] read_data = read_high ? high_dout[59:0] : low_dout[59:0];

            always @(posedge cr_clock) begin
                cr_capture <= read_data;
            end

            always @(posedge other_clock) begin
                other_capture <= read_data;
            end

            assign cr_captured[60 * index +: 60] = cr_capture;
            assign other_captured[60 * index +: 60] = other_capture;
        end
    endgenerate

    // Hysteresis return
    reg       hy_pending;
    reg [1:0] hy_pair_pending;
    reg [1:0] hy_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hy_pending <= 1'b0;
            hy_valid <= 1'b0;
        end else begin
            hy_pending <= hy_req;
            hy_valid <= hy_pending;
        end
    end

    always @(posedge clk) begin
        hy_pair_pending <= hy_word[9:8];
        hy_pair <= hy_pair_pending;
    end

    assign hy_data = (hy_pair == 2'd0) ? other_captured[59:0] : ((hy_pair == 2'd1) ? other_captured[119:60] : other_captured[179:120]);

    // Window return
    reg [1:0]  win_pair_pending;
    reg [2:0]  win_field_pending;
    reg [1:0]  win_pair;
    reg [2:0]  win_field_held;
    reg [59:0] win_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_pending <= 1'b0;
            win_ack <= 1'b0;
        end else begin
            win_pending <= win_grant;
            win_ack <= win_pending;
        end
    end

    always @(posedge clk) begin
        win_pair_pending <= win_word[9:8];
        win_field_pending <= win_field;
        win_pair <= win_pair_pending;
        win_field_held <= win_field_pending;
    end

    always @(*) begin
        case (win_pair)
            2'd0: win_data = other_captured[59:0];
            2'd1: win_data = other_captured[119:60];
            default: win_data = other_captured[179:120];
        endcase
    end

    always @(*) begin
        case (win_field_held)
            3'd0: win_code = win_data[11:0];
            3'd1: win_code = win_data[23:12];
            3'd2: win_code = win_data[35:24];
            3'd3: win_code = win_data[47:36];
            default: win_code = win_data[59:48];
        endcase
    end

    // Constrainer return
    reg       cr_pending;
    reg [1:0] cr_pair_pending;
    reg [1:0] cr_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cr_pending <= 1'b0;
        end else begin
            cr_pending <= cr_gnt;
        end
    end

    always @(posedge clk) begin
        if (cr_gnt) begin
            cr_pair_pending <= cr_word[9:8];
        end
        if (cr_pending) begin
            cr_pair <= cr_pair_pending;
        end
    end

    assign cr_data = (cr_pair == 2'd0) ? cr_captured[59:0] : ((cr_pair == 2'd1) ? cr_captured[119:60] : cr_captured[179:120]);

endmodule
