--- a/tb/rxfe_lane_tb.sv
+++ b/tb/rxfe_lane_tb.sv
@@ -855,7 +855,16 @@
                 time0_cycle = cycle - first_latency;
                 time0_word = -1;
                 sync_relax_from = time0_cycle;
-                if (time0_cycle - start_cycle < 16 || time0_cycle - start_cycle > 26)
+                // A lane blind at its fifth read after win_start takes that
+                // read as time 0. Its first read comes 0 to 3 edges after
+                // the edge that first samples win_start and its fifth 16
+                // later, and time 0 counts from the edge after the read, as
+                // win_sync does: 17 to 20. A lane that loses its converter
+                // after its fifth read takes its first substituted word,
+                // read no later than its marked word, which the integration
+                // notes put no later than its seventh read (12 cycles after
+                // the leading lane's time 0 at its fourth): up to 28.
+                if (time0_cycle - start_cycle < 16 || time0_cycle - start_cycle > 28)
                     fail($sformatf("nominal time 0 %0d cycles after win_start", time0_cycle - start_cycle));
                 note($sformatf("window %0d: nominal time 0 %0d cycles after win_start", window_number, time0_cycle - start_cycle));
             end
@@ -2778,12 +2787,194 @@
     endtask
 
     // ------------------------------------------------------------------
+    // Converter lost after the fifth read, before the marked word
+    //
+    // win_start comes so that the next marked word is the lane's sixth or
+    // seventh read after it, as for a lane whose marks reach its read side 8
+    // or 12 cycles after the leading lane's, and the converter goes into
+    // reset so that the lane first sees it at a chosen read. The lane must
+    // take its fifth read as time 0 if it saw the reset by then, and else
+    // the first substituted word, which is the read at which it saw it. The
+    // converter then rejoins with time 0 at the marked word that the lane
+    // would have read, so the lane stays on the other lanes' time index.
+
+    int  loss_windows = 0;
+    bit  loss_covered [8][8][5];
+
+    // Time of the falling reference edge at which the sequence runs, from the
+    // cycle count, so that a converter reset lands on the picosecond in every
+    // simulator
+    function automatic longint sequence_ps();
+        return edge_ps(cycle) + half_ps;
+    endfunction
+
+    task automatic loss_window(int mark_read, int seen_read, int hold, int start_back, int fall_step);
+        longint marked;
+        longint first_read;
+        longint start_edge;
+        longint seen_edge;
+        longint period;
+        longint third;
+        longint flag_edge;
+        longint fall_ps;
+        longint release_ps;
+        int     mark_word;
+        int     position;
+        int     expected;
+        int     taken;
+        int     waited;
+        period = 8 * half_ps;
+
+        // the window's first win_sync fixes its read slots
+        open_window();
+        waited = 0;
+        while (syncs_since_open < 1 && waited < 100) begin
+            tick();
+            waited = waited + 1;
+        end
+        if (syncs_since_open < 1) begin
+            fail("no win_sync within 100 cycles of the open");
+            stop_now();
+            finish_window(1'b1);
+            return;
+        end
+        marked = first_sync_cycle - 1;
+        mark_word = first_sync_word + 8;
+
+        // the lane first samples win_start at start_edge, and its first read
+        // after it comes at the first read slot at or after that edge
+        first_read = marked + 32 - 4 * (mark_read - 1);
+        start_edge = first_read - start_back;
+        if (cycle + 1 >= start_edge) begin
+            fail("bench passed the place of win_start");
+            stop_now();
+            finish_window(1'b1);
+            return;
+        end
+        while (cycle + 1 < start_edge)
+            tick();
+        pulse_start();
+
+        // The flag falls at the third adc_clk edge of the reset, the lane
+        // samples it low at the second edge after the first core edge that
+        // follows, and every read from that edge on is substituted.
+        seen_edge = first_read + 4 * (seen_read - 1);
+        third = first_adc_edge(edge_ps(seen_edge - 6));
+        flag_edge = lane_edge_from(edge_after(third)) + 2;
+        position = int'(flag_edge - (seen_edge - 4));
+        if (flag_edge <= seen_edge - 4 || flag_edge > seen_edge)
+            fail($sformatf("window %0d: the reset would be seen at edge %0d, not at the read at edge %0d", window_number,
+                           flag_edge, seen_edge));
+        fall_ps = third - 3 * period + (2 * fall_step + 1) * half_ps;
+        release_ps = fall_ps + hold * period;
+        if (sequence_ps() >= fall_ps) begin
+            fail($sformatf("window %0d: bench passed the place of the converter reset", window_number));
+            stop_now();
+            finish_window(1'b1);
+            return;
+        end
+        nominal_time0 = 1'b1;
+        adc_reset_seen = 1'b1;
+        while (sequence_ps() + 2 * half_ps < fall_ps)
+            tick();
+        adc_reset_after(1'b0, int'(fall_ps - sequence_ps()));
+        note($sformatf("window %0d: marked word read %0d edges after win_start (read %0d), adc_rst_n falls %0d ps after edge %0d = win_start + %0d, the lane samples it low at edge win_start + %0d, %0d edges after its read %0d; held %0d adc_clk cycles",
+                       window_number, seen_edge - start_edge + 4 * (mark_read - seen_read), mark_read,
+                       int'(fall_ps - edge_ps(edge_after(fall_ps) - 1)), edge_after(fall_ps) - 1,
+                       edge_after(fall_ps) - 1 - start_edge, flag_edge - start_edge, position, seen_read - 1, hold));
+        while (sequence_ps() + 2 * half_ps < release_ps)
+            tick();
+        adc_reset_after(1'b1, int'(release_ps - sequence_ps()));
+        if (!time0_found) begin
+            adc_release_cycle = cycle + 1;
+            sync_relax_until = cycle + 200;
+        end
+
+        wait_time0();
+        stop_in_half(0, pick(700, 1000));
+        finish_window(1'b1);
+
+        // time 0 against the reads after win_start
+        expected = (seen_read < 5) ? 5 : seen_read;
+        taken = int'((time0_cycle - 1 - first_read) / 4) + 1;
+        if ((time0_cycle - 1 - first_read) % 4 != 0 || taken != expected)
+            fail($sformatf("window %0d: the lane takes its read %0d after win_start as time 0, %0d cycles after its fifth read; it first saw its converter in reset at its read %0d, and its marked word was its read %0d",
+                           window_number, taken, time0_cycle - 1 - (first_read + 16), seen_read, mark_read));
+        if (time0_word >= 0 && time0_word != mark_word)
+            fail($sformatf("window %0d: the converter rejoins with time 0 at its word %0d, not at its marked word %0d",
+                           window_number, time0_word, mark_word));
+        if (time0_word < 0)
+            fail($sformatf("window %0d: the converter never rejoined", window_number));
+        note($sformatf("window %0d: time 0 at read %0d after win_start, %0d cycles after the fifth read, converter word %0d",
+                       window_number, taken, time0_cycle - 1 - (first_read + 16), time0_word));
+        loss_covered[mark_read][seen_read][position] = 1'b1;
+        loss_windows = loss_windows + 1;
+    endtask
+
+    task automatic test_reset_before_mark();
+        int marks [4] = '{6, 7, 7, 7};
+        int seens [4] = '{6, 6, 7, 5};
+        int hold;
+        int index;
+        signal_mode = TONE;
+        tone_setup(1500.0, 0.03);
+        write_adapt(8'hFE);
+        run_window(1, 1, 1'b1);
+
+        // the lane clock stops for one cycle before each group, which moves
+        // the read slots by one edge against the converter
+        hold = 3;
+        index = 0;
+        for (int group = 0; group < 4; group++) begin
+            wait_cycles(pick(4, 30));
+            gate_window = 1'b0;
+            wait_cycles(1);
+            gate_window = 1'b1;
+            wait_cycles(20);
+            for (int k = 0; k < 4; k++) begin
+                loss_window(marks[k], seens[k], hold, (group + k) % 4, index % 4);
+                hold = (hold == 6) ? 3 : hold + 1;
+                index = index + 1;
+                wait_cycles(pick(4, 30));
+            end
+        end
+        for (int k = 0; k < 3; k++)
+            for (int position = 1; position <= 4; position++)
+                if (!loss_covered[marks[k]][seens[k]][position])
+                    fail($sformatf("no window had the lane see the reset at its read %0d, %0d edges after its read %0d, with its marked word at its read %0d",
+                                   seens[k], position, seens[k] - 1, marks[k]));
+        note($sformatf("%0d windows with the converter lost before the marked word", loss_windows));
+        check_state("after the losses before the marked word");
+    endtask
+
+    // ------------------------------------------------------------------
     // Run
 
+    // One named test
+    task automatic run_test(string name);
+        case (name)
+            "workload":   test_workload();
+            "golden":     test_golden();
+            "reset_core": test_reset_core();
+            "reset_cfg":  test_reset_cfg();
+            "reset_adc":  test_reset_adc();
+            "gaps":       test_gaps();
+            "stops":      test_stops();
+            "regs":       test_regs();
+            "arith":      test_arith();
+            "adc_start":  test_adc_start();
+            "history":    test_history();
+            "late_return": test_late_return();
+            "reset_before_mark": test_reset_before_mark();
+            default:      fail({"unknown test ", name});
+        endcase
+    endtask
+
     initial begin : run
         string period_text;
         real period_ns;
         bit [31:0] value;
+        int first;
 
         // run settings
         if (!$value$plusargs("test=%s", test_name))
@@ -2900,21 +3091,13 @@
         if (value[9] !== 1'b0 || value[3:0] !== 4'h0)
             fail($sformatf("STATUS after reset reads 0x%08h", value));
 
-        case (test_name)
-            "workload":   test_workload();
-            "golden":     test_golden();
-            "reset_core": test_reset_core();
-            "reset_cfg":  test_reset_cfg();
-            "reset_adc":  test_reset_adc();
-            "gaps":       test_gaps();
-            "stops":      test_stops();
-            "regs":       test_regs();
-            "arith":      test_arith();
-            "adc_start":  test_adc_start();
-            "history":    test_history();
-            "late_return": test_late_return();
-            default:      fail({"unknown test ", test_name});
-        endcase
+        // run the tests named in +test, in their order, with commas between them
+        first = 0;
+        for (int i = 0; i <= test_name.len(); i++)
+            if (i == test_name.len() || test_name[i] == ",") begin
+                run_test(test_name.substr(first, i - 1));
+                first = i + 1;
+            end
 
         wait_cycles(20);
         if (errors == 0) begin
--- a/tb/rxfe_top_tb.sv
+++ b/tb/rxfe_top_tb.sv
@@ -12,7 +12,7 @@
     localparam int WORDS_PER_HALF = 256;
     localparam int BEATS_PER_HALF = 1024;
     localparam int CYCLES_PER_HALF = 1024;
-    localparam int MAX_WINDOWS = 96;
+    localparam int MAX_WINDOWS = 192;
     localparam int HISTORY = 16384;
     localparam int GOLDEN_WORDS = 640;
     localparam int GOLDEN_BEATS = 2048;
@@ -844,6 +844,7 @@
     bit  win_zero_ok [MAX_WINDOWS][LANES];
     bit  win_in_reset [MAX_WINDOWS][LANES];
     bit  win_switch [MAX_WINDOWS][LANES];
+    bit  win_frame_check [MAX_WINDOWS][LANES];
     bit  win_finished [MAX_WINDOWS];
     bit  win_identified [MAX_WINDOWS];
     bit [31:0] win_ctrl [MAX_WINDOWS][LANES];
@@ -1261,6 +1262,8 @@
 
     function automatic void sb_half_done();
         int w;
+        int mismatches;
+        int late_mismatches;
         w = sb_window;
         if (!win_identified[w])
             sb_identify();
@@ -1287,8 +1290,21 @@
             fail($sformatf("half %0d is sent, but the frame-buffer rules discard it", sb_half));
 
         report_limit = 0;
-        for (int k = 0; k < lane_count; k++)
-            void'(sb_words(k, k, sb_half * WORDS_PER_HALF, WORDS_PER_HALF, 1'b1));
+        for (int k = 0; k < lane_count; k++) begin
+            // a lane that a test marks is also tried one frame late in half 0,
+            // so that a time 0 one frame late is named as such
+            late_mismatches = -1;
+            if (win_frame_check[w][k] && win_received[w] == 0) begin
+                model_copy(k, SCRATCH_MODEL);
+                config_model(SCRATCH_MODEL, k);
+                model_begin(SCRATCH_MODEL, win_frame0[w] + 1, model_prev_real[k]);
+                late_mismatches = sb_words(SCRATCH_MODEL, k, 0, WORDS_PER_HALF, 1'b0);
+            end
+            mismatches = sb_words(k, k, sb_half * WORDS_PER_HALF, WORDS_PER_HALF, 1'b1);
+            if (mismatches > 0 && late_mismatches == 0)
+                fail($sformatf("window %0d: lane %0d sends converter frame %0d at its time 0, one frame after the other lanes (frame %0d)",
+                               w, k, win_frame0[w] + 1, win_frame0[w]));
+        end
         sb_last_half = sb_half;
         win_received[w] = win_received[w] + 1;
         win_last_beat[w] = cycle;
@@ -1718,6 +1734,10 @@
     task automatic open_window(int ident_lane, bit back_to_back);
         int w;
         w = win_count;
+        if (w >= MAX_WINDOWS) begin
+            $display("BENCH FAIL: window %0d opens, the bench keeps %0d", w, MAX_WINDOWS);
+            $finish;
+        end
         win_count = win_count + 1;
         win_open_cycle[w] = back_to_back ? -1 : cycle;
         win_delay_low[w] = 1;
@@ -1739,6 +1759,7 @@
             win_zero_ok[w][k] = !adc_rst_n[k];
             win_in_reset[w][k] = !adc_rst_n[k];
             win_switch[w][k] = 1'b0;
+            win_frame_check[w][k] = 1'b0;
         end
         rx_window = 1'b1;
         if (back_to_back)
@@ -3414,6 +3435,284 @@
         check_offsets();
     endtask
 
+    // ------------------------------------------------------------------
+    // Converter lost after the fifth read, before the marked word
+    // ------------------------------------------------------------------
+
+    // A lane whose converter's marks reach its read side 8 or 12 cycles
+    // after the leading lane's reads its time-0 mark at its sixth or seventh
+    // read after win_start. If its converter goes into reset after its fifth
+    // read and before that mark, the lane takes its first substituted word as
+    // time 0, so it stays on the other lanes' time index. The bench holds
+    // converters 1 to 3 level and in phase, and converter 0 some cycles
+    // behind them at the pins. RTL simulation never resolves a crossing
+    // late, so a lag of 5 to 8 cycles stands for a late crossing within the
+    // allowed skew (the sixth read). The seventh read, 12 cycles behind at
+    // the read sides, the most that the integration notes allow there, needs
+    // 9 cycles or more at the pins.
+
+    // Edges from the latest lane's read of its time-0 word to the cycle in
+    // which the bench counts the first beat of half 0: 26 to that lane's
+    // first sample (its output latency, 25 cycles after win_sync), 1,023 to
+    // its last sample of the half, 42 in the frame buffer (frame-buffer
+    // chapter, "Reading a half") and 1 because the bench counts a beat in the
+    // cycle after it samples it. The bench only names edges with it: each
+    // lag's control window checks the edge of win_start that it gives against
+    // the read delays of the specification, which fix that edge at a lag of
+    // 5 or 9 cycles.
+    localparam int TIME0_TO_BEAT = 1092;
+
+    int  rbm_ref_beat = 0;
+    int  rbm_ref_start = 0;
+    int  rbm_basis_frame = 0;
+    int  rbm_basis_word = 0;
+    int  rbm_mark_read = 0;
+    int  rbm_count = 0;
+    int  rbm_bug_windows = 0;
+    bit  rbm_covered [8][32];
+
+    // Put converter 0's marks lag_ps behind converter 1's at the pins, its
+    // reset held meanwhile: a shift of its clock, then whole words
+    task automatic lag_converter0(int lag_ps);
+        int words;
+        int shift_ps;
+        int achieved_ps;
+        real word_ns;
+        word_ns = adc_period_ps / 1000.0;
+        adc_reset_begin(0);
+        tick(8);
+        shift_ps = (lag_ps - int'($rtoi((adc_rise_ns[0] - adc_rise_ns[1]) * 1000.0 + 1000000.5)) + 1000000) % adc_period_ps;
+        shift_ps = (shift_ps + adc_period_ps) % adc_period_ps;
+        if (shift_ps != 0)
+            adc_shift(0, shift_ps);
+        tick(12);
+        words = int'($floor((lag_ps / 1000.0 - (adc_rise_ns[0] - adc_rise_ns[1])) / word_ns + 0.5));
+        adc_slip(0, adc_edges[1] - words - adc_edges[0]);
+        tick(8);
+        achieved_ps = int'($rtoi((adc_rise_ns[0] - adc_rise_ns[1]) * 1000.0 + 1000000.5)) - 1000000
+                      + (adc_edges[1] - adc_edges[0]) * adc_period_ps;
+        if (achieved_ps - lag_ps > 2 || lag_ps - achieved_ps > 2)
+            fail($sformatf("converter 0 lags converter 1 by %0d ps, not %0d ps", achieved_ps, lag_ps));
+        adc_reset_end(0);
+        tick(150);
+        $display("%0t cycle %0d: converter 0's marks come %0d ps (%0d core cycles) after converter 1's at the pins",
+                 $realtime, cycle, achieved_ps, achieved_ps / (2 * core_half_ps));
+    endtask
+
+    // Edges at which a lane can read word g of converter k: 18 to 22 core
+    // cycles after the adc_clk edge that samples it at the pins
+    function automatic void read_edges(int k, int g, output int low, output int high);
+        real sampled_ns;
+        real edge_ns;
+        edge_ns = 2.0 * core_half_ns;
+        sampled_ns = adc_rise_ns[k] + (g - (adc_edges[k] - 1)) * (adc_period_ps / 1000.0);
+        low = cycle + int'($floor((sampled_ns + 18.0 * edge_ns - cycle_ns) / edge_ns + 0.0001)) + 1;
+        high = cycle + int'($floor((sampled_ns + 22.0 * edge_ns - cycle_ns) / edge_ns + 0.0001));
+    endfunction
+
+    // One window of 2 halves, opened from idle as converter 1 samples the
+    // word before a marked word. Mode 0: converter 0 runs throughout. Mode 1:
+    // it is in reset at the open and comes back after time 0. Mode 2: its
+    // reset falls in the step-th core cycle in which converter 0 samples the
+    // word whose successor lane 0 reads as its read-th read after win_start,
+    // and is held for hold converter cycles.
+    task automatic rbm_window(int mode, int read, int step, int hold, output int beat, output int start);
+        int w;
+        int frame;
+        int target;
+        int fall;
+        int time0_read;
+        int expected;
+        int taken;
+        int flag;
+        align_to_frame(1, 7, 0);
+        if (mode == 1)
+            adc_reset_begin(0);
+        open_window(1, 1'b0);
+        w = win_count - 1;
+        frame = rbm_basis_frame + (win_open_word[w] - rbm_basis_word) / 8;
+        start = win_open_cycle[w] + rbm_ref_start;
+        if (mode == 2) begin
+            // the lane first sees the reset when it reads the word before the
+            // one that converter 0 samples as the reset falls
+            target = 8 * frame - (rbm_mark_read - read) + 1;
+            if (captured[cycle % HISTORY][0] >= target)
+                fail($sformatf("window %0d: converter 0 sampled word %0d before the bench could place its reset", w,
+                               target));
+            while (captured[cycle % HISTORY][0] < target)
+                tick(1);
+            tick(step);
+            if (captured[cycle % HISTORY][0] != target)
+                fail($sformatf("window %0d: converter 0 samples word %0d at the reset, not %0d", w,
+                               captured[cycle % HISTORY][0], target));
+            fall = cycle;
+            adc_reset_begin(0);
+            if (read <= rbm_mark_read) begin
+                win_in_reset[w][0] = 1'b1;
+                win_frame_check[w][0] = 1'b1;
+            end
+
+            // The converter's running flag falls at the third adc_clk edge
+            // of the reset and crosses two core edges, so lane 0 first
+            // samples it low at the second edge after the first core edge
+            // that follows. Its i-th read after win_start comes at edge
+            // win_start + 4 * i - 2.
+            flag = edge_after(adc_rise_ns[0] + 3.0 * adc_period_ps / 1000.0, 1) + 2 - start;
+            $display("%0t cycle %0d: window %0d: adc_rst_n0 falls after edge win_start + %0d, lane 0 samples it low at edge win_start + %0d and first sees it at its read %0d (edge win_start + %0d); its marked word is its read %0d; held %0d converter cycles",
+                     $realtime, cycle, w, fall - start, flag, read, 4 * read - 2, rbm_mark_read, hold);
+            if (flag <= 4 * read - 6 || flag > 4 * read - 2)
+                fail($sformatf("window %0d: lane 0 samples the reset low at edge win_start + %0d, not after its read %0d", w, flag,
+                               read - 1));
+            else if (read > 5 && read <= rbm_mark_read)
+                rbm_covered[rbm_mark_read][flag] = 1'b1;
+            tick(4 * hold + 1);
+            adc_reset_end(0);
+        end
+        if (mode == 1) begin
+            while (cycle < win_open_cycle[w] + 150)
+                tick(1);
+            adc_reset_end(0);
+        end
+        while (cycle < win_open_cycle[w] + CYCLES_PER_HALF + 620)
+            tick(1);
+        close_window(2);
+        wait_window(w);
+        beat = win_first_beat[w] - win_open_cycle[w];
+
+        if (mode == 2) begin
+            if (win_frame0[w] != frame)
+                fail($sformatf("window %0d: time 0 is converter frame %0d, the bench placed the reset for frame %0d", w,
+                               win_frame0[w], frame));
+
+            // Lane 0 is the last lane to reach time 0, so the first beat
+            // tells its time-0 read: the fifth if it saw the reset by then,
+            // else the read at which it saw it, and its mark if later.
+            time0_read = (read < 5) ? 5 : ((read > rbm_mark_read) ? rbm_mark_read : read);
+            expected = rbm_ref_beat + 4 * (time0_read - 5);
+            taken = 5 + (beat - rbm_ref_beat) / 4;
+            if (beat != expected)
+                fail($sformatf("window %0d: lane 0 takes its read %0d after win_start as time 0, not its read %0d (first beat %0d cycles after the open, expected %0d)",
+                               w, taken, time0_read, beat, expected));
+            rbm_count = rbm_count + 1;
+            if (read > 5 && read <= rbm_mark_read)
+                rbm_bug_windows = rbm_bug_windows + 1;
+        end
+        tick(40);
+    endtask
+
+    // Converter 0 one core cycle further behind at each step, from 5 cycles
+    // on. Where a lag leaves lane 0's marked word at its fifth read, or
+    // beyond its seventh, 12 cycles after the leading lanes' at the read
+    // sides, that lag is passed over. The steps end once the reset has been
+    // first seen at every edge after the fifth read up to the sixth and up to
+    // the seventh.
+    function automatic bit rbm_all_covered();
+        for (int mark = 6; mark <= 7; mark++)
+            for (int at = 19; at <= 4 * mark - 2; at++)
+                if (!rbm_covered[mark][at])
+                    return 1'b0;
+        return 1'b1;
+    endfunction
+
+    task automatic test_reset_before_mark();
+        int ctrl_beat;
+        int beat;
+        int start;
+        int first_edge;
+        int last_edge;
+        int low;
+        int high;
+        int low0;
+        int high0;
+        int hold;
+        int w;
+
+        program_gains(1'b0);
+
+        // converters in phase, with converters 2 and 3 level with converter 1
+        for (int k = 0; k < lane_count; k++)
+            if (k != 1)
+                adc_reset_begin(k);
+        converters_in_phase(1);
+        for (int k = 2; k < lane_count; k++)
+            if (adc_edges[k] != adc_edges[1])
+                adc_slip(k, adc_edges[1] - adc_edges[k]);
+        tick(8);
+        adc_reset_end(2);
+        adc_reset_end(3);
+        tick(8);
+        adc_reset_end(0);
+        tick(150);
+
+        hold = 3;
+        for (int lag = 5; lag <= 16 && !rbm_all_covered(); lag++) begin
+            lag_converter0(lag * 2 * core_half_ps);
+
+            // A first window opened in the same place as the next ones, so
+            // that they find the lanes' read slots where it leaves them
+            if (lag == 5)
+                rbm_window(0, 0, 0, 0, ctrl_beat, start);
+
+            // Converter 0 in reset at win_start: lane 0 takes its fifth read
+            // as time 0, 18 edges after the lanes first sample win_start
+            rbm_window(1, 0, 0, 0, rbm_ref_beat, start);
+            w = win_count - 1;
+            rbm_ref_start = rbm_ref_beat - TIME0_TO_BEAT - 18;
+
+            // Converter 0 running: its marked word is lane 0's last time 0
+            rbm_window(0, 0, 0, 0, ctrl_beat, start);
+            w = win_count - 1;
+            rbm_basis_frame = win_frame0[w];
+            rbm_basis_word = win_open_word[w];
+            if ((ctrl_beat - rbm_ref_beat) % 4 != 0)
+                fail($sformatf("window %0d: first beat %0d cycles after the open, %0d after that of a fifth-read time 0",
+                               w, ctrl_beat, ctrl_beat - rbm_ref_beat));
+            rbm_mark_read = 5 + (ctrl_beat - rbm_ref_beat) / 4;
+
+            // The leading lanes read their time-0 mark, word 8 * frame, at
+            // win_start + 14 and lane 0 at win_start + 4 * read - 2, each
+            // 18 to 22 cycles after the pins sample it.
+            read_edges(1, 8 * win_frame0[w], low, high);
+            read_edges(0, 8 * win_frame0[w], low0, high0);
+            low = (low - 14 > low0 - (4 * rbm_mark_read - 2)) ? low - 14 : low0 - (4 * rbm_mark_read - 2);
+            high = (high - 14 < high0 - (4 * rbm_mark_read - 2)) ? high - 14 : high0 - (4 * rbm_mark_read - 2);
+            start = win_open_cycle[w] + rbm_ref_start;
+            $display("%0t cycle %0d: window %0d: lane 0 reads its marked word at its read %0d after win_start; lanes 1 to 3 at their read 4; the lanes first sample win_start at edge %0d (open + %0d), the read delays allow %0d to %0d",
+                     $realtime, cycle, w, rbm_mark_read, start, rbm_ref_start, low, high);
+            if (lag % 4 == 0 && rbm_mark_read != 4 + lag / 4)
+                fail($sformatf("window %0d: converter 0 in phase %0d words behind, but lane 0 reads its mark at its read %0d",
+                               w, lag / 4, rbm_mark_read));
+            if (start < low || start > high)
+                fail($sformatf("window %0d: the first beat puts win_start at edge %0d, which the read delays do not allow (%0d to %0d)",
+                               w, start, low, high));
+            if (rbm_mark_read < 6 || rbm_mark_read > 7) begin
+                $display("%0t cycle %0d: converter 0 %0d cycles behind leaves lane 0's marked word at its read %0d, passed over",
+                         $realtime, cycle, lag, rbm_mark_read);
+                continue;
+            end
+
+            // The reset seen at every read after the fifth up to the mark, at
+            // every core edge of each converter word, and at the fifth read
+            // and the one after the mark at the edge next to that span
+            for (int read = 5; read <= rbm_mark_read + 1; read++) begin
+                first_edge = (read == 5) ? 3 : 0;
+                last_edge = (read == rbm_mark_read + 1) ? 0 : 3;
+                for (int step = first_edge; step <= last_edge; step++) begin
+                    rbm_window(2, read, step, hold, beat, start);
+                    hold = (hold == 6) ? 3 : hold + 1;
+                end
+            end
+        end
+        $display("%0t cycle %0d: %0d windows with converter 0's reset placed, %0d of them between lane 0's fifth read and its mark",
+                 $realtime, cycle, rbm_count, rbm_bug_windows);
+        for (int mark = 6; mark <= 7; mark++)
+            for (int at = 19; at <= 4 * mark - 2; at++)
+                if (!rbm_covered[mark][at])
+                    fail($sformatf("no window had lane 0 first sample its converter's reset at edge win_start + %0d with its marked word at its read %0d",
+                                   at, mark));
+        check_offsets();
+    endtask
+
     // Open a window so that a register read is accepted a given number of
     // edges after the edge at which the top first samples rx_window high,
     // and check one bit of the value read
@@ -3560,7 +3859,7 @@
 
     // One named run
     task automatic run_test(string name);
-        watchdog_end_ns = $realtime + ((name == "reset_pending") ? 200000.0 : 60000.0);
+        watchdog_end_ns = $realtime + ((name == "reset_pending") ? 200000.0 : ((name == "reset_before_mark") ? 300000.0 : 60000.0));
         case (name)
             "workload": test_workload();
             "golden": test_golden();
@@ -3583,6 +3882,7 @@
             "random": test_random();
             "coefficients": test_coefficients();
             "late_return": test_late_return();
+            "reset_before_mark": test_reset_before_mark();
             "status_edges": test_status_edges();
             "taps": test_taps();
             "short_reset": test_short_reset();
