--- a/model/check_model.py
+++ b/model/check_model.py
@@ -52,6 +52,15 @@
 check("tone at bin 4", peak_bin == 4 and index == 7,
       f"peak bin {peak_bin}, index {index}, neighbours {magnitudes[2]} {magnitudes[4]} of {peak}")
 
+# CONSTRAIN_EN resets to 0, so a confident map changes nothing until it is set
+pdc = model.Pdc(1, 1)
+pdc.maps.write(0, 0, model.pack_code(True, 7, True, 3))
+pdc.maps.swap(1, 1)
+vector, prediction, block = model.pack_vector(0, 0), model.pack_vector(20, 40), model.pack_block(1, 1)
+check("constrainer off after reset", pdc.constrain(vector, prediction, block) == (False, vector))
+pdc.constrain_enable = True
+check("constrainer on once enabled", pdc.constrain(vector, prediction, block)[0])
+
 # Mirroring at both picture edges
 for cols in (1, 5, 80):
     width = model.REGION * cols
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -186,6 +186,9 @@
 
 
 def write_case(name, pdc, beats, first_frame, candidates):
+    # The bench turns the constrainer on after it has written the case's
+    # geometry and thresholds, as firmware does, so the results assume it on.
+    pdc.constrain_enable = True
     frames = pdc.completed[first_frame:]
     cols, rows = pdc.cols, pdc.rows
     results = []
--- a/model/pdc_model.py
+++ b/model/pdc_model.py
@@ -246,7 +246,7 @@
         self.maps = FrameMaps()
         self.enter = enter
         self.keep = keep
-        self.constrain_enable = True
+        self.constrain_enable = False
         self.set_geometry(cols, rows)
         self.frames = 0
         self.regions = 0
--- a/tb/pdc_tb.sv
+++ b/tb/pdc_tb.sv
@@ -18,7 +18,8 @@
     localparam logic [11:0] REG_MAP_CODE   = 12'h02C;
     localparam logic [11:0] REG_REPLACED   = 12'h030;
 
-    localparam logic [31:0] ID_VALUE       = 32'h5044_4301;
+    localparam logic [31:0] ID_VALUE       = 32'h5044_4302;
+    localparam logic [31:0] CTRL_RESET     = 32'h0000_0000;
     localparam logic [31:0] GEOMETRY_RESET = 32'h0000_2D50;
     localparam logic [31:0] ENTER_RESET    = 32'h0002_1000;
     localparam logic [31:0] KEEP_RESET     = 32'h0001_0800;
@@ -42,6 +43,7 @@
     localparam int CASE_SLOTS   = 8;
     localparam int EPOCHS       = 8;
     localparam int AHB_SLOTS    = 64;
+    localparam int FIRST_READS  = 12;
     localparam int OWN_BEATS    = 61440;
 
     localparam int LUMA_DROP    = 0;
@@ -231,7 +233,7 @@
     int          map_cols = 0;
     int          map_rows = 0;
     logic [11:0] map_code [MAP_SIZE];
-    bit          constrain_enable = 1'b1;
+    bit          constrain_enable = 1'b0;
     int          geometry_cols = 80;
     int          geometry_rows = 45;
     logic [31:0] enter_value = ENTER_RESET;
@@ -386,6 +388,7 @@
     bit          resp_error [AHB_SLOTS];
     logic [31:0] resp_data [AHB_SLOTS];
     int          resp_waits [AHB_SLOTS];
+    real         req_phase_ns [AHB_SLOTS];
     int          requests_issued = 0;
     int          requests_presented = 0;
     int          requests_finished = 0;
@@ -472,6 +475,8 @@
                 end_transfer(data_id, RESP_DONE);
             data_id = address_id;
             address_id = -1;
+            if (data_id >= 0)
+                req_phase_ns[data_id % AHB_SLOTS] = $realtime;
             if (sampled_hsel) begin
                 next_owner = OWNER_DUT;
             end else if (sampled_htrans[1]) begin
@@ -625,6 +630,13 @@
         ahb_wait(id);
     endtask
 
+    task automatic expect_named(input logic [11:0] address, input logic [31:0] expected, input string name);
+        int id;
+        ahb_queue(1'b0, address, '0, 3'b010, 2'b10, 1'b0, id);
+        ahb_expect(id, CHECK_VALUE, expected, name);
+        ahb_wait(id);
+    endtask
+
     // ------------------------------------------------------------------
     // TAP
     // ------------------------------------------------------------------
@@ -1156,13 +1168,26 @@
     endfunction
 
     function automatic logic [36:0] constrain_reference(input logic [56:0] candidate, input int epoch);
-        logic [20:0] prediction;
         logic [20:0] vector;
         logic [14:0] block;
-        logic [11:0] code;
         int          slot;
         int          r;
         int          c;
+
+        vector = candidate[35:15];
+        block = candidate[14:0];
+        slot = epoch % EPOCHS;
+        r = int'(block[14:9]);
+        c = int'(block[7:1]);
+        if (!epoch_enable[slot] || !epoch_valid[slot] || r >= epoch_rows[slot] || c >= epoch_cols[slot])
+            return {1'b0, vector, block};
+        return constrain_code(candidate, epoch_code[slot][r * MAX_COLS + c]);
+    endfunction
+
+    function automatic logic [36:0] constrain_code(input logic [56:0] candidate, input logic [11:0] code);
+        logic [20:0] prediction;
+        logic [20:0] vector;
+        logic [14:0] block;
         int          x;
         int          y;
         int          new_x;
@@ -1173,13 +1198,6 @@
         prediction = candidate[56:36];
         vector = candidate[35:15];
         block = candidate[14:0];
-        slot = epoch % EPOCHS;
-        r = int'(block[14:9]);
-        c = int'(block[7:1]);
-        if (!epoch_enable[slot] || !epoch_valid[slot] || r >= epoch_rows[slot] || c >= epoch_cols[slot])
-            return {1'b0, vector, block};
-
-        code = epoch_code[slot][r * MAX_COLS + c];
         h_ok = code[11] && code[10:6] != 0;
         v_ok = code[5] && code[4:0] != 0;
         if (!h_ok && !v_ok)
@@ -1331,7 +1349,7 @@
         map_valid = 1'b0;
         map_cols = 0;
         map_rows = 0;
-        constrain_enable = 1'b1;
+        constrain_enable = 1'b0;
         geometry_cols = 80;
         geometry_rows = 45;
         enter_value = ENTER_RESET;
@@ -1524,6 +1542,74 @@
         end
     endfunction
 
+    // Result of a candidate against the completed map as the bench holds it,
+    // with the constrainer on. It holds only while no frame is arriving.
+    function automatic logic [36:0] enabled_reference(input logic [56:0] candidate);
+        int r;
+        int c;
+        r = int'(candidate[14:9]);
+        c = int'(candidate[7:1]);
+        if (!map_valid || r >= map_rows || c >= map_cols)
+            return {1'b0, candidate[35:15], candidate[14:0]};
+        return constrain_code(candidate, map_code[r * MAX_COLS + c]);
+    endfunction
+
+    // CONSTRAIN_EN checks
+    bit     pass_through_check = 1'b0;
+    int     pass_through_seen = 0;
+    int     pass_through_changed = 0;
+    int     pass_through_wrong = 0;
+    bit     switch_check = 1'b0;
+    bit     switch_done_known = 1'b0;
+    bit     switch_first_seen = 1'b0;
+    longint switch_issue_edge = 0;
+    longint switch_done_edge = 0;
+    int     switch_before = 0;
+    int     switch_in_flight_on = 0;
+    int     switch_in_flight_off = 0;
+
+    // A candidate accepted up to the edge that takes the CTRL write's address
+    // phase can't see the write. One accepted after the edge that completes it
+    // must. Those in between may take either value.
+    function automatic void check_enable(input logic [56:0] candidate, input longint accepted, input logic [36:0] actual);
+        logic [36:0] unchanged;
+        logic [36:0] constrained;
+        unchanged = {1'b0, candidate[35:15], candidate[14:0]};
+        constrained = enabled_reference(candidate);
+        if (pass_through_check) begin
+            pass_through_seen = pass_through_seen + 1;
+            if (constrained !== unchanged)
+                pass_through_changed = pass_through_changed + 1;
+            if (actual !== unchanged) begin
+                pass_through_wrong = pass_through_wrong + 1;
+                if (pass_through_wrong == 1)
+                    fail($sformatf("candidate vector %h block %h gave replaced %b vector %h with CONSTRAIN_EN at 0 since the core reset, expected it unchanged",
+                                   candidate[35:15], candidate[14:0], actual[36], actual[35:15]));
+            end
+        end
+        if (!switch_check)
+            return;
+        if (accepted <= switch_issue_edge) begin
+            switch_before = switch_before + 1;
+            if (actual !== unchanged)
+                fail($sformatf("candidate accepted at edge %0d, before the CTRL write was issued at edge %0d, gave replaced %b vector %h, expected it unchanged",
+                               accepted, switch_issue_edge, actual[36], actual[35:15]));
+        end else if (switch_done_known && accepted > switch_done_edge) begin
+            if (!switch_first_seen) begin
+                switch_first_seen = 1'b1;
+                if (!constrained[36])
+                    fail("bench: the first candidate after the CTRL write would not be replaced, so the switch went untested");
+                else if (actual !== constrained)
+                    fail($sformatf("first candidate accepted after the CTRL write completed (edge %0d, write done at edge %0d) gave replaced %b vector %h, expected %b %h",
+                                   accepted, switch_done_edge, actual[36], actual[35:15], constrained[36], constrained[35:15]));
+            end
+        end else if (actual === constrained) begin
+            switch_in_flight_on = switch_in_flight_on + 1;
+        end else begin
+            switch_in_flight_off = switch_in_flight_off + 1;
+        end
+    endfunction
+
     always @(posedge clk_sample) begin : candidate_monitor
         logic [36:0] actual;
         if (!rst_n) begin
@@ -1553,6 +1639,7 @@
                     if (vec_ready) begin
                         if ($isunknown(actual))
                             fail("vec_* has unknown bits while vec_valid is high");
+                        check_enable(sb_candidate[0], sb_accept[0], actual);
                         check_output(actual);
                         if (actual[36])
                             expect_replaced = expect_replaced + 1;
@@ -1617,6 +1704,20 @@
         return {py[9:0], px[10:0], y[9:0], x[10:0], by[6:0], bx[7:0]};
     endfunction
 
+    // A candidate that the completed map changes once the constrainer is on
+    function automatic logic [56:0] replacing_candidate(input int cols, input int rows);
+        logic [56:0] candidate;
+        logic [36:0] constrained;
+        candidate = random_candidate(cols, rows);
+        for (int i = 0; map_valid && i < 100; i++) begin
+            constrained = enabled_reference(candidate);
+            if (constrained[36] && constrained[35:15] !== candidate[35:15])
+                break;
+            candidate = random_candidate(cols, rows);
+        end
+        return candidate;
+    endfunction
+
     // One process sends candidates: a stretch from a case file, a number of
     // random ones, or a stream until it is switched off.
     localparam int JOB_FILE   = 1;
@@ -1630,6 +1731,7 @@
     int cand_job_rows = 1;
     int cand_requested = 0;
     int cand_completed = 0;
+    bit cand_stream_replacing = 1'b0;
 
     initial begin : candidate_sender
         forever begin
@@ -1652,6 +1754,8 @@
                 if (cand_stream_gap > 0 && random_below(100) < cand_stream_gap) begin
                     @(posedge clk);
                     #(DRIVE_DELAY);
+                end else if (cand_stream_replacing) begin
+                    send_candidate(replacing_candidate(cand_stream_cols, cand_stream_rows), -1);
                 end else begin
                     send_candidate(random_candidate(cand_stream_cols, cand_stream_rows), -1);
                 end
@@ -1671,6 +1775,7 @@
         while (cand_valid)
             @(posedge clk);
         #(DRIVE_DELAY);
+        cand_stream_replacing = 1'b0;
     endtask
 
     task automatic wait_drained(input int timeout_cycles);
@@ -1736,6 +1841,35 @@
         epoch_confirm();
     endtask
 
+    // CONSTRAIN_EN resets to 0. Firmware sets it once the geometry and both
+    // thresholds are written.
+    task automatic firmware_setup(input int cols, input int rows);
+        set_geometry(cols, rows);
+        set_thresholds(enter_value, keep_value);
+        set_constrain_enable(1'b1);
+    endtask
+
+    // With CONSTRAIN_EN at 0 and a valid map, candidates that the map would
+    // change must pass unchanged.
+    task automatic check_pass_through(input int cols, input int rows, input int cycles);
+        pass_through_seen = 0;
+        pass_through_changed = 0;
+        pass_through_wrong = 0;
+        pass_through_check = 1'b1;
+        cand_stream_replacing = 1'b1;
+        stream_start(cols, rows, 0);
+        wait_cycles(cycles);
+        stream_stop();
+        wait_drained(2000);
+        pass_through_check = 1'b0;
+        $display("%0d candidates passed with CONSTRAIN_EN at 0, %0d of them changed by the map when on",
+                 pass_through_seen, pass_through_changed);
+        if (pass_through_wrong > 0)
+            fail($sformatf("%0d of %0d candidates were changed with CONSTRAIN_EN at 0", pass_through_wrong, pass_through_seen));
+        if (pass_through_changed == 0)
+            fail("bench: no candidate sent with CONSTRAIN_EN at 0 would have been replaced, so its reset value went untested");
+    endtask
+
     task automatic begin_case(input int slot);
         expect_case = slot;
         expect_case_frame = 0;
@@ -1981,7 +2115,7 @@
         real mean;
 
         load_case("workload_fence", slot);
-        set_geometry(case_cols[slot], case_rows[slot]);
+        firmware_setup(case_cols[slot], case_rows[slot]);
         begin_case(slot);
         vec_ready_mode = READY_ALWAYS;
         stream_start(case_cols[slot], case_rows[slot], 0);
@@ -2022,12 +2156,31 @@
 
         load_case("constrainer_grid", slot);
         set_geometry(case_cols[slot], case_rows[slot]);
+        set_thresholds(enter_value, keep_value);
         begin_case(slot);
         send_beats(case_beat_base[slot], case_beats[slot], 0);
         sync_state(100000);
         check_map();
         check_case_registers(slot);
 
+        // CONSTRAIN_EN still at its reset value
+        vec_ready_mode = READY_ALWAYS;
+        check_pass_through(case_cols[slot], case_rows[slot], 60);
+
+        // CONSTRAIN_EN set under one candidate a cycle
+        cand_stream_replacing = 1'b1;
+        stream_start(case_cols[slot], case_rows[slot], 0);
+        wait_cycles(50 + random_below(40));
+        switch_on_under_traffic();
+        wait_cycles(100);
+        stream_stop();
+        wait_drained(2000);
+        switch_check = 1'b0;
+        $display("CTRL write: %0d candidates accepted before its address phase passed unchanged, of those in flight %0d were constrained and %0d not",
+                 switch_before, switch_in_flight_on, switch_in_flight_off);
+        if (switch_before == 0 || !switch_first_seen)
+            fail("bench: no candidate was accepted before the CTRL write or after it completed");
+
         // one candidate a cycle with the map otherwise idle
         vec_ready_mode = READY_ALWAYS;
         latency_max = 0;
@@ -2059,11 +2212,39 @@
         check_counters();
     endtask
 
+    // The write's address phase and completion are taken just after their hclk
+    // edges, so edge_count then holds the last clk edge before each.
+    task automatic switch_on_under_traffic();
+        int id;
+        constrain_enable = 1'b1;
+        epoch_announce();
+        ahb_queue(1'b1, REG_CTRL, 32'h1, 3'b010, 2'b10, 1'b0, id);
+        ahb_expect(id, CHECK_OKAY, '0, "CTRL");
+        switch_before = 0;
+        switch_in_flight_on = 0;
+        switch_in_flight_off = 0;
+        switch_first_seen = 1'b0;
+        switch_done_known = 1'b0;
+        do begin
+            @(posedge hclk);
+            #(0.01);
+        end while (data_id != id);
+        switch_issue_edge = edge_count;
+        switch_check = 1'b1;
+        while (requests_finished <= id) begin
+            @(posedge hclk);
+            #(0.01);
+        end
+        switch_done_edge = edge_count;
+        switch_done_known = 1'b1;
+        epoch_confirm();
+    endtask
+
     task automatic run_stalls();
         int slot;
 
         load_case("stalls_swap", slot);
-        set_geometry(case_cols[slot], case_rows[slot]);
+        firmware_setup(case_cols[slot], case_rows[slot]);
         begin_case(slot);
         send_case_frames(slot, 0, 1, 0);
         sync_state(100000);
@@ -2102,7 +2283,7 @@
 
         // one frame at a time from power-up contents
         load_case("frames_small", small_slot);
-        set_geometry(case_cols[small_slot], case_rows[small_slot]);
+        firmware_setup(case_cols[small_slot], case_rows[small_slot]);
         begin_case(small_slot);
         for (int f = 0; f < case_frames[small_slot]; f++) begin
             send_case_frames(small_slot, f, 1, 10);
@@ -2120,7 +2301,7 @@
         load_case("frames_one", one);
         load_case("bars_100_160", bars);
         load_case("frames_tall", tall);
-        set_geometry(case_cols[bars], case_rows[bars]);
+        firmware_setup(case_cols[bars], case_rows[bars]);
         begin_case(bars);
         send_case_frames(bars, 0, case_frames[bars], 0);
         sync_state(100000);
@@ -2129,7 +2310,7 @@
 
         // back-to-back frames of one region, with the next geometry written during the last
         core_reset(110.0);
-        set_geometry(1, 1);
+        firmware_setup(1, 1);
         begin_case(one);
         fork
             send_case_frames(one, 0, case_frames[one], 0);
@@ -2169,7 +2350,7 @@
         // Never-written previous map: fill both maps with confident codes,
         // reset the core, and check that the weaker frame only meets ENTER.
         core_reset(110.0);
-        set_geometry(case_cols[small_slot], case_rows[small_slot]);
+        firmware_setup(case_cols[small_slot], case_rows[small_slot]);
         send_case_frames(small_slot, 0, 1, 0);
         send_case_frames(small_slot, 0, 1, 0);
         sync_state(100000);
@@ -2177,7 +2358,7 @@
         for (int i = 0; i < MAP_SIZE; i++)
             kept[i] = map_code[i];
         core_reset(110.0);
-        set_geometry(case_cols[small_slot], case_rows[small_slot]);
+        firmware_setup(case_cols[small_slot], case_rows[small_slot]);
         send_case_frames(small_slot, 1, 1, 0);
         sync_state(100000);
         check_map();
@@ -2211,7 +2392,7 @@
         int next;
 
         load_case("sof_errors", slot);
-        set_geometry(case_cols[slot], case_rows[slot]);
+        firmware_setup(case_cols[slot], case_rows[slot]);
         begin_case(slot);
         segments = 0;
         while (case_sof(slot, segments) < case_beat_base[slot] + case_beats[slot])
@@ -2263,13 +2444,13 @@
         load_case("constrainer_grid", grid);
         load_case("edges_growth_small", small_slot);
         load_case("edges_growth_large", large_slot);
-        set_geometry(case_cols[grid], case_rows[grid]);
+        firmware_setup(case_cols[grid], case_rows[grid]);
         send_case_frames(grid, 0, 1, 0);
         send_case_frames(grid, 0, 1, 0);
         sync_state(100000);
         core_reset(110.0);
 
-        set_geometry(case_cols[small_slot], case_rows[small_slot]);
+        firmware_setup(case_cols[small_slot], case_rows[small_slot]);
         begin_case(small_slot);
         send_case_frames(small_slot, 0, case_frames[small_slot], 0);
         sync_state(100000);
@@ -2326,10 +2507,11 @@
         bit          replied_ok;
         int          ended_error;
         int          ended_okay;
+        longint      replaced_before;
 
         load_case("stalls_swap", slot);
         load_case("frames_one", one);
-        set_geometry(case_cols[slot], case_rows[slot]);
+        firmware_setup(case_cols[slot], case_rows[slot]);
         begin_case(slot);
         send_case_frames(slot, 0, 1, 0);
         sync_state(100000);
@@ -2390,8 +2572,8 @@
             fail($sformatf("write accepted in the first cycle after a core reset was lost (MAP_REGION 0x%08h)", written));
         if (!replied_ok && written !== 32'h0)
             fail($sformatf("write refused in the first cycle after a core reset took effect (MAP_REGION 0x%08h)", written));
-        expect_register(REG_ID, ID_VALUE);
-        expect_register(REG_CTRL, 32'h1);
+        expect_named(REG_ID, ID_VALUE, "ID after a core reset");
+        expect_named(REG_CTRL, CTRL_RESET, "CTRL after a core reset with the constrainer on");
         expect_register(REG_GEOMETRY, GEOMETRY_RESET);
         expect_register(REG_ENTER, ENTER_RESET);
         expect_register(REG_KEEP, KEEP_RESET);
@@ -2404,8 +2586,10 @@
         // The TAP kept BYPASS.
         expect_bypass();
 
-        // The wide frame started by the first beat is cut short by the next case.
+        // The wide frame started by the first beat is cut short by the next
+        // case. Its map must leave the candidates alone until CTRL is written.
         set_geometry(case_cols[one], case_rows[one]);
+        set_thresholds(enter_value, keep_value);
         begin_case(one);
         send_case_frames(one, 0, case_frames[one], 0);
         sync_state(100000);
@@ -2414,16 +2598,40 @@
         if (expect_aborts != 1)
             fail("bench: the frame started in the first cycle after reset was not counted");
         vec_ready_mode = READY_RANDOM;
+        check_pass_through(case_cols[one], case_rows[one], 50);
+        set_constrain_enable(1'b1);
         send_case_candidates(one, 0);
         wait_drained(2000);
 
+        // Core reset in mid-traffic with the constrainer on, released just
+        // after an hclk edge with reads of CTRL and ID waiting for the first
+        // address phase. Then the candidates must pass unchanged again.
+        vec_ready_mode = READY_BURSTS;
+        replaced_before = expect_replaced;
+        cand_stream_replacing = 1'b1;
+        stream_start(case_cols[one], case_rows[one], 0);
+        wait_cycles(200);
+        if (expect_replaced == replaced_before)
+            fail("bench: no candidate was replaced before the core reset, so the constrainer was not on");
+        core_reset_first_reads();
+        stream_stop();
+        wait_drained(2000);
+        expect_named(REG_CTRL, CTRL_RESET, "CTRL after a core reset in mid-traffic");
+        set_geometry(case_cols[one], case_rows[one]);
+        set_thresholds(enter_value, keep_value);
+        begin_case(one);
+        send_case_frames(one, 0, case_frames[one], 0);
+        sync_state(100000);
+        check_map();
+        check_pass_through(case_cols[one], case_rows[one], 50);
+
         // Core reset at a point that moves through a read waiting on the
         // core, so that some resets fall on the cycles where the read's
         // answer and the reset cross to hclk together.
         ended_error = 0;
         ended_okay = 0;
         for (int i = 0; i < 40; i++) begin
-            expect_register(REG_CTRL, 32'h1);
+            expect_register(REG_CTRL, {31'h0, constrain_enable});
             ahb_queue(1'b0, REG_ID, '0, 3'b010, 2'b10, 1'b0, id);
             while (data_id != id)
                 @(posedge hclk);
@@ -2470,6 +2678,62 @@
         check_counters();
     endtask
 
+    // A read whose address phase comes eight hclk cycles or more after rst_n
+    // rises must get OKAY. Before that it may get ERROR, but an OKAY must
+    // carry the reset value.
+    task automatic core_reset_first_reads();
+        int          id [FIRST_READS];
+        int          state;
+        bit          error;
+        logic [31:0] value;
+        logic [31:0] expected;
+        string       name;
+        real         release_ns;
+        real         cycles;
+        real         first_okay;
+        int          errors;
+
+        #(random_below(7000) / 1000.0 + 0.13);
+        rst_n = 1'b0;
+        #(110.0 + random_below(7000) / 1000.0);
+        @(posedge hclk);
+        #(1.0);
+        rst_n = 1'b1;
+        release_ns = $realtime;
+        for (int i = 0; i < FIRST_READS; i++)
+            ahb_queue(1'b0, i % 2 == 0 ? REG_CTRL : REG_ID, '0, 3'b010, 2'b10, 1'b0, id[i]);
+        ahb_wait(id[FIRST_READS - 1]);
+
+        errors = 0;
+        first_okay = -1.0;
+        for (int i = 0; i < FIRST_READS; i++) begin
+            name = i % 2 == 0 ? "CTRL" : "ID";
+            expected = i % 2 == 0 ? CTRL_RESET : ID_VALUE;
+            ahb_result(id[i], state, error, value);
+            cycles = (req_phase_ns[id[i] % AHB_SLOTS] - release_ns) / HCLK_PERIOD;
+            if (i == 0 && cycles > 1.0)
+                fail($sformatf("bench: the first read after the core reset took its address phase %0.1f hclk cycles after rst_n rose", cycles));
+            if (state != RESP_DONE) begin
+                fail($sformatf("read of %s after the core reset was lost", name));
+            end else if (error) begin
+                errors = errors + 1;
+                if (cycles >= 8.0)
+                    fail($sformatf("read of %s with its address phase %0.1f hclk cycles after rst_n rose got ERROR, expected OKAY",
+                                   name, cycles));
+            end else begin
+                if (first_okay < 0.0)
+                    first_okay = cycles;
+                if (value !== expected)
+                    fail($sformatf("read of %s with its address phase %0.1f hclk cycles after rst_n rose returned 0x%08h, expected the reset value 0x%08h",
+                                   name, cycles, value, expected));
+            end
+        end
+        $display("reads from the first bus cycle after a core reset: %0d ERROR, the first OKAY %0.1f hclk cycles after rst_n rose",
+                 errors, first_okay);
+        if (first_okay < 0.0)
+            fail("no read of CTRL or ID after the core reset ended with OKAY");
+    endtask
+
     task automatic run_reset_ahb();
         int          slot;
         int          id;
@@ -2481,7 +2745,7 @@
         logic [31:0] third;
 
         load_case("stalls_swap", slot);
-        set_geometry(case_cols[slot], case_rows[slot]);
+        firmware_setup(case_cols[slot], case_rows[slot]);
         begin_case(slot);
         ahb_write(REG_MAP_REGION, 32'h0);
         old_value = 32'h0;
@@ -2555,7 +2819,7 @@
         int          waited;
 
         load_case("frames_one", one);
-        set_geometry(case_cols[one], case_rows[one]);
+        firmware_setup(case_cols[one], case_rows[one]);
         ahb_write(REG_MAP_REGION, 32'h0000_0000);
 
         // TAP reset in the middle of a march
@@ -2665,7 +2929,7 @@
         // traffic, then a march of all fourteen macros in the middle of a frame
         load_case("frames_small", small_slot);
         load_case("frames_one", one);
-        set_geometry(case_cols[small_slot], case_rows[small_slot]);
+        firmware_setup(case_cols[small_slot], case_rows[small_slot]);
         begin_case(small_slot);
         send_case_frames(small_slot, 0, 1, 0);
         sync_state(100000);
@@ -2812,8 +3076,8 @@
         logic [11:0] unmapped [6];
 
         // reset values
-        expect_register(REG_ID, ID_VALUE);
-        expect_register(REG_CTRL, 32'h1);
+        expect_named(REG_ID, ID_VALUE, "ID at reset");
+        expect_named(REG_CTRL, CTRL_RESET, "CTRL at reset");
         expect_register(REG_GEOMETRY, GEOMETRY_RESET);
         expect_register(REG_ENTER, ENTER_RESET);
         expect_register(REG_KEEP, KEEP_RESET);
@@ -2951,13 +3215,13 @@
         #(7.7);
         rst_n = 1'b1;
         repeat (9) @(posedge hclk);
-        expect_register(REG_CTRL, 32'h1);
+        expect_named(REG_CTRL, CTRL_RESET, "CTRL after a core reset");
         expect_register(REG_GEOMETRY, GEOMETRY_RESET);
         expect_register(REG_MAP_REGION, 32'h0);
 
         // counters, STATUS and REPLACED after a small case
         load_case("frames_one", one);
-        set_geometry(case_cols[one], case_rows[one]);
+        firmware_setup(case_cols[one], case_rows[one]);
         begin_case(one);
         send_case_frames(one, 0, case_frames[one], 0);
         sync_state(100000);
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -6,10 +6,13 @@
 case is made there and the files are generated again. The bench reads them with
 ``$readmemh``, and the first line of each file is a comment that says so.
 
-Each case runs from a core reset with the registers at their reset values
-(both thresholds and ``CONSTRAIN_EN`` = 1), except ``edges_growth_large``, which
-continues ``edges_growth_small`` without a reset. The bench programs the case's
-geometry before the first ``luma_sof`` of the case.
+Each case runs from a core reset with both thresholds at their reset values,
+except ``edges_growth_large``, which continues ``edges_growth_small`` without a
+reset. The bench programs the case's geometry before the first ``luma_sof`` of
+the case. ``CONSTRAIN_EN`` resets to 0, so the bench sets it to 1 after it has
+written the geometry and both thresholds, as firmware does, and before it sends
+the case's candidates. The results in NAME_vec.hex are those of the
+constrainer turned on.
 
 File formats
 ------------
