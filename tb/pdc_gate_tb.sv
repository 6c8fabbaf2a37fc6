// Activity of the register-group clock gates of pdc, in a workload and in idle intervals
`timescale 1ns/1ps

package pdc_gate_pkg;

    localparam int GATES   = 53;
    localparam int COLLARS = 7;

    // Core clock gates first, then the bus and TAP gates
    localparam string GATE_NAMES [GATES] = '{
        "u_luma_if.u_port_gate",
        "u_luma_if.u_frame_gate",
        "u_luma_if.u_beat_gate",
        "u_luma_if.u_done_gate",
        "u_proj_acc.u_stage1_gate",
        "u_proj_acc.u_stage2_gate",
        "u_proj_acc.u_column_gate",
        "u_proj_acc.u_pending_gate",
        "u_proj_store.g_pair[0].u_acc_capture_gate",
        "u_proj_store.g_pair[1].u_acc_capture_gate",
        "u_proj_store.g_pair[2].u_acc_capture_gate",
        "u_proj_store.g_pair[3].u_acc_capture_gate",
        "u_proj_store.g_pair[0].u_spec_capture_gate",
        "u_proj_store.g_pair[1].u_spec_capture_gate",
        "u_proj_store.g_pair[2].u_spec_capture_gate",
        "u_proj_store.g_pair[3].u_spec_capture_gate",
        "u_proj_store.g_pair[0].u_collar.u_capture_gate",
        "u_proj_store.g_pair[1].u_collar.u_capture_gate",
        "u_proj_store.g_pair[2].u_collar.u_capture_gate",
        "u_proj_store.g_pair[3].u_collar.u_capture_gate",
        "u_map_store.pair[0].u_collar.u_capture_gate",
        "u_map_store.pair[1].u_collar.u_capture_gate",
        "u_map_store.pair[2].u_collar.u_capture_gate",
        "u_map_store.u_swap_gate",
        "u_spec_fetch.u_row_gate",
        "u_spec_fetch.u_issue_gate",
        "u_spec_fetch.u_request_gate",
        "u_spec_fetch.u_tag_gate",
        "u_peak_pick.u_abs_gate",
        "u_peak_pick.u_split_gate",
        "u_peak_pick.u_magnitude_gate",
        "u_peak_pick.u_sum_gate",
        "u_peak_pick.u_code_gate",
        "u_ctrl_regs.u_access_gate",
        "u_ctrl_regs.u_geometry_gate",
        "u_ctrl_regs.u_enter_gate",
        "u_ctrl_regs.u_keep_gate",
        "u_ctrl_regs.u_map_region_gate",
        "u_ctrl_regs.u_frames_gate",
        "u_ctrl_regs.u_regions_gate",
        "u_ctrl_regs.u_dropped_gate",
        "u_ctrl_regs.u_bad_gate",
        "u_ctrl_regs.u_aborts_gate",
        "u_ctrl_regs.u_replaced_gate",
        "u_ctrl_regs.u_window_gate",
        "u_ctrl_regs.u_read_gate",
        "u_mbist.u_selected_gate",
        "u_mbist.u_status_gate",
        "u_ahb_if.u_payload_gate",
        "u_ahb_if.u_read_gate",
        "u_jtag_tap.u_shift_gate",
        "u_jtag_tap.u_control_gate",
        "u_jtag_tap.u_mask_gate"
    };

    localparam int FIRST_HCLK_GATE = 48;
    localparam int FIRST_TCK_GATE  = 50;

    // Collar of each BIST capture gate, as a prefix of its macros' paths
    localparam string COLLAR_NAMES [COLLARS] = '{
        "u_proj_store.g_pair[0].",
        "u_proj_store.g_pair[1].",
        "u_proj_store.g_pair[2].",
        "u_proj_store.g_pair[3].",
        "u_map_store.pair[0].",
        "u_map_store.pair[1].",
        "u_map_store.pair[2]."
    };

    int pulses [GATES];
    bit enable_before [GATES];
    int enrolled [GATES];
    int collar_macros [COLLARS];
    bit bist_read [COLLARS];
    bit macro_read [COLLARS];
    int macro_enables [COLLARS];
    bit bist_enabled = 1'b0;

    // Instance paths differ between the RTL, the flat copy of the mutants and the netlists
    // (escaped names, '/' as separator), so they are compared in one plain form.
    function automatic string plain_path(input string path);
        string result = "";
        for (int i = 0; i < path.len(); i++) begin
            if (path[i] == "/")
                result = {result, "."};
            else if (path[i] != "\\" && path[i] != " ")
                result = {result, path.substr(i, i)};
        end
        return result;
    endfunction

    function automatic bit contains(input string text, input string part);
        for (int i = 0; i + part.len() <= text.len(); i++)
            if (text.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic int enrol_gate(input string path);
        string plain = plain_path(path);
        for (int g = 0; g < GATES; g++)
            if (contains(plain, {".dut.", GATE_NAMES[g], ".u_cell."})) begin
                enrolled[g]++;
                return g;
            end
        return -1;
    endfunction

    function automatic int enrol_macro(input string path);
        string plain = plain_path(path);
        for (int c = 0; c < COLLARS; c++)
            if (contains(plain, {".dut.", COLLAR_NAMES[c]})) begin
                collar_macros[c]++;
                return c;
            end
        return -1;
    endfunction

endpackage

// Bound into every clock-gate cell. Gates that are not on the list are ignored.
module pdc_gate_probe (
    input wire CLK,
    input wire GATE,
    input wire GCLK
);
    import pdc_gate_pkg::*;

    int index = -1;

    initial index = enrol_gate($sformatf("%m"));

    always @(posedge CLK)
        if (index >= 0)
            enable_before[index] = GATE;

    always @(posedge GCLK)
        if (index >= 0)
            pulses[index] = pulses[index] + 1;

endmodule

// Bound into every macro model. The BIST pins are registers of the collar, so they are
// stable at the falling edge.
module pdc_macro_probe (
    input wire A_CLK,
    input wire A_MEN,
    input wire A_REN,
    input wire A_BIST_EN,
    input wire A_BIST_MEN,
    input wire A_BIST_REN
);
    import pdc_gate_pkg::*;

    int collar = -1;

    initial collar = enrol_macro($sformatf("%m"));

    always @(negedge A_CLK) begin
        if (collar >= 0 && A_BIST_MEN && A_BIST_REN)
            bist_read[collar] = 1'b1;
        if (collar >= 0 && A_MEN && A_REN)
            macro_read[collar] = 1'b1;
        if (collar >= 0 && A_MEN)
            macro_enables[collar]++;
        if (A_BIST_EN)
            bist_enabled = 1'b1;
    end

endmodule

module pdc_gate_tb;
    import pdc_gate_pkg::*;

    bind sg13g2_slgcp_1 pdc_gate_probe u_gate_probe (
        .CLK  (CLK),
        .GATE (GATE),
        .GCLK (GCLK)
    );

    bind RM_IHPSG13_1P_256x48_c2_bm_bist pdc_macro_probe u_macro_probe (
        .A_CLK      (A_CLK),
        .A_MEN      (A_MEN),
        .A_REN      (A_REN),
        .A_BIST_EN  (A_BIST_EN),
        .A_BIST_MEN (A_BIST_MEN),
        .A_BIST_REN (A_BIST_REN)
    );

    bind RM_IHPSG13_1P_256x64_c2_bm_bist pdc_macro_probe u_macro_probe (
        .A_CLK      (A_CLK),
        .A_MEN      (A_MEN),
        .A_REN      (A_REN),
        .A_BIST_EN  (A_BIST_EN),
        .A_BIST_MEN (A_BIST_MEN),
        .A_BIST_REN (A_BIST_REN)
    );

    // Register map and TAP
    localparam logic [11:0] REG_ID         = 12'h000;
    localparam logic [11:0] REG_CTRL       = 12'h004;
    localparam logic [11:0] REG_GEOMETRY   = 12'h008;
    localparam logic [11:0] REG_ENTER      = 12'h00C;
    localparam logic [11:0] REG_KEEP       = 12'h010;
    localparam logic [11:0] REG_STATUS     = 12'h014;
    localparam logic [11:0] REG_FRAMES     = 12'h018;
    localparam logic [11:0] REG_REGIONS    = 12'h01C;
    localparam logic [11:0] REG_DROPPED    = 12'h020;
    localparam logic [11:0] REG_ABORTS     = 12'h024;
    localparam logic [11:0] REG_MAP_REGION = 12'h028;
    localparam logic [11:0] REG_MAP_CODE   = 12'h02C;
    localparam logic [11:0] REG_REPLACED   = 12'h030;

    localparam logic [3:0] IR_IDCODE       = 4'b0001;
    localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    // One macro of every collar: P0 to P3 and M0 to M2
    localparam logic [13:0] BIST_MASK = 14'h070F;

    // Picture of 2 x 2 regions
    localparam int COLS          = 2;
    localparam int ROWS          = 2;
    localparam int LINE_BEATS    = 4 * COLS;
    localparam int FRAME_LINES   = 16 * ROWS;
    localparam int CLEAN_FRAMES  = 3;
    localparam int CANDIDATES    = 40;
    localparam int IDLE_CYCLES   = 600;
    localparam int DRAIN_CYCLES  = 3000;

    // Clocks
    localparam real HCLK_PERIOD = 10.0;
    localparam real TCK_PERIOD  = 50.0;
    localparam real DRIVE_DELAY = 0.5;
    localparam real JUDGE_DELAY = 1.0;

    real period_ns = 7.5;

    logic clk = 1'b0;
    logic hclk = 1'b0;
    logic tck = 1'b0;

    initial begin : core_clock
        void'($value$plusargs("period_ns=%f", period_ns));
        #1.0;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin : fabric_clock
        #2.3;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    initial begin : tap_clock
        #3.9;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // Ports
    logic         rst_n = 1'b1;
    logic         hresetn = 1'b1;
    logic         trst_n = 1'b1;
    logic         luma_valid = 1'b0;
    logic         luma_ready;
    logic [31:0]  luma_data = '0;
    logic         luma_sof = 1'b0;
    logic         luma_eol = 1'b0;
    logic         cand_valid = 1'b0;
    logic         cand_ready;
    logic [20:0]  cand_vector = '0;
    logic [20:0]  cand_pred = '0;
    logic [14:0]  cand_block = '0;
    logic         vec_valid;
    logic         vec_ready = 1'b1;
    logic [20:0]  vec_vector;
    logic [14:0]  vec_block;
    logic         vec_replaced;
    logic [135:0] pass_out;
    logic         hsel = 1'b0;
    logic [11:0]  haddr = '0;
    logic [1:0]   htrans = 2'b00;
    logic         hwrite = 1'b0;
    logic [31:0]  hwdata = '0;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic         tms = 1'b1;
    logic         tdi = 1'b0;
    logic         tdo;
    logic [7:0]   scan_out;

    pdc dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .luma_valid   (luma_valid),
        .luma_ready   (luma_ready),
        .luma_data    (luma_data),
        .luma_sof     (luma_sof),
        .luma_eol     (luma_eol),
        .cand_valid   (cand_valid),
        .cand_ready   (cand_ready),
        .cand_vector  (cand_vector),
        .cand_pred    (cand_pred),
        .cand_block   (cand_block),
        .vec_valid    (vec_valid),
        .vec_ready    (vec_ready),
        .vec_vector   (vec_vector),
        .vec_block    (vec_block),
        .vec_replaced (vec_replaced),
        .pass_in      (136'h0),
        .pass_out     (pass_out),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (hsel),
        .haddr        (haddr),
        .htrans       (htrans),
        .hwrite       (hwrite),
        .hsize        (3'b010),
        .hready       (hreadyout),
        .hwdata       (hwdata),
        .hreadyout    (hreadyout),
        .hresp        (hresp),
        .hrdata       (hrdata),
        .tck          (tck),
        .trst_n       (trst_n),
        .tms          (tms),
        .tdi          (tdi),
        .tdo          (tdo),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'h0),
        .scan_out     (scan_out)
    );

    // Failures
    int    error_count = 0;
    int    gate_errors [GATES];
    string failed_gates = "";
    string macro_failures = "";

    function automatic void fail(input string message);
        error_count++;
        if (error_count <= 60)
            $display("%0.1f ns ERROR %s", $realtime, message);
    endfunction

    function automatic void gate_fail(input int g, input string message);
        if (gate_errors[g] == 0)
            failed_gates = {failed_gates, " ", GATE_NAMES[g]};
        gate_errors[g]++;
        if (gate_errors[g] <= 3)
            fail({GATE_NAMES[g], " ", message});
        else
            error_count++;
    endfunction

    // Phases
    localparam int PHASE_RESET      = 0;
    localparam int PHASE_FIRST_IDLE = 1;
    localparam int PHASE_WORKLOAD   = 2;
    localparam int PHASE_LAST_IDLE  = 3;
    localparam int PHASE_DONE       = 4;

    int phase = PHASE_RESET;
    int seen [GATES];
    int workload_pulses [GATES];
    int idle_pulses [GATES];

    // Each gate's load condition
    localparam int SOURCE_EXACT = 0;
    localparam int SOURCE_COUNT = 1;
    localparam int SOURCE_PIN   = 2;

    int    gate_source [GATES];
    string gate_reference [GATES];
    int    expected_count [GATES];
    bit    open_when_idle [GATES];

    function automatic int gate_index(input string name);
        for (int g = 0; g < GATES; g++)
            if (GATE_NAMES[g] == name)
                return g;
        $fatal(1, "no gate named %s", name);
        return -1;
    endfunction

    function automatic void source(input string name, input int kind, input string reference);
        int g = gate_index(name);
        gate_source[g] = kind;
        gate_reference[g] = reference;
    endfunction

    int G_PORT, G_FRAME, G_BEAT, G_DONE, G_STAGE1, G_STAGE2, G_COLUMN, G_PENDING;
    int G_SWAP, G_ABS, G_SPLIT, G_MAGNITUDE, G_CODE;
    int G_ACCESS, G_GEOMETRY, G_ENTER, G_KEEP, G_MAP_REGION, G_FRAMES, G_REGIONS;
    int G_DROPPED, G_BAD, G_ABORTS, G_REPLACED, G_WINDOW, G_READ, G_SELECTED, G_STATUS;
    int G_PAYLOAD, G_BUS_READ, G_SHIFT, G_CONTROL, G_MASK;
    int G_COLLAR [COLLARS];

    initial begin : gate_sources
        for (int g = 0; g < GATES; g++) begin
            gate_source[g] = SOURCE_PIN;
            gate_reference[g] = "enable pin";
        end

        // Per edge, from the ports, the bench's own beats and the macro pins
        source("u_luma_if.u_port_gate", SOURCE_EXACT, "luma_ready");
        // The port registers load whenever luma_ready is high, which it is in idle cycles too.
        // A stuck enable on this gate shows only in reset, in BIST and while a bank is full.
        open_when_idle[gate_index("u_luma_if.u_port_gate")] = 1'b1;
        source("u_luma_if.u_frame_gate", SOURCE_EXACT, "sof beat, edge+1");
        source("u_luma_if.u_beat_gate", SOURCE_EXACT, "good beat, edge+1");
        source("u_luma_if.u_done_gate", SOURCE_EXACT, "row end beat, edge+1");
        source("u_proj_acc.u_stage1_gate", SOURCE_EXACT, "good beat, edge+2");
        source("u_proj_acc.u_stage2_gate", SOURCE_EXACT, "good beat, edge+3");
        source("u_proj_acc.u_column_gate", SOURCE_EXACT, "good beat, edge+4");
        source("u_proj_acc.u_pending_gate", SOURCE_EXACT, "beat 3 of region, edge+4");
        source("u_ctrl_regs.u_dropped_gate", SOURCE_EXACT, "surplus line end, edge+2");
        source("u_ctrl_regs.u_bad_gate", SOURCE_EXACT, "bad line, edge+2");
        source("u_ctrl_regs.u_aborts_gate", SOURCE_EXACT, "abort, edge+2");
        source("u_ctrl_regs.u_replaced_gate", SOURCE_EXACT, "vec_replaced taken, edge+1");
        for (int c = 0; c < COLLARS; c++)
            source(GATE_NAMES[16 + c], SOURCE_EXACT, "macro BIST read pins, edge+1");
        source("u_jtag_tap.u_shift_gate", SOURCE_EXACT, "TAP Capture-DR, Shift-DR");
        source("u_jtag_tap.u_control_gate", SOURCE_EXACT, "TAP Update-DR of MBIST_CTRL");

        // Totals over the workload
        source("u_map_store.u_swap_gate", SOURCE_COUNT, "complete frames");
        source("u_peak_pick.u_code_gate", SOURCE_COUNT, "regions of complete frames");
        source("u_ctrl_regs.u_access_gate", SOURCE_COUNT, "bus accesses");
        source("u_ctrl_regs.u_geometry_gate", SOURCE_COUNT, "bus writes to GEOMETRY");
        source("u_ctrl_regs.u_enter_gate", SOURCE_COUNT, "bus writes to ENTER");
        source("u_ctrl_regs.u_keep_gate", SOURCE_COUNT, "bus writes to KEEP");
        source("u_ctrl_regs.u_map_region_gate", SOURCE_COUNT, "bus writes to MAP_REGION");
        source("u_ctrl_regs.u_frames_gate", SOURCE_COUNT, "complete frames");
        source("u_ctrl_regs.u_regions_gate", SOURCE_COUNT, "regions of complete frames");
        source("u_ctrl_regs.u_window_gate", SOURCE_COUNT, "bus reads of MAP_CODE");
        source("u_ctrl_regs.u_read_gate", SOURCE_COUNT, "bus accesses");
        source("u_mbist.u_selected_gate", SOURCE_COUNT, "BIST runs");
        source("u_ahb_if.u_payload_gate", SOURCE_COUNT, "bus accesses");
        source("u_ahb_if.u_read_gate", SOURCE_COUNT, "bus reads");
        source("u_jtag_tap.u_mask_gate", SOURCE_COUNT, "BIST runs");
        source("u_mbist.u_status_gate", SOURCE_PIN, "enable pin, macro BIST_EN pins");
        for (int p = 0; p < 4; p++) begin
            source(GATE_NAMES[8 + p], SOURCE_PIN, "enable pin, macro read pins");
            source(GATE_NAMES[12 + p], SOURCE_PIN, "enable pin, macro read pins");
        end

        G_PORT = gate_index("u_luma_if.u_port_gate");
        G_FRAME = gate_index("u_luma_if.u_frame_gate");
        G_BEAT = gate_index("u_luma_if.u_beat_gate");
        G_DONE = gate_index("u_luma_if.u_done_gate");
        G_STAGE1 = gate_index("u_proj_acc.u_stage1_gate");
        G_STAGE2 = gate_index("u_proj_acc.u_stage2_gate");
        G_COLUMN = gate_index("u_proj_acc.u_column_gate");
        G_PENDING = gate_index("u_proj_acc.u_pending_gate");
        G_SWAP = gate_index("u_map_store.u_swap_gate");
        G_ABS = gate_index("u_peak_pick.u_abs_gate");
        G_SPLIT = gate_index("u_peak_pick.u_split_gate");
        G_MAGNITUDE = gate_index("u_peak_pick.u_magnitude_gate");
        G_CODE = gate_index("u_peak_pick.u_code_gate");
        G_ACCESS = gate_index("u_ctrl_regs.u_access_gate");
        G_GEOMETRY = gate_index("u_ctrl_regs.u_geometry_gate");
        G_ENTER = gate_index("u_ctrl_regs.u_enter_gate");
        G_KEEP = gate_index("u_ctrl_regs.u_keep_gate");
        G_MAP_REGION = gate_index("u_ctrl_regs.u_map_region_gate");
        G_FRAMES = gate_index("u_ctrl_regs.u_frames_gate");
        G_REGIONS = gate_index("u_ctrl_regs.u_regions_gate");
        G_DROPPED = gate_index("u_ctrl_regs.u_dropped_gate");
        G_BAD = gate_index("u_ctrl_regs.u_bad_gate");
        G_ABORTS = gate_index("u_ctrl_regs.u_aborts_gate");
        G_REPLACED = gate_index("u_ctrl_regs.u_replaced_gate");
        G_WINDOW = gate_index("u_ctrl_regs.u_window_gate");
        G_READ = gate_index("u_ctrl_regs.u_read_gate");
        G_SELECTED = gate_index("u_mbist.u_selected_gate");
        G_STATUS = gate_index("u_mbist.u_status_gate");
        G_PAYLOAD = gate_index("u_ahb_if.u_payload_gate");
        G_BUS_READ = gate_index("u_ahb_if.u_read_gate");
        G_SHIFT = gate_index("u_jtag_tap.u_shift_gate");
        G_CONTROL = gate_index("u_jtag_tap.u_control_gate");
        G_MASK = gate_index("u_jtag_tap.u_mask_gate");
        for (int c = 0; c < COLLARS; c++)
            G_COLLAR[c] = 16 + c;
    end

    // Pulses of one edge
    function automatic int take_pulses(input int g);
        int count = pulses[g] - seen[g];
        seen[g] = pulses[g];
        if (phase == PHASE_WORKLOAD)
            workload_pulses[g] += count;
        else if (phase == PHASE_FIRST_IDLE || phase == PHASE_LAST_IDLE)
            idle_pulses[g] += count;
        if (count > 1)
            gate_fail(g, $sformatf("pulsed %0d times in one edge", count));
        return count;
    endfunction

    function automatic void judge(input int g, input int count, input bit expected);
        if (phase == PHASE_RESET || phase == PHASE_DONE)
            return;
        if ((phase == PHASE_FIRST_IDLE || phase == PHASE_LAST_IDLE) && count != 0 && !open_when_idle[g])
            gate_fail(g, "pulsed while the block was idle");
        else if (gate_source[g] != SOURCE_COUNT && count != 0 && !expected)
            gate_fail(g, $sformatf("pulsed without its load condition (%s)", gate_reference[g]));
        else if (gate_source[g] != SOURCE_COUNT && count == 0 && expected)
            gate_fail(g, $sformatf("did not pulse on its load condition (%s)", gate_reference[g]));
    endfunction

    // ------------------------------------------------------------------
    // Core clock: what each edge must load
    // ------------------------------------------------------------------

    typedef struct packed {
        bit good;
        bit sof;
        bit row_end;
        bit region_beat;
        bit bad;
        bit aborted;
        bit surplus_end;
    } beat_label_t;

    localparam int HISTORY = 5;

    beat_label_t beat_label = '0;
    beat_label_t accepted [HISTORY];
    bit          replaced_taken [2];
    bit          collar_read [COLLARS][2];
    bit          pair_read [4][2];
    bit          bist_enable_pins = 1'b0;
    bit          core_expect [GATES];

    always @(negedge clk) begin : core_predict
        #(0.2);
        for (int k = HISTORY - 1; k > 0; k--)
            accepted[k] = accepted[k - 1];
        accepted[0] = (luma_valid && luma_ready) ? beat_label : '0;
        replaced_taken[1] = replaced_taken[0];
        replaced_taken[0] = vec_valid && vec_ready && vec_replaced;
        for (int c = 0; c < COLLARS; c++) begin
            collar_read[c][1] = collar_read[c][0];
            collar_read[c][0] = bist_read[c];
            bist_read[c] = 1'b0;
        end
        for (int p = 0; p < 4; p++) begin
            pair_read[p][1] = pair_read[p][0];
            pair_read[p][0] = macro_read[p];
        end
        macro_read = '{default: 1'b0};
        bist_enable_pins = bist_enabled;
        bist_enabled = 1'b0;

        core_expect = '{default: 1'b0};
        core_expect[G_PORT] = luma_ready;
        core_expect[G_FRAME] = accepted[1].sof;
        core_expect[G_BEAT] = accepted[1].good;
        core_expect[G_DONE] = accepted[1].row_end;
        core_expect[G_STAGE1] = accepted[2].good;
        core_expect[G_STAGE2] = accepted[3].good;
        core_expect[G_COLUMN] = accepted[4].good;
        core_expect[G_PENDING] = accepted[4].region_beat;
        core_expect[G_DROPPED] = accepted[2].surplus_end;
        core_expect[G_BAD] = accepted[2].bad;
        core_expect[G_ABORTS] = accepted[2].aborted;
        core_expect[G_REPLACED] = replaced_taken[1];
        for (int c = 0; c < COLLARS; c++)
            core_expect[G_COLLAR[c]] = collar_read[c][1];
    end

    always @(posedge clk) begin : core_judge
        int count [GATES];
        bit captured;
        #(JUDGE_DELAY);
        for (int g = 0; g < FIRST_HCLK_GATE; g++) begin
            count[g] = take_pulses(g);
            if (gate_source[g] == SOURCE_PIN)
                judge(g, count[g], enable_before[g]);
            else
                judge(g, count[g], core_expect[g]);
        end

        // The status flags load in every cycle of a run, and the macros are in BIST mode
        // only within it.
        if (phase == PHASE_WORKLOAD && bist_enable_pins && count[G_STATUS] == 0)
            gate_fail(G_STATUS, "did not pulse while a macro was in BIST mode");

        // Each functional read of a projection pair is captured by the accumulator or by the
        // spectrum engine, in the next cycle.
        for (int p = 0; p < 4; p++) begin
            captured = count[8 + p] != 0 || count[12 + p] != 0;
            if (phase != PHASE_RESET && phase != PHASE_DONE && captured != pair_read[p][1]) begin
                for (int g = 8 + p; g < 16; g += 4)
                    if (count[g] != 0)
                        gate_fail(g, "pulsed without a read of its pair");
                    else if (!captured)
                        gate_fail(g, "did not pulse after a read of its pair, nor did the other capture gate");
            end
        end
    end

    // ------------------------------------------------------------------
    // Bus and TAP clocks
    // ------------------------------------------------------------------

    always @(posedge hclk) begin : bus_judge
        #(JUDGE_DELAY);
        for (int g = FIRST_HCLK_GATE; g < FIRST_TCK_GATE; g++)
            judge(g, take_pulses(g), 1'b0);
    end

    localparam logic [3:0] TAP_RESET      = 4'd0;
    localparam logic [3:0] TAP_IDLE       = 4'd1;
    localparam logic [3:0] TAP_SELECT_DR  = 4'd2;
    localparam logic [3:0] TAP_CAPTURE_DR = 4'd3;
    localparam logic [3:0] TAP_SHIFT_DR   = 4'd4;
    localparam logic [3:0] TAP_EXIT1_DR   = 4'd5;
    localparam logic [3:0] TAP_PAUSE_DR   = 4'd6;
    localparam logic [3:0] TAP_EXIT2_DR   = 4'd7;
    localparam logic [3:0] TAP_UPDATE_DR  = 4'd8;
    localparam logic [3:0] TAP_SELECT_IR  = 4'd9;
    localparam logic [3:0] TAP_CAPTURE_IR = 4'd10;
    localparam logic [3:0] TAP_SHIFT_IR   = 4'd11;
    localparam logic [3:0] TAP_EXIT1_IR   = 4'd12;
    localparam logic [3:0] TAP_PAUSE_IR   = 4'd13;
    localparam logic [3:0] TAP_EXIT2_IR   = 4'd14;
    localparam logic [3:0] TAP_UPDATE_IR  = 4'd15;

    function automatic logic [3:0] tap_next(input logic [3:0] state, input logic mode);
        case (state)
            TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
            TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
            TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
            TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
            TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
            TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
            TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
            TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
            TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
            TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
            TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
            TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
            TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
            TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
            TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
            default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
        endcase
    endfunction

    logic [3:0] tap_state = TAP_RESET;
    logic [3:0] tap_shift_ir = '0;
    logic [3:0] tap_ir = IR_IDCODE;

    always @(posedge tck) begin : tap_judge
        bit expect_shift;
        bit expect_control;
        expect_shift = tap_state == TAP_CAPTURE_DR || tap_state == TAP_SHIFT_DR;
        expect_control = tap_state == TAP_UPDATE_DR && tap_ir == IR_MBIST_CTRL;
        if (!trst_n) begin
            tap_state = TAP_RESET;
            tap_ir = IR_IDCODE;
        end else begin
            if (tap_state == TAP_SHIFT_IR)
                tap_shift_ir = {tdi, tap_shift_ir[3:1]};
            if (tap_state == TAP_UPDATE_IR)
                tap_ir = tap_shift_ir;
            if (tap_state == TAP_RESET)
                tap_ir = IR_IDCODE;
            tap_state = tap_next(tap_state, tms);
        end
        #(JUDGE_DELAY);
        judge(G_SHIFT, take_pulses(G_SHIFT), expect_shift);
        judge(G_CONTROL, take_pulses(G_CONTROL), expect_control);
        judge(G_MASK, take_pulses(G_MASK), 1'b0);
    end

    // ------------------------------------------------------------------
    // Bus master, one transfer at a time
    // ------------------------------------------------------------------

    int bus_accesses = 0;
    int bus_reads = 0;
    int map_code_reads = 0;
    int bus_writes [int];

    task automatic bus_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
        int waits = 0;
        @(posedge hclk);
        #(1.5);
        hsel = 1'b1;
        haddr = address;
        htrans = 2'b10;
        hwrite = write;
        @(posedge hclk);
        #(1.5);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = write ? data : 32'h0;
        @(negedge hclk);
        while (!hreadyout) begin
            waits++;
            if (waits > 200) begin
                fail($sformatf("bus access to 0x%03h did not complete", address));
                break;
            end
            @(negedge hclk);
        end
        if (hresp)
            fail($sformatf("bus access to 0x%03h got an ERROR response", address));
        read_data = hrdata;
        @(posedge hclk);

        bus_accesses++;
        if (write)
            bus_writes[address] = bus_writes.exists(address) ? bus_writes[address] + 1 : 1;
        else
            bus_reads++;
        if (!write && address == REG_MAP_CODE)
            map_code_reads++;
    endtask

    task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] ignored;
        bus_access(1'b1, address, data, ignored);
    endtask

    task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
        bus_access(1'b0, address, 32'h0, data);
    endtask

    task automatic bus_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] data;
        bus_read(address, data);
        if (data !== expected)
            fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
    endtask

    function automatic int writes_to(input logic [11:0] address);
        return bus_writes.exists(address) ? bus_writes[address] : 0;
    endfunction

    // ------------------------------------------------------------------
    // TAP master
    // ------------------------------------------------------------------

    task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
        @(negedge tck);
        #(1.0);
        tms = mode;
        tdi = data_in;
        @(posedge tck);
        data_out = tdo;
    endtask

    task automatic tap_walk(input logic [7:0] modes, input int steps);
        logic ignored;
        for (int i = 0; i < steps; i++)
            tap_step(modes[i], 1'b0, ignored);
    endtask

    // From Run-Test/Idle through Shift-IR and back
    task automatic tap_instruction(input logic [3:0] instruction);
        logic ignored;
        tap_walk(8'b0011, 4);
        for (int i = 0; i < 4; i++)
            tap_step(i == 3, instruction[i], ignored);
        tap_walk(8'b01, 2);
    endtask

    task automatic tap_data16(input logic [15:0] data_in, output logic [15:0] data_out);
        tap_walk(8'b001, 3);
        for (int i = 0; i < 16; i++)
            tap_step(i == 15, data_in[i], data_out[i]);
        tap_walk(8'b01, 2);
    endtask

    int bist_runs = 0;

    task automatic run_bist();
        logic [15:0] status;
        logic [15:0] ignored;
        int          polls = 0;
        tap_instruction(IR_MBIST_CTRL);
        tap_data16({2'b01, BIST_MASK}, ignored);
        bist_runs++;
        tap_instruction(IR_MBIST_STATUS);
        do begin
            repeat (20) tap_step(1'b0, 1'b0, ignored[0]);
            tap_data16(16'h0, status);
            polls++;
        end while (!status[14] && polls < 400);
        if (status !== 16'h4000)
            fail($sformatf("MBIST_STATUS 0x%04h after the run, expected 0x4000", status));
    endtask

    // ------------------------------------------------------------------
    // Luma and candidates
    // ------------------------------------------------------------------

    // Bars four pixels wide and two lines high give a period on both axes.
    function automatic logic [7:0] pixel(input int frame, input int x, input int y);
        return 8'(24 + (((x >> 2) & 1) ? 120 : 0) + (((y >> 1) & 1) ? 80 : 0) + frame);
    endfunction

    // Drives start just after a core clock edge. A beat driven late in a cycle, as after a bus
    // access on hclk, would be taken at the next edge before the predictor had seen it, and again
    // one edge later, and whether that happens depends on the period.
    realtime core_rise = 0.0;

    always @(posedge clk)
        core_rise = $realtime;

    task automatic align_to_core();
        if ($realtime != core_rise + DRIVE_DELAY) begin
            @(posedge clk);
            #(DRIVE_DELAY);
        end
    endtask

    task automatic send_beat(input logic [31:0] data, input bit sof, input bit eol, input beat_label_t label);
        align_to_core();
        luma_valid = 1'b1;
        luma_data = data;
        luma_sof = sof;
        luma_eol = eol;
        beat_label = label;
        forever begin
            @(negedge clk);
            #(0.3);
            if (luma_ready) begin
                @(posedge clk);
                #(DRIVE_DELAY);
                break;
            end
        end
        luma_valid = 1'b0;
        luma_sof = 1'b0;
        luma_eol = 1'b0;
        beat_label = '0;
    endtask

    function automatic logic [31:0] beat_data(input int frame, input int line, input int beat);
        logic [31:0] data;
        for (int p = 0; p < 4; p++)
            data[8 * p +: 8] = pixel(frame, 4 * beat + p, line);
        return data;
    endfunction

    task automatic send_frame(input int frame);
        beat_label_t label;
        for (int line = 0; line < FRAME_LINES; line++)
            for (int beat = 0; beat < LINE_BEATS; beat++) begin
                label = '0;
                label.good = 1'b1;
                label.sof = line == 0 && beat == 0;
                label.row_end = line % 16 == 15 && beat == LINE_BEATS - 1;
                label.region_beat = beat % 4 == 3;
                send_beat(beat_data(frame, line, beat), label.sof, beat == LINE_BEATS - 1, label);
            end
    endtask

    // A surplus line after a complete frame, then a frame whose first line ends early
    task automatic send_broken_lines();
        beat_label_t label;
        for (int beat = 0; beat < LINE_BEATS; beat++) begin
            label = '0;
            label.surplus_end = beat == LINE_BEATS - 1;
            send_beat(beat_data(0, 0, beat), 1'b0, beat == LINE_BEATS - 1, label);
        end
        label = '0;
        label.good = 1'b1;
        label.sof = 1'b1;
        send_beat(beat_data(0, 0, 0), 1'b1, 1'b0, label);
        label = '0;
        label.bad = 1'b1;
        label.aborted = 1'b1;
        send_beat(beat_data(0, 0, 1), 1'b0, 1'b1, label);
    endtask

    task automatic send_candidates(input int count);
        for (int i = 0; i < count; i++) begin
            align_to_core();
            cand_valid = 1'b1;
            cand_vector = {10'(i * 3), 11'(i * 5)};
            cand_pred = {10'(i), 11'(i * 2)};
            cand_block = {7'(i % (2 * ROWS)), 8'((i / 3) % (2 * COLS))};
            forever begin
                @(negedge clk);
                #(0.3);
                if (cand_ready) begin
                    @(posedge clk);
                    #(DRIVE_DELAY);
                    break;
                end
            end
            cand_valid = 1'b0;
        end
    endtask

    // Results are taken in two cycles of every three, so vec_ready stalls the path too.
    int result_slot = 0;

    always @(posedge clk) begin : result_sink
        #(DRIVE_DELAY);
        result_slot = (result_slot + 1) % 3;
        vec_ready = phase != PHASE_WORKLOAD || result_slot != 0;
    end

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    task automatic power_on();
        #0.5;
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        repeat (4) @(posedge tck);
        #(7.0);
        trst_n = 1'b1;
        @(posedge hclk);
        #(1.5);
        hresetn = 1'b1;
        @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        repeat (6) @(posedge tck);
        tap_walk(8'b0, 2);
    endtask

    task automatic check_enrolment();
        for (int g = 0; g < GATES; g++)
            if (enrolled[g] != 1)
                gate_fail(g, $sformatf("found %0d times in the design, expected once", enrolled[g]));
        for (int c = 0; c < COLLARS; c++)
            if (collar_macros[c] != 2)
                fail($sformatf("%0d macros found under %s, expected 2", collar_macros[c], COLLAR_NAMES[c]));
    endtask

    // The macros must stay disabled in idle cycles too.
    task automatic idle(input int next_phase);
        int    enables [COLLARS];
        string pair;
        @(posedge clk);
        #(DRIVE_DELAY);
        phase = next_phase;
        enables = macro_enables;
        repeat (IDLE_CYCLES) @(posedge clk);
        #(DRIVE_DELAY);
        for (int c = 0; c < COLLARS; c++)
            if (macro_enables[c] != enables[c]) begin
                pair = COLLAR_NAMES[c].substr(0, COLLAR_NAMES[c].len() - 2);
                fail($sformatf("macros of %s enabled in %0d idle cycles", pair, macro_enables[c] - enables[c]));
                if (!contains(macro_failures, pair))
                    macro_failures = {macro_failures, " ", pair, " macros"};
            end
    endtask

    task automatic workload();
        logic [31:0] frames;
        logic [31:0] regions;
        logic [31:0] data;
        int          waited;

        // Set-up as firmware does it
        bus_expect(REG_ID, 32'h5044_4302, "ID");
        bus_write(REG_GEOMETRY, {18'h0, 6'(ROWS), 1'b0, 7'(COLS)});
        bus_write(REG_ENTER, 32'h0001_0002);
        bus_write(REG_KEEP, 32'h0001_0001);
        bus_write(REG_CTRL, 32'h1);
        bus_expect(REG_GEOMETRY, {18'h0, 6'(ROWS), 1'b0, 7'(COLS)}, "GEOMETRY");

        // Frames, with candidates once the first map is complete
        send_frame(0);
        waited = 0;
        do begin
            bus_read(REG_FRAMES, frames);
            waited++;
        end while (frames[15:0] == 0 && waited < 200);
        fork
            for (int frame = 1; frame < CLEAN_FRAMES; frame++)
                send_frame(frame);
            send_candidates(CANDIDATES);
            begin
                bus_write(REG_MAP_REGION, 32'h0000_0101);
                bus_read(REG_MAP_CODE, data);
                bus_write(REG_MAP_REGION, 32'h0000_0000);
                bus_read(REG_MAP_CODE, data);
            end
        join
        repeat (DRAIN_CYCLES) @(posedge clk);
        #(DRIVE_DELAY);
        bus_read(REG_FRAMES, frames);
        bus_read(REG_REGIONS, regions);
        bus_read(REG_REPLACED, data);
        $display("FRAMES %0d, REGIONS %0d, REPLACED %0d after %0d complete frames", frames[15:0], regions, data,
                 CLEAN_FRAMES);

        // Dropped, bad and aborted lines
        send_broken_lines();
        repeat (200) @(posedge clk);
        #(DRIVE_DELAY);
        bus_expect(REG_DROPPED, 32'h0001_0001, "DROPPED");
        bus_expect(REG_ABORTS, 32'h0000_0001, "ABORTS");
        bus_read(REG_STATUS, data);

        run_bist();
        bus_read(REG_STATUS, data);

        // Let the core settle before the idle interval
        repeat (200) @(posedge clk);
        #(DRIVE_DELAY);
    endtask

    function automatic void set_count(input int g, input int count);
        expected_count[g] = count;
    endfunction

    function automatic void report();
        string verdict;
        set_count(G_SWAP, CLEAN_FRAMES);
        set_count(G_FRAMES, CLEAN_FRAMES);
        set_count(G_REGIONS, CLEAN_FRAMES * COLS * ROWS);
        set_count(G_CODE, CLEAN_FRAMES * COLS * ROWS);
        set_count(G_ACCESS, bus_accesses);
        set_count(G_READ, bus_accesses);
        set_count(G_PAYLOAD, bus_accesses);
        set_count(G_BUS_READ, bus_reads);
        set_count(G_GEOMETRY, writes_to(REG_GEOMETRY));
        set_count(G_ENTER, writes_to(REG_ENTER));
        set_count(G_KEEP, writes_to(REG_KEEP));
        set_count(G_MAP_REGION, writes_to(REG_MAP_REGION));
        set_count(G_WINDOW, map_code_reads);
        set_count(G_SELECTED, bist_runs);
        set_count(G_MASK, bist_runs);

        for (int g = 0; g < GATES; g++) begin
            if (gate_source[g] == SOURCE_COUNT && workload_pulses[g] != expected_count[g])
                gate_fail(g, $sformatf("pulsed %0d times in the workload, expected %0d (%s)",
                                       workload_pulses[g], expected_count[g], gate_reference[g]));
            if (workload_pulses[g] == 0)
                gate_fail(g, "never pulsed in the workload, so its group was not exercised");
        end
        if (workload_pulses[G_ABS] != workload_pulses[G_SPLIT] || workload_pulses[G_ABS] != workload_pulses[G_MAGNITUDE])
            fail($sformatf("peak picker stages pulsed %0d, %0d and %0d times, expected one count for every bin",
                           workload_pulses[G_ABS], workload_pulses[G_SPLIT], workload_pulses[G_MAGNITUDE]));

        $display("%-48s %-34s %9s %9s %5s  %s", "gate", "load condition", "workload", "expected", "idle", "result");
        for (int g = 0; g < GATES; g++) begin
            verdict = gate_errors[g] == 0 ? "pass" : $sformatf("FAIL (%0d)", gate_errors[g]);
            $display("%-48s %-34s %9d %9s %5d  %s", GATE_NAMES[g], gate_reference[g], workload_pulses[g],
                     gate_source[g] == SOURCE_COUNT ? $sformatf("%0d", expected_count[g]) : "-",
                     idle_pulses[g], verdict);
        end
    endfunction

    function automatic void finish_bench();
        phase = PHASE_DONE;
        report();
        $display("%0.1f ns bench finished with %0d errors", $realtime, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL%s%s", failed_gates, macro_failures);
        $finish;
    endfunction

    initial begin : main
        string test_name;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        power_on();
        check_enrolment();
        case (test_name)
            "gates": begin
                repeat (4) @(posedge clk);
                idle(PHASE_FIRST_IDLE);
                phase = PHASE_WORKLOAD;
                workload();
                idle(PHASE_LAST_IDLE);
            end
            default: fail($sformatf("unknown run '%s'", test_name));
        endcase
        finish_bench();
    end

    initial begin : watchdog
        #(800_000.0);
        fail("watchdog: the run did not end within 800 us of simulated time");
        finish_bench();
    end

endmodule
