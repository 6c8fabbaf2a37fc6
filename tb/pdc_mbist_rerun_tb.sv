// Memory BIST of pdc: runs cut short by a reset and run again, and a fault at the last address
`timescale 1ns/1ps

package pdc_mbist_rerun_pkg;

    // P0 is the lower macro of projection pair 0, M5 the upper macro of map pair 2.
    localparam string      FIRST_MACRO   = "u_proj_store.g_pair[0].u_low.u_macro";
    localparam string      LAST_MACRO    = "u_map_store.pair[2].u_map1.u_macro";
    localparam int         MACROS        = 14;

    localparam logic [7:0] STUCK_ADDRESS = 8'h5A;
    localparam int         STUCK_BIT     = 7;
    localparam logic [7:0] AGGRESSOR     = 8'h00;
    localparam logic [7:0] VICTIM        = 8'hFF;
    localparam int         VICTIM_BIT    = 41;

    bit stuck_armed = 1'b0;
    bit coupling_armed = 1'b0;
    int coupling_hits = 0;
    int victim_reads = 0;

    // Macro pins
    bit pins_checked = 1'b0;
    int pin_errors = 0;
    int enrolled = 0;
    int first_found = 0;
    int last_found = 0;
    bit bist_enabled [MACROS];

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

    function automatic void pin_error(input string message);
        pin_errors = pin_errors + 1;
        if (pin_errors <= 10)
            $display("%0.1f ns ERROR %s", $realtime, message);
    endfunction

endpackage

// Bound into every macro model. P0 gets a bit stuck at 1, and M5 a coupling fault in which a
// write that takes any bit of the aggressor word from 1 to 0 sets one bit of the victim word.
// With the victim at the top address, only the fifth element, down(r1,w0), leaves that bit set
// for a later read, and the read is the last one of the run. The macro's datasheet asks for no
// access in the cycle before and the cycle after A_BIST_EN changes, which is checked on every macro.
module pdc_mbist_rerun_probe #(
    parameter WIDTH = 48
) (
    input wire             clk,
    input wire             men,
    input wire             wen,
    input wire             ren,
    input wire [7:0]       address,
    input wire [WIDTH-1:0] din,
    input wire [WIDTH-1:0] bm,
    input wire             functional_enable,
    input wire             bist_enable,
    input wire             bist_memory_enable
);
    import pdc_mbist_rerun_pkg::*;

    string path;
    int    index;
    bit    first_macro;
    bit    last_macro;

    initial begin
        path = plain_path($sformatf("%m"));
        first_macro = contains(path, {".dut.", FIRST_MACRO, "."});
        last_macro = contains(path, {".dut.", LAST_MACRO, "."});
        first_found = first_found + first_macro;
        last_found = last_found + last_macro;
        index = enrolled;
        enrolled = enrolled + 1;
    end

    // Faults
    wire [WIDTH-1:0] aggressor_word = SRAM_1P_behavioral_bm_bist.memory[AGGRESSOR];
    wire             aggressor_falls = men && wen && address == AGGRESSOR && |(aggressor_word & ~din & bm);
    wire             victim_read = men && ren && !wen && address == VICTIM;
    bit              victim_flipped = 1'b0;

    always @(posedge clk) begin
        if (coupling_armed && last_macro) begin
            if (victim_flipped && victim_read)
                victim_reads = victim_reads + 1;
            if (aggressor_falls && !SRAM_1P_behavioral_bm_bist.memory[VICTIM][VICTIM_BIT]) begin
                SRAM_1P_behavioral_bm_bist.memory[VICTIM][VICTIM_BIT] <= 1'b1;
                victim_flipped = 1'b1;
                victim_reads = 0;
                coupling_hits = coupling_hits + 1;
            end
        end
    end

    // A write of 0 to the stuck bit is undone one edge later, before March C- reads it again.
    always @(posedge clk)
        if (stuck_armed && first_macro && !SRAM_1P_behavioral_bm_bist.memory[STUCK_ADDRESS][STUCK_BIT])
            SRAM_1P_behavioral_bm_bist.memory[STUCK_ADDRESS][STUCK_BIT] <= 1'b1;

    // Datasheet rule around A_BIST_EN
    bit primed = 1'b0;
    bit enable_before;
    bit busy_before;
    bit changed_before;

    always @(negedge clk) begin
        bit busy;
        bit changed;
        busy = functional_enable | bist_memory_enable;
        changed = primed && bist_enable != enable_before;
        if (index < MACROS)
            bist_enabled[index] = bist_enable;
        if (pins_checked) begin
            if (changed && (busy || busy_before))
                pin_error($sformatf("%s: access next to a change of A_BIST_EN to %b", path, bist_enable));
            if (changed_before && busy)
                pin_error($sformatf("%s: access in the cycle after A_BIST_EN changed", path));
            changed_before = changed;
            primed = 1'b1;
        end else begin
            changed_before = 1'b0;
            primed = 1'b0;
        end
        enable_before = bist_enable;
        busy_before = busy;
    end

endmodule

module pdc_mbist_rerun_tb;
    import pdc_mbist_rerun_pkg::*;

    localparam logic [3:0]  IR_IDCODE       = 4'b0001;
    localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE_VALUE    = 32'h1000_0001;

    localparam logic [13:0] ALL_MACROS      = 14'h3FFF;
    localparam logic [13:0] FIRST_PAIR      = 14'h0003;
    localparam logic [13:0] LAST_ONLY       = 14'h2000;
    localparam int          MARCH_CYCLES    = 2560;

    // Entry and exit together, with the search past unselected macros, stay well inside this.
    localparam int          EXIT_ALLOWANCE  = 100;

    localparam real HCLK_PERIOD = 10.0;
    localparam real TCK_PERIOD  = 50.0;

    // Clocks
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
        #2.1;
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    initial begin : tap_clock
        #3.35;
        forever #(TCK_PERIOD / 2.0) tck = ~tck;
    end

    // Ports, idle but for the TAP and the resets
    logic         rst_n = 1'b1;
    logic         hresetn = 1'b1;
    logic         trst_n = 1'b1;
    logic         luma_ready;
    logic         cand_ready;
    logic         vec_valid;
    logic [20:0]  vec_vector;
    logic [14:0]  vec_block;
    logic         vec_replaced;
    logic [135:0] pass_out;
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
        .luma_valid   (1'b0),
        .luma_ready   (luma_ready),
        .luma_data    (32'h0),
        .luma_sof     (1'b0),
        .luma_eol     (1'b0),
        .cand_valid   (1'b0),
        .cand_ready   (cand_ready),
        .cand_vector  (21'h0),
        .cand_pred    (21'h0),
        .cand_block   (15'h0),
        .vec_valid    (vec_valid),
        .vec_ready    (1'b1),
        .vec_vector   (vec_vector),
        .vec_block    (vec_block),
        .vec_replaced (vec_replaced),
        .pass_in      (136'h0),
        .pass_out     (pass_out),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .hsel         (1'b0),
        .haddr        (12'h0),
        .htrans       (2'b00),
        .hwrite       (1'b0),
        .hsize        (3'b010),
        .hready       (1'b1),
        .hwdata       (32'h0),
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

    bind SRAM_1P_behavioral_bm_bist pdc_mbist_rerun_probe #(.WIDTH(P_DATA_WIDTH)) u_rerun_probe (
        .clk                (CLK_MUX),
        .men                (MEN_MUX),
        .wen                (WEN_MUX),
        .ren                (REN_MUX),
        .address            (ADDR_MUX),
        .din                (DIN_MUX),
        .bm                 (BM_MUX),
        .functional_enable  (A_MEN),
        .bist_enable        (A_BIST_EN),
        .bist_memory_enable (A_BIST_MEN)
    );

    // Failures
    int error_count = 0;

    function automatic void finish_bench();
        error_count = error_count + pin_errors;
        $display("%0.1f ns bench finished with %0d errors", $realtime, error_count);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endfunction

    function automatic void fail(input string message);
        error_count = error_count + 1;
        $display("%0.1f ns ERROR %s", $realtime, message);
    endfunction

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge clk);
    endtask

    // BIST owns the macros from the fall of luma_ready to its return, as no luma is offered.
    int  entries = 0;
    int  exits = 0;
    real entry_ns;
    real exit_ns;

    always @(negedge luma_ready) begin
        if (rst_n && trst_n && pins_checked) begin
            entries = entries + 1;
            entry_ns = $realtime;
        end
    end

    always @(posedge luma_ready) begin
        exits = exits + 1;
        exit_ns = $realtime;
    end

    function automatic int bist_macros();
        int count = 0;
        for (int i = 0; i < MACROS; i++)
            count = count + bist_enabled[i];
        return count;
    endfunction

    // TAP steps: tms and tdi change after the falling edge, tdo is taken just before the rising edge.
    logic [3:0] instruction = IR_IDCODE;

    task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
        @(negedge tck);
        #1.0;
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_PERIOD / 2.0 - 2.0);
        tdo_value = tdo;
        @(posedge tck);
    endtask

    task automatic tap_ir(input logic [3:0] code);
        logic [3:0] captured;
        logic       ignored;
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (int i = 0; i < 4; i++)
            tap_step(i == 3, code[i], captured[i]);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        instruction = code;
        if (captured !== 4'b0001)
            fail($sformatf("IR capture shifted out %b, expected 0001", captured));
    endtask

    task automatic tap_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
        logic ignored;
        data_out = '0;
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        for (int i = 0; i < length; i++)
            tap_step(i == length - 1, data_in[i], data_out[i]);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        if ($isunknown(data_out))
            fail("tdo was unknown during Shift-DR");
    endtask

    task automatic tap_load(input logic [3:0] code);
        if (instruction != code)
            tap_ir(code);
    endtask

    // A TAP controller holds tms high through trst_n, and the TAP leaves reset on the second or
    // third tck edge after it rises.
    task automatic tap_leave_reset();
        logic ignored;
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b1, 1'b0, ignored);
        tap_step(1'b0, 1'b0, ignored);
        instruction = IR_IDCODE;
    endtask

    // Run control
    task automatic start_run(input logic [13:0] mask);
        logic [31:0] captured;
        tap_load(IR_MBIST_CTRL);
        tap_dr(16, {16'h0, 2'b01, mask}, captured);
    endtask

    task automatic read_status(output logic [15:0] status);
        logic [31:0] value;
        tap_load(IR_MBIST_STATUS);
        tap_dr(16, 32'h0, value);
        status = value[15:0];
    endtask

    task automatic wait_entry(input int entries_before, input string what);
        int waited = 0;
        while (entries == entries_before && waited < 200) begin
            @(posedge clk);
            waited = waited + 1;
        end
        if (entries == entries_before) begin
            fail($sformatf("%s: luma_ready never fell after START", what));
            finish_bench();
        end
    endtask

    task automatic wait_done(input real limit_us, input string what, output logic [15:0] status);
        real start_ns = $realtime;
        do
            read_status(status);
        while (!status[14] && $realtime - start_ns < limit_us * 1000.0);
        if (!status[14]) begin
            fail($sformatf("%s: MBIST_STATUS 0x%04h, the run never ended", what, status));
            finish_bench();
        end
    endtask

    // A complete run, judged by its status and by the time BIST held the ports
    task automatic complete_run(input logic [13:0] mask, input logic [15:0] expected, input string what,
                                output int cycles);
        logic [15:0] status;
        int          seen;
        int          selected;

        seen = entries;
        start_run(mask);
        wait_entry(seen, what);
        wait_done(400.0, what, status);
        wait_cycles(4);
        cycles = $rtoi((exit_ns - entry_ns) / period_ns + 0.5);
        selected = $countones(mask);
        $display("%0.1f ns %s: MBIST_STATUS 0x%04h, BIST held the ports for %0d cycles", $realtime, what,
                 status, cycles);
        if (status !== expected)
            fail($sformatf("%s: MBIST_STATUS 0x%04h, expected 0x%04h", what, status, expected));
        if (exits == 0 || exit_ns < entry_ns)
            fail($sformatf("%s: luma_ready never returned after the run", what));
        else if (cycles < selected * MARCH_CYCLES || cycles > selected * MARCH_CYCLES + EXIT_ALLOWANCE)
            fail($sformatf("%s: BIST held the ports for %0d cycles, expected %0d plus entry and exit", what,
                           cycles, selected * MARCH_CYCLES));
        if (luma_ready !== 1'b1 || cand_ready !== 1'b1)
            fail($sformatf("%s: luma_ready or cand_ready low after the run", what));
    endtask

    // Resets
    task automatic power_on();
        logic [15:0] status;
        logic [31:0] value;
        #0.5;
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        repeat (5) @(posedge tck);
        #7.3;
        trst_n = 1'b1;
        @(posedge hclk);
        #1.0;
        hresetn = 1'b1;
        #3.1;
        rst_n = 1'b1;
        repeat (3) @(posedge tck);
        tap_leave_reset();
        wait_cycles(8);
        pins_checked = 1'b1;

        if (enrolled != MACROS || first_found != 1 || last_found != 1)
            fail($sformatf("bench: %0d macro models, %0d named P0 and %0d named M5", enrolled, first_found,
                           last_found));
        tap_dr(32, 32'h0, value);
        if (value !== IDCODE_VALUE)
            fail($sformatf("IDCODE reads 0x%08h after power-on, expected 0x%08h", value, IDCODE_VALUE));
        read_status(status);
        if (status !== 16'h0)
            fail($sformatf("MBIST_STATUS 0x%04h after power-on, expected 0", status));
    endtask

    // trst_n falls at the given cycle after BIST entry, a fraction of a period after the edge. The
    // macros must be back in functional use within 16 core cycles.
    task automatic tap_reset_abort(input int offset, input real phase, input real low_ns, input bit mid_run,
                                   input string what);
        int in_bist;
        repeat (offset) @(posedge clk);
        #(phase * period_ns);
        in_bist = bist_macros();
        fork
            begin
                trst_n = 1'b0;
                tms = 1'b1;
                #(low_ns);
                trst_n = 1'b1;
            end
            begin
                #0.1;
                repeat (16) @(posedge clk);
                @(negedge clk);
                if (bist_macros() != 0)
                    fail($sformatf("%s: %0d macros still in BIST mode 16 cycles after trst_n fell", what,
                                   bist_macros()));
            end
        join
        instruction = IR_IDCODE;
        if (mid_run && in_bist != MACROS)
            fail($sformatf("bench: %s: %0d macros were in BIST mode when trst_n fell", what, in_bist));
    endtask

    // After a TAP reset the first scan reads IDCODE, MBIST_CTRL the mask 0, and no run is shown.
    task automatic after_tap_reset(input string what, output logic [15:0] status);
        logic [31:0] value;
        tap_leave_reset();
        tap_dr(32, 32'h0, value);
        if (value !== IDCODE_VALUE)
            fail($sformatf("%s: first scan after the TAP reset reads 0x%08h, expected IDCODE", what, value));
        tap_load(IR_MBIST_CTRL);
        tap_dr(16, 32'h0, value);
        if (value[15:0] !== 16'h0)
            fail($sformatf("%s: MBIST_CTRL reads 0x%04h after the TAP reset, expected 0", what, value[15:0]));
        read_status(status);
        if (status[15])
            fail($sformatf("%s: MBIST_STATUS 0x%04h still shows a run after the TAP reset", what, status));
        if (luma_ready !== 1'b1 || cand_ready !== 1'b1)
            fail($sformatf("%s: luma_ready or cand_ready low after the TAP reset", what));
    endtask

    // Runs
    task automatic run_tap_abort();
        logic [15:0] status;
        int          seen;
        int          cycles;

        stuck_armed = 1'b1;
        seen = entries;
        start_run(ALL_MACROS);
        wait_entry(seen, "run cut by trst_n");
        tap_reset_abort(4 * MARCH_CYCLES + 300, 0.4, 130.0, 1'b1, "run cut by trst_n");
        stuck_armed = 1'b0;
        after_tap_reset("run cut by trst_n", status);
        if (status[15:14] !== 2'b00)
            fail($sformatf("MBIST_STATUS 0x%04h after trst_n cut a run, expected running and done clear",
                           status));

        // The flag of P0 from the cut run must be gone.
        complete_run(ALL_MACROS, 16'h4000, "run again after trst_n", cycles);
    endtask

    task automatic run_core_abort();
        logic [15:0] status;
        int          seen;
        int          cycles;
        int          fell;

        stuck_armed = 1'b1;
        seen = entries;
        start_run(FIRST_PAIR);
        wait_entry(seen, "run cut by rst_n");
        wait_cycles(MARCH_CYCLES + 500);
        if (bist_macros() != MACROS)
            fail("bench: the macros were not in BIST mode when rst_n fell");
        #(0.3 * period_ns);
        pins_checked = 1'b0;
        rst_n = 1'b0;
        #(150.0);
        rst_n = 1'b1;
        wait_cycles(8);
        if (luma_ready !== 1'b1 || cand_ready !== 1'b1)
            fail("luma_ready or cand_ready not back after the core left reset");
        pins_checked = 1'b1;

        // No run may start by itself, and the TAP kept its instruction.
        fell = 0;
        fork
            begin
                repeat (300) begin
                    @(posedge clk);
                    if (luma_ready !== 1'b1)
                        fell = 1;
                end
            end
            read_status(status);
        join
        if (fell)
            fail("luma_ready fell after a core reset, as if a BIST run had started");
        if (status !== 16'h0000)
            fail($sformatf("MBIST_STATUS 0x%04h after rst_n cut a run, expected 0", status));

        complete_run(FIRST_PAIR, 16'h4001, "run again after rst_n", cycles);
        stuck_armed = 1'b0;
    endtask

    // trst_n at cycles across entry, the march and exit of a run on M5 with its coupling fault.
    // Within a few cycles of exit either outcome is allowed, because the core learns of the TAP
    // reset through a synchronizer. Before that the run must end aborted, and after it complete.
    localparam int UNSURE_CYCLES = 8;
    localparam int EARLY_OFFSETS [6] = '{0, 2, 5, 9, 20, 1300};

    task automatic run_exit_sweep();
        logic [15:0] status;
        int          held;
        int          offsets [$];
        int          seen;
        int          aborted;
        int          completed;
        int          last_abort;
        int          first_complete;
        string       what;

        coupling_armed = 1'b1;
        complete_run(LAST_ONLY, 16'h6000, "run on M5", held);
        foreach (EARLY_OFFSETS[i])
            offsets.push_back(EARLY_OFFSETS[i]);
        for (int k = 12; k >= -2; k--)
            offsets.push_back(held - k);

        aborted = 0;
        completed = 0;
        last_abort = -1;
        first_complete = -1;
        foreach (offsets[i]) begin
            what = $sformatf("trst_n %0d cycles after entry", offsets[i]);
            seen = entries;
            start_run(LAST_ONLY);
            wait_entry(seen, what);
            tap_reset_abort(offsets[i], 0.2 + 0.3 * (i % 3), 100.5 + 3.7 * (i % 11),
                            offsets[i] >= 20 && offsets[i] <= held - 20, what);
            after_tap_reset(what, status);
            if (status[15:14] == 2'b00) begin
                aborted = aborted + 1;
                last_abort = offsets[i];
            end else begin
                completed = completed + 1;
                if (first_complete < 0)
                    first_complete = offsets[i];
            end
            if (offsets[i] <= held - UNSURE_CYCLES && status[15:14] !== 2'b00)
                fail($sformatf("%s: MBIST_STATUS 0x%04h, expected the run aborted", what, status));
            else if (offsets[i] >= held && status !== 16'h6000)
                fail($sformatf("%s: MBIST_STATUS 0x%04h, expected the complete run 0x6000", what, status));
            else if (status[15:14] !== 2'b00 && status !== 16'h6000)
                fail($sformatf("%s: MBIST_STATUS 0x%04h, expected an aborted run or 0x6000", what, status));
        end
        $display("%0.1f ns %0d runs aborted, the last at cycle %0d, and %0d complete, the first at cycle %0d of %0d",
                 $realtime, aborted, last_abort, completed, first_complete, held);
        if (first_complete >= 0 && first_complete < last_abort)
            fail("a later TAP reset aborted a run that an earlier one let complete");

        complete_run(LAST_ONLY, 16'h6000, "run on M5 after the sweep", held);
        coupling_armed = 1'b0;
    endtask

    // The core reset comes first, while the TAP's request toggle is still high from its first run.
    task automatic run_abort_rerun();
        run_core_abort();
        run_tap_abort();
        run_exit_sweep();
    endtask

    // The fault in M5 shows only in the last read of the run, which must still be compared.
    task automatic run_last_address();
        int cycles;

        coupling_armed = 1'b1;
        complete_run(ALL_MACROS, 16'h6000, "run with the fault at the last address", cycles);
        coupling_armed = 1'b0;
        $display("coupling fault applied %0d times, then %0d reads of the victim", coupling_hits,
                 victim_reads);
        if (coupling_hits == 0)
            fail("bench: the coupling fault in M5 never acted");
        else if (victim_reads != 1)
            fail($sformatf("bench: the victim was read %0d times after the fault acted, expected once",
                           victim_reads));

        complete_run(ALL_MACROS, 16'h4000, "run without the fault", cycles);
    endtask

    initial begin : main
        string test_name;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "";
        power_on();
        case (test_name)
            "abort_rerun":  run_abort_rerun();
            "last_address": run_last_address();
            default:        fail($sformatf("unknown run '%s'", test_name));
        endcase
        finish_bench();
    end

    // Watchdog
    initial begin : watchdog
        #(3_000_000.0);
        fail("watchdog: the run did not end within 3 ms of simulated time");
        finish_bench();
    end

endmodule
