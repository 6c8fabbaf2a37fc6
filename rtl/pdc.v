// Phalanger-PDC periodicity detector and vector constrainer

module pdc #(
    parameter LANES = 6
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         luma_valid,
    output wire         luma_ready,
    input  wire [31:0]  luma_data,
    input  wire         luma_sof,
    input  wire         luma_eol,

    input  wire         cand_valid,
    output wire         cand_ready,
    input  wire [20:0]  cand_vector,
    input  wire [20:0]  cand_pred,
    input  wire [14:0]  cand_block,

    output wire         vec_valid,
    input  wire         vec_ready,
    output wire [20:0]  vec_vector,
    output wire [14:0]  vec_block,
    output wire         vec_replaced,

    input  wire [135:0] pass_in,
    output wire [135:0] pass_out,

    input  wire         hclk,
    input  wire         hresetn,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire         hready,
    input  wire [31:0]  hwdata,
    output wire         hreadyout,
    output wire         hresp,
    output wire [31:0]  hrdata,

    input  wire         tck,
    input  wire         trst_n,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

    // Resets
    wire core_rst_n;
    wire tap_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_tap_reset (
        .clk       (tck),
        .rst_in_n  (trst_n),
        .test_mode (test_mode),
        .rst_out_n (tap_rst_n)
    );

    // Scan chains are stitched by the flow, which also drives scan_out.
    assign scan_out = 8'd0;

    // These address and data bits reach no register, and scan_in is connected at stitching.
    wire unused_inputs = ^{haddr[1:0], hwdata[31:20], scan_in};

    // Passing bus
    pass_pipe u_pass_pipe (
        .clk      (clk),
        .pass_in  (pass_in),
        .pass_out (pass_out)
    );

    // Configuration and events
    wire        cfg_constrain_en;
    wire [6:0]  cfg_cols;
    wire [5:0]  cfg_rows;
    wire [15:0] cfg_enter_mag;
    wire [3:0]  cfg_enter_ratio;
    wire [15:0] cfg_keep_mag;
    wire [3:0]  cfg_keep_ratio;
    wire        evt_line_dropped;
    wire        evt_line_bad;
    wire        evt_frame_abort;
    wire        evt_region_done;
    wire        evt_frame_done;
    wire        evt_replaced;

    // Memory BIST broadcast
    wire        bist_hold;
    wire        bist_mode;
    wire [3:0]  bist_macro;
    wire [7:0]  bist_addr;
    wire        bist_write;
    wire        bist_read;
    wire        bist_data;
    wire        bist_clear;
    wire [13:0] bist_fail;

    // Luma port and accumulator
    wire        beat_valid;
    wire [31:0] beat_data;
    wire [8:0]  beat_index;
    wire [3:0]  beat_line;
    wire [1:0]  beat_count;
    wire        beat_row_end;
    wire [5:0]  done_row;
    wire [6:0]  done_cols;
    wire [5:0]  done_rows;
    wire [1:0]  done_count;
    wire [1:0]  bank_full;
    wire        column_read_en;
    wire [1:0]  column_read_pair;
    wire        column_read_bank;
    wire [6:0]  column_read_addr;
    wire        column_write_en;
    wire [1:0]  column_write_pair;
    wire        column_write_bank;
    wire [6:0]  column_write_addr;
    wire [47:0] column_write_data;
    wire        row_sum_en;
    wire [1:0]  row_sum_pair;
    wire        row_sum_bank;
    wire [7:0]  row_sum_addr;
    wire [1:0]  row_sum_field;
    wire [11:0] row_sum_data;
    wire [47:0] column_read_data;
    wire        row_done;
    wire        row_done_bank;

    luma_if u_luma_if (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .luma_valid       (luma_valid),
        .luma_data        (luma_data),
        .luma_sof         (luma_sof),
        .luma_eol         (luma_eol),
        .luma_ready       (luma_ready),
        .cfg_cols         (cfg_cols),
        .cfg_rows         (cfg_rows),
        .bist_hold        (bist_hold),
        .bank_full        (bank_full),
        .beat_valid       (beat_valid),
        .beat_data        (beat_data),
        .beat_index       (beat_index),
        .beat_line        (beat_line),
        .beat_count       (beat_count),
        .beat_row_end     (beat_row_end),
        .done_row         (done_row),
        .done_cols        (done_cols),
        .done_rows        (done_rows),
        .done_count       (done_count),
        .evt_line_dropped (evt_line_dropped),
        .evt_line_bad     (evt_line_bad),
        .evt_frame_abort  (evt_frame_abort)
    );

    proj_acc u_proj_acc (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .bist_hold         (bist_hold),
        .beat_valid        (beat_valid),
        .beat_data         (beat_data),
        .beat_index        (beat_index),
        .beat_line         (beat_line),
        .beat_count        (beat_count),
        .beat_row_end      (beat_row_end),
        .column_read_en    (column_read_en),
        .column_read_pair  (column_read_pair),
        .column_read_bank  (column_read_bank),
        .column_read_addr  (column_read_addr),
        .column_write_en   (column_write_en),
        .column_write_pair (column_write_pair),
        .column_write_bank (column_write_bank),
        .column_write_addr (column_write_addr),
        .column_write_data (column_write_data),
        .row_sum_en        (row_sum_en),
        .row_sum_pair      (row_sum_pair),
        .row_sum_bank      (row_sum_bank),
        .row_sum_addr      (row_sum_addr),
        .row_sum_field     (row_sum_field),
        .row_sum_data      (row_sum_data),
        .column_read_data  (column_read_data),
        .row_done          (row_done),
        .row_done_bank     (row_done_bank)
    );

    // Projection store
    wire        bank_release;
    wire        bank_release_bank;
    wire        spec_req;
    wire [1:0]  spec_pair;
    wire        spec_bank;
    wire [7:0]  spec_addr;
    wire        spec_grant;
    wire [1:0]  spec_select;
    wire [47:0] spec_data;

    proj_store u_proj_store (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .bist_hold         (bist_hold),
        .column_read_en    (column_read_en),
        .column_read_pair  (column_read_pair),
        .column_read_bank  (column_read_bank),
        .column_read_addr  (column_read_addr),
        .column_write_en   (column_write_en),
        .column_write_pair (column_write_pair),
        .column_write_bank (column_write_bank),
        .column_write_addr (column_write_addr),
        .column_write_data (column_write_data),
        .row_sum_en        (row_sum_en),
        .row_sum_pair      (row_sum_pair),
        .row_sum_bank      (row_sum_bank),
        .row_sum_addr      (row_sum_addr),
        .row_sum_field     (row_sum_field),
        .row_sum_data      (row_sum_data),
        .column_read_data  (column_read_data),
        .spec_req          (spec_req),
        .spec_pair         (spec_pair),
        .spec_bank         (spec_bank),
        .spec_addr         (spec_addr),
        .spec_grant        (spec_grant),
        .spec_select       (spec_select),
        .spec_data         (spec_data),
        .row_done          (row_done),
        .row_done_bank     (row_done_bank),
        .bank_release      (bank_release),
        .bank_release_bank (bank_release_bank),
        .bank_full         (bank_full),
        .bist_mode         (bist_mode),
        .bist_macro        (bist_macro),
        .bist_addr         (bist_addr),
        .bist_write        (bist_write),
        .bist_read         (bist_read),
        .bist_data         (bist_data),
        .bist_clear        (bist_clear),
        .fail              (bist_fail[7:0])
    );

    // Spectrum engine
    wire                 lane_clock_en;
    wire                 lane_clk;
    wire                 lane_step;
    wire                 lane_first;
    wire [4:0]           lane_pass_base;
    wire [15:0]          lane_sample;
    wire                 lane_load;
    wire                 lane_add;
    wire                 lane_correct;
    wire                 lane_shift;
    wire [26:0]          lane_correction;
    wire [30*LANES+29:0] lane_re;
    wire [30*LANES+29:0] lane_im;
    wire                 bin_valid;
    wire                 bin_axis;
    wire [4:0]           bin_k;
    wire [29:0]          bin_re;
    wire [29:0]          bin_im;
    wire [5:0]           bin_row;
    wire [6:0]           bin_col;
    wire [6:0]           bin_cols;
    wire [5:0]           bin_rows;

    spec_fetch #(
        .LANES (LANES)
    ) u_spec_fetch (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .bist_hold         (bist_hold),
        .bank_full         (bank_full),
        .done_row          (done_row),
        .done_cols         (done_cols),
        .done_rows         (done_rows),
        .done_count        (done_count),
        .bank_release      (bank_release),
        .bank_release_bank (bank_release_bank),
        .spec_req          (spec_req),
        .spec_pair         (spec_pair),
        .spec_bank         (spec_bank),
        .spec_addr         (spec_addr),
        .spec_grant        (spec_grant),
        .spec_select       (spec_select),
        .spec_data         (spec_data),
        .lane_clock_en     (lane_clock_en),
        .lane_step         (lane_step),
        .lane_first        (lane_first),
        .lane_pass_base    (lane_pass_base),
        .lane_sample       (lane_sample),
        .lane_load         (lane_load),
        .lane_add          (lane_add),
        .lane_correct      (lane_correct),
        .lane_shift        (lane_shift),
        .lane_correction   (lane_correction),
        .bin_valid         (bin_valid),
        .bin_axis          (bin_axis),
        .bin_k             (bin_k),
        .bin_row           (bin_row),
        .bin_col           (bin_col),
        .bin_cols          (bin_cols),
        .bin_rows          (bin_rows)
    );

    clock_gate u_lane_gate (
        .clk     (clk),
        .enable  (lane_clock_en),
        .scan_en (scan_en),
        .gclk    (lane_clk)
    );

    // The lanes form a shift chain that drains into lane 0, and the last lane shifts in zeros.
    assign lane_re[30*LANES +: 30] = 30'd0;
    assign lane_im[30*LANES +: 30] = 30'd0;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            spec_lane #(
                .LANE (lane)
            ) u_spec_lane (
                .clk        (lane_clk),
                .step       (lane_step),
                .first      (lane_first),
                .pass_base  (lane_pass_base),
                .sample     (lane_sample),
                .load       (lane_load),
                .add        (lane_add),
                .correct    (lane_correct),
                .shift      (lane_shift),
                .correction (lane_correction),
                .shift_re   (lane_re[30*(lane+1) +: 30]),
                .shift_im   (lane_im[30*(lane+1) +: 30]),
                .acc_re     (lane_re[30*lane +: 30]),
                .acc_im     (lane_im[30*lane +: 30])
            );
        end
    endgenerate

    assign bin_re = lane_re[29:0];
    assign bin_im = lane_im[29:0];

    // Peak picker
    wire        map_valid;
    wire        map_wsel;
    wire [6:0]  map_cols;
    wire [5:0]  map_rows;
    wire        hy_req;
    wire [9:0]  hy_word;
    wire        hy_valid;
    wire [59:0] hy_data;
    wire        wr_en;
    wire [9:0]  wr_word;
    wire [2:0]  wr_field;
    wire [11:0] wr_code;
    wire        map_swap;
    wire [6:0]  map_swap_cols;
    wire [5:0]  map_swap_rows;

    peak_pick u_peak_pick (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .bist_hold       (bist_hold),
        .bin_valid       (bin_valid),
        .bin_axis        (bin_axis),
        .bin_k           (bin_k),
        .bin_re          (bin_re),
        .bin_im          (bin_im),
        .bin_row         (bin_row),
        .bin_col         (bin_col),
        .bin_cols        (bin_cols),
        .bin_rows        (bin_rows),
        .cfg_enter_mag   (cfg_enter_mag),
        .cfg_enter_ratio (cfg_enter_ratio),
        .cfg_keep_mag    (cfg_keep_mag),
        .cfg_keep_ratio  (cfg_keep_ratio),
        .map_valid       (map_valid),
        .map_cols        (map_cols),
        .map_rows        (map_rows),
        .hy_req          (hy_req),
        .hy_word         (hy_word),
        .hy_valid        (hy_valid),
        .hy_data         (hy_data),
        .wr_en           (wr_en),
        .wr_word         (wr_word),
        .wr_field        (wr_field),
        .wr_code         (wr_code),
        .map_swap        (map_swap),
        .map_swap_cols   (map_swap_cols),
        .map_swap_rows   (map_swap_rows),
        .evt_region_done (evt_region_done),
        .evt_frame_done  (evt_frame_done)
    );

    // Map store
    wire        win_req;
    wire [9:0]  win_word;
    wire [2:0]  win_field;
    wire        win_ack;
    wire [11:0] win_code;
    wire        cr_req;
    wire [9:0]  cr_word;
    wire        cr_gnt;
    wire [59:0] cr_data;

    // An aborted frame and every BIST run leave no valid map behind.
    wire map_clear = evt_frame_abort | bist_hold;

    map_store u_map_store (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .map_swap      (map_swap),
        .map_swap_cols (map_swap_cols),
        .map_swap_rows (map_swap_rows),
        .map_clear     (map_clear),
        .map_valid     (map_valid),
        .map_wsel      (map_wsel),
        .map_cols      (map_cols),
        .map_rows      (map_rows),
        .wr_en         (wr_en),
        .wr_word       (wr_word),
        .wr_field      (wr_field),
        .wr_code       (wr_code),
        .hy_req        (hy_req),
        .hy_word       (hy_word),
        .hy_valid      (hy_valid),
        .hy_data       (hy_data),
        .win_req       (win_req),
        .win_word      (win_word),
        .win_field     (win_field),
        .win_ack       (win_ack),
        .win_code      (win_code),
        .cr_req        (cr_req),
        .cr_word       (cr_word),
        .cr_gnt        (cr_gnt),
        .cr_data       (cr_data),
        .bist_mode     (bist_mode),
        .bist_macro    (bist_macro),
        .bist_addr     (bist_addr),
        .bist_write    (bist_write),
        .bist_read     (bist_read),
        .bist_data     (bist_data),
        .bist_clear    (bist_clear),
        .fail          (bist_fail[13:8])
    );

    // Constrainer
    wire constrainer_idle;

    constrainer u_constrainer (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .bist_hold        (bist_hold),
        .cfg_constrain_en (cfg_constrain_en),
        .cand_valid       (cand_valid),
        .cand_ready       (cand_ready),
        .cand_vector      (cand_vector),
        .cand_pred        (cand_pred),
        .cand_block       (cand_block),
        .vec_valid        (vec_valid),
        .vec_ready        (vec_ready),
        .vec_vector       (vec_vector),
        .vec_block        (vec_block),
        .vec_replaced     (vec_replaced),
        .map_valid        (map_valid),
        .map_cols         (map_cols),
        .map_rows         (map_rows),
        .map_swap         (map_swap),
        .map_swap_cols    (map_swap_cols),
        .map_swap_rows    (map_swap_rows),
        .map_clear        (map_clear),
        .cr_req           (cr_req),
        .cr_word          (cr_word),
        .cr_gnt           (cr_gnt),
        .cr_data          (cr_data),
        .evt_replaced     (evt_replaced),
        .units_idle       (constrainer_idle)
    );

    // Registers and the AHB crossing
    wire        ahb_bus_alive;
    wire        ahb_core_in_reset;
    wire        ahb_req;
    wire [9:0]  ahb_req_addr;
    wire        ahb_req_write;
    wire [19:0] ahb_req_wdata;
    wire        ahb_ack;
    wire        ahb_core_ready;
    wire [31:0] ahb_rdata;

    ahb_if u_ahb_if (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .scan_en       (scan_en),
        .hsel          (hsel),
        .haddr         (haddr[11:2]),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
        .hready        (hready),
        .hwdata        (hwdata[19:0]),
        .hreadyout     (hreadyout),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .core_in_reset (ahb_core_in_reset),
        .bus_alive     (ahb_bus_alive),
        .req           (ahb_req),
        .req_addr      (ahb_req_addr),
        .req_write     (ahb_req_write),
        .req_wdata     (ahb_req_wdata),
        .ack           (ahb_ack),
        .core_ready    (ahb_core_ready),
        .rdata         (ahb_rdata)
    );

    ctrl_regs u_ctrl_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .bus_alive        (ahb_bus_alive),
        .req              (ahb_req),
        .req_addr         (ahb_req_addr),
        .req_write        (ahb_req_write),
        .req_wdata        (ahb_req_wdata),
        .ack              (ahb_ack),
        .core_ready       (ahb_core_ready),
        .core_in_reset    (ahb_core_in_reset),
        .rdata            (ahb_rdata),
        .evt_line_dropped (evt_line_dropped),
        .evt_line_bad     (evt_line_bad),
        .evt_frame_abort  (evt_frame_abort),
        .evt_region_done  (evt_region_done),
        .evt_frame_done   (evt_frame_done),
        .evt_replaced     (evt_replaced),
        .map_valid        (map_valid),
        .map_wsel         (map_wsel),
        .map_cols         (map_cols),
        .map_rows         (map_rows),
        .bist_hold        (bist_hold),
        .win_req          (win_req),
        .win_word         (win_word),
        .win_field        (win_field),
        .win_ack          (win_ack),
        .win_code         (win_code),
        .cfg_constrain_en (cfg_constrain_en),
        .cfg_cols         (cfg_cols),
        .cfg_rows         (cfg_rows),
        .cfg_enter_mag    (cfg_enter_mag),
        .cfg_enter_ratio  (cfg_enter_ratio),
        .cfg_keep_mag     (cfg_keep_mag),
        .cfg_keep_ratio   (cfg_keep_ratio)
    );

    // TAP and memory BIST
    wire        tap_alive;
    wire        tap_req;
    wire [13:0] tap_mask;
    wire        tap_ack;
    wire        tap_ready;
    wire        bist_running;
    wire        bist_done;
    wire [13:0] bist_status_fail;

    jtag_tap u_jtag_tap (
        .tck          (tck),
        .rst_n        (tap_rst_n),
        .scan_en      (scan_en),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .tap_alive    (tap_alive),
        .bist_req     (tap_req),
        .bist_mask    (tap_mask),
        .bist_ack     (tap_ack),
        .bist_ready   (tap_ready),
        .bist_running (bist_running),
        .bist_done    (bist_done),
        .bist_fail    (bist_status_fail)
    );

    // A window read still in flight must finish before the macros change hands.
    wire units_idle = constrainer_idle & ~win_req;

    mbist u_mbist (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .tap_alive   (tap_alive),
        .req         (tap_req),
        .mask        (tap_mask),
        .ack         (tap_ack),
        .ready       (tap_ready),
        .running     (bist_running),
        .done        (bist_done),
        .status_fail (bist_status_fail),
        .units_idle  (units_idle),
        .fail        (bist_fail),
        .bist_hold   (bist_hold),
        .bist_mode   (bist_mode),
        .bist_macro  (bist_macro),
        .bist_addr   (bist_addr),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_data   (bist_data),
        .bist_clear  (bist_clear)
    );

endmodule
