--- a/tb/rxfe_lane_tb.sv
+++ b/tb/rxfe_lane_tb.sv
@@ -366,17 +366,39 @@
     always @(posedge adc_clk)
         conv_edge_ps[stream_index] = now_ps();
 
-    // latest marked word written at least two core cycles before a read edge
+    // Find the marked word that a read edge took. Over the FIFO's distances
+    // of 2 to 8 a marked word is read 12 to 42 core cycles after the bench
+    // presents it, so the first win_sync since the FIFO last re-centred
+    // takes the latest marked word presented at least 10 cycles before the
+    // read edge. Later ones take the marked word whose delay is nearest the
+    // previous one's, since the delay holds until the next re-centring.
+    longint sync_delay_ps = -1;
+
     function automatic int marked_word_before(longint at_ps);
         int w;
+        int best;
+        longint gap;
         w = stream_index;
-        while (w >= 0 && !(conv_mark[w] && conv_edge_ps[w] != 0 && conv_edge_ps[w] <= at_ps - 4 * half_ps))
+        while (w >= 0 && !(conv_mark[w] && conv_edge_ps[w] != 0 &&
+                           conv_edge_ps[w] <= at_ps - (sync_delay_ps > 0 ? 4 : 20) * half_ps))
             w = w - 1;
         if (w < 0) begin
             fail("win_sync with no marked word written before it");
             return 0;
         end
-        if (at_ps - conv_edge_ps[w] > 64 * half_ps)
+        if (sync_delay_ps > 0) begin
+            best = w;
+            for (int v = w; v >= 0 && v >= w - 16; v--) begin
+                if (!conv_mark[v] || conv_edge_ps[v] == 0)
+                    continue;
+                gap = at_ps - conv_edge_ps[v] - sync_delay_ps;
+                if ((gap < 0 ? -gap : gap) < 8 * half_ps)
+                    best = v;
+            end
+            w = best;
+        end
+        sync_delay_ps = at_ps - conv_edge_ps[w];
+        if (at_ps - conv_edge_ps[w] > 88 * half_ps)
             fail($sformatf("win_sync %0d ps after its marked word was written", at_ps - conv_edge_ps[w]));
         return w;
     endfunction
@@ -833,7 +855,7 @@
                 time0_cycle = cycle - first_latency;
                 time0_word = -1;
                 sync_relax_from = time0_cycle;
-                if (time0_cycle - start_cycle < 20 || time0_cycle - start_cycle > 30)
+                if (time0_cycle - start_cycle < 16 || time0_cycle - start_cycle > 26)
                     fail($sformatf("nominal time 0 %0d cycles after win_start", time0_cycle - start_cycle));
                 note($sformatf("window %0d: nominal time 0 %0d cycles after win_start", window_number, time0_cycle - start_cycle));
             end
@@ -1488,10 +1510,11 @@
             predicted = word_before(edge_ps(time0_cycle + 32 * frame) - 4 * half_ps) + read_lag;
             offset = ((predicted - mark_phase) % 8 + 8) % 8;
             note($sformatf("window %0d: marks %0d words off the frame grid", window_number, offset));
-            if (time0_word < 0 && (offset <= 1 || offset == 7))
+            // The lane realigns marks read up to 4 words early (offsets 1 to 4)
+            // or 2 words late (6 and 7), and not 3 words late (5). The
+            // estimate can be one word off, so only offsets 7 to 3 must rejoin.
+            if (time0_word < 0 && stop_cycle > adc_release_cycle + 160 && (offset <= 3 || offset == 7))
                 fail($sformatf("window %0d: converter did not rejoin with its marks %0d words off", window_number, offset));
-            if (time0_word >= 0 && offset == 4)
-                fail($sformatf("window %0d: converter rejoined with its marks 4 words off", window_number));
             if (time0_word < 0) begin
                 for (int k = 0; k < out_count; k++)
                     if (out_data0[k] != 0 || out_data1[k] != 0) begin
@@ -1509,6 +1532,17 @@
         if (!aborted && out_count != expected_cycles)
             fail($sformatf("window %0d delivered %0d tagged cycles, expected %0d", window_number, out_count, expected_cycles));
         find_substitution(words);
+
+        // try the frame before the one that the first win_sync gave
+        if (nominal_time0 && time0_word >= 8 && model_window(words, 1'b0, 0) != 0) begin
+            time0_word = time0_word - 8;
+            if (model_window(words, 1'b0, 0) == 0)
+                note($sformatf("window %0d: marked words read over 34 cycles after the pins, time 0 is converter word %0d",
+                               window_number, time0_word));
+            else
+                time0_word = time0_word + 8;
+        end
+
         // after an early start word -1 is a substituted zero, so pair 0 does not update
         hist_zero = start_early;
 
@@ -1557,6 +1591,7 @@
         window_number = window_number + 1;
         clear_window();
         window_active = 1'b1;
+        sync_delay_ps = -1;
         open_cycle = cycle + 1;
         converter_settled = adc_rst_n && cycle > adc_up_cycle + 100;
         gate_window = 1'b1;
@@ -1757,6 +1792,7 @@
             begin
                 #(delay * 1ps);
                 adc_rst_n = level;
+                sync_delay_ps = -1;
                 changed = $realtime;
                 if (level) begin
                     adc_up_ps = longint'(changed * 1000.0);
@@ -2657,6 +2693,33 @@
                        window_number, first_sync_cycle - 1 - slot, history));
     endtask
 
+    // A converter back after win_start, with win_start a word later in each
+    // window, so that the converter's marks meet every position of the
+    // lane's frame grid
+    task automatic test_late_return();
+        signal_mode = TONE;
+        tone_setup(1500.0, 0.03);
+        write_adapt(8'hFE);
+        run_window(1, 1, 1'b0);
+        for (int k = 0; k < 10; k++) begin
+            adc_reset_set(1'b0);
+            wait_cycles(pick(10, 40));
+
+            // open as a marked word reaches the pins
+            while (!conv_mark[stream_index])
+                tick();
+            open_window();
+            nominal_time0 = 1'b1;
+            wait_cycles(24 + 4 * k);
+            pulse_start();
+            wait_cycles(120);
+            adc_reset_set(1'b1);
+            stop_in_half(0, pick(700, 1000));
+            finish_window(1'b0);
+        end
+        check_state("after the late returns");
+    endtask
+
     task automatic test_history();
         int zero_before;
         signal_mode = TONE;
@@ -2849,6 +2912,7 @@
             "arith":      test_arith();
             "adc_start":  test_adc_start();
             "history":    test_history();
+            "late_return": test_late_return();
             default:      fail({"unknown test ", test_name});
         endcase
 
--- a/tb/rxfe_top_tb.sv
+++ b/tb/rxfe_top_tb.sv
@@ -1,6 +1,8 @@
 // Top-level testbench
 
-module rxfe_top_tb;
+module rxfe_top_tb #(
+    parameter int TAPS = 11
+);
 
     timeunit 1ns;
     timeprecision 1ps;
@@ -39,6 +41,7 @@
 
     // Run selection
     string test_name = "workload";
+    string golden_dir = "tests/cases/top_golden";
     int    seed = 1;
     real   period_ns = 0.7407;
     bit    setup_done = 1'b0;
@@ -88,6 +91,8 @@
     logic [39:0]  scan_in = '0;
     wire  [39:0]  scan_out;
 
+    // The design stands with its own parameters. A run at another TAPS uses
+    // a copy of this bench whose instance passes TAPS (make bench-r15-taps).
     rxfe_top dut (
         .core_clk       (core_clk),
         .core_rst_n     (core_rst_n),
@@ -195,7 +200,11 @@
     logic [96:0] golden_adc3 [GOLDEN_WORDS];
     logic [135:0] golden_beats [GOLDEN_BEATS];
 
+    // the case's word 0 is converter word golden_base, a multiple of 8
+    int golden_base = 0;
+
     function automatic logic [96:0] golden_word(int k, int g);
+        g = g - golden_base;
         if (g < 0 || g >= GOLDEN_WORDS)
             return '0;
         case (k)
@@ -1130,9 +1139,26 @@
     endfunction
 
     // A lane whose first marked word is time 0 holds zeros as history
+    // A converter that starts the window in reset normally leaves a zero
+    // history word, but one back well before win_start can have its lane
+    // read a marked word before time 0, so the samples decide.
     function automatic bit history_real(int k);
-        if (win_in_reset[sb_window][k])
+        if (win_in_reset[sb_window][k]) begin
+            model_copy(k, SCRATCH_MODEL);
+            config_model(SCRATCH_MODEL, k);
+            model_begin(SCRATCH_MODEL, win_frame0[sb_window], 1'b0);
+            if (sb_words(SCRATCH_MODEL, k, 0, 16, 1'b0) == 0)
+                return 1'b0;
+            model_copy(k, SCRATCH_MODEL);
+            config_model(SCRATCH_MODEL, k);
+            model_begin(SCRATCH_MODEL, win_frame0[sb_window], 1'b1);
+            if (sb_words(SCRATCH_MODEL, k, 0, 16, 1'b0) == 0) begin
+                $display("%0t cycle %0d: lane %0d read a marked word before time 0 after its converter's return", $realtime,
+                         cycle, k);
+                return 1'b1;
+            end
             return 1'b0;
+        end
         model_copy(k, SCRATCH_MODEL);
         config_model(SCRATCH_MODEL, k);
         model_begin(SCRATCH_MODEL, win_frame0[sb_window], 1'b1);
@@ -1213,11 +1239,17 @@
         for (int k = 0; k < lane_count; k++) begin
             if (win_received[w] > 0)
                 model_end(k);
-            // a lane that starts the window in reset may find its frame too far off to rejoin
+            // A lane that starts the window in reset rejoins once its converter
+            // is back, unless the return leaves too few words before the end.
             if (win_zero_ok[w][k] && zero_state[k] == 1 && !win_in_reset[w][k])
                 fail($sformatf("lane %0d still gives zeros at the end of window %0d", k, w));
-            if (win_zero_ok[w][k] && zero_state[k] == 1 && win_in_reset[w][k])
-                $display("%0t cycle %0d: lane %0d stays at zero for the rest of window %0d", $realtime, cycle, k, w);
+            if (win_zero_ok[w][k] && zero_state[k] == 1 && win_in_reset[w][k]) begin
+                if (adc_rst_n[k] && adc_release_word[k] + 40 < 8 * win_frame0[w] + WORDS_PER_HALF * win_halves[w])
+                    fail($sformatf("lane %0d gives zeros to the end of window %0d, its converter returned at word %0d",
+                                   k, w, adc_release_word[k]));
+                else
+                    $display("%0t cycle %0d: lane %0d stays at zero for the rest of window %0d", $realtime, cycle, k, w);
+            end
         end
         if (win_received[w] + win_discards[w] != win_halves[w])
             fail($sformatf("window %0d delivered %0d halves and discarded %0d, expected %0d in all",
@@ -1677,7 +1709,7 @@
             reg_read(lane_reg(k, LANE_STATUS), value);
             if (value[9] != 1 || value[8] != !adc_rst_n[k])
                 fail($sformatf("lane %0d STATUS is 0x%08h inside a window", k, value));
-            if (adc_rst_n[k] && (value[3:0] < 2 || value[3:0] > 6))
+            if (adc_rst_n[k] && (value[3:0] < 2 || value[3:0] > 8))
                 fail($sformatf("lane %0d FIFO distance is %0d", k, value[3:0]));
         end
     endtask
@@ -1956,7 +1988,7 @@
     // Replay of the reference model's top case
     task automatic test_golden();
         int w;
-        $readmemh("tests/cases/top_golden/expected.hex", golden_beats);
+        $readmemh({golden_dir, "/expected.hex"}, golden_beats);
         // the case opens its window before its first marked word
         open_window(0, 1'b0);
         w = win_count - 1;
@@ -1967,8 +1999,8 @@
         wait_window(w);
         if (golden_beat != GOLDEN_BEATS)
             fail($sformatf("%0d golden beats received of %0d", golden_beat, GOLDEN_BEATS));
-        if (win_frame0[w] != 8)
-            fail($sformatf("golden case takes frame %0d as time 0, not frame 8", win_frame0[w]));
+        if (win_frame0[w] != 8 + golden_base / 8)
+            fail($sformatf("golden case takes frame %0d as time 0, not frame %0d", win_frame0[w], 8 + golden_base / 8));
         check_offsets();
     endtask
 
@@ -2178,14 +2210,32 @@
         return first + edges - 1;
     endfunction
 
+    // Bring every converter clock into phase with one of them. A shift is
+    // set while the converter's clock is high, because the converter takes
+    // it at its next falling edge.
+    task automatic converters_in_phase(int reference);
+        int shift_ps;
+        for (int k = 0; k < lane_count; k++)
+            if (k != reference) begin
+                while (adc_clk[k] !== 1'b1)
+                    tick(1);
+                shift_ps = int'($rtoi((adc_rise_ns[reference] - adc_rise_ns[k]) * 1000.0 + 0.5)) % adc_period_ps;
+                adc_extra_ps[k] = (shift_ps + adc_period_ps) % adc_period_ps;
+            end
+        adc_epoch = adc_epoch + 1;
+        tick(16);
+        for (int k = 0; k < lane_count; k++)
+            if (adc_rise_ns[k] - adc_rise_ns[reference] > 0.002 || adc_rise_ns[reference] - adc_rise_ns[k] > 0.002)
+                fail($sformatf("converter %0d does not come into phase with converter %0d", k, reference));
+    endtask
+
     // Converter 0 returns shortly before win_start with its frame three words
     // behind the leading converter. The lane sees its return before
     // win_start, so it must wait for its own marked word, which it reads only
-    // after the sixth read, and take that word as time 0.
+    // after the fifth read, and take that word as time 0.
     task automatic return_before_start();
         int w;
         int lead;
-        int shift_ps;
         int mark_read;
         int start_edge;
         int running_edge;
@@ -2193,22 +2243,8 @@
         real release_ns;
         real sixth_ns;
 
-        // Bring every converter clock into phase with converter 1. A shift
-        // is set while the converter's clock is high, because the converter
-        // takes it at its next falling edge.
         adc_reset_begin(0);
-        for (int k = 0; k < lane_count; k++)
-            if (k != 1) begin
-                while (adc_clk[k] !== 1'b1)
-                    tick(1);
-                shift_ps = int'($rtoi((adc_rise_ns[1] - adc_rise_ns[k]) * 1000.0 + 0.5)) % adc_period_ps;
-                adc_extra_ps[k] = (shift_ps + adc_period_ps) % adc_period_ps;
-            end
-        adc_epoch = adc_epoch + 1;
-        tick(16);
-        for (int k = 0; k < lane_count; k++)
-            if (adc_rise_ns[k] - adc_rise_ns[1] > 0.002 || adc_rise_ns[1] - adc_rise_ns[k] > 0.002)
-                fail($sformatf("converter %0d does not come into phase with converter 1", k));
+        converters_in_phase(1);
 
         // put converter 0 three words behind the one whose frame leads
         lead = 1;
@@ -2410,7 +2446,8 @@
         $display("%0t cycle %0d: window closes before time 0, lane %0d drops win_busy after edge %0d to %0d",
                  $realtime, cycle, lane, earliest, latest);
 
-        // A lane register is read at the second cfg edge after the read is accepted
+        // A lane register read shows the value held just before the second
+        // cfg_clk edge after the accepting edge, 4 edges after it
         axi_post(1'b0, lane_reg(lane, LANE_STATUS), 0, 1'b0);
         axi_wait_idle();
         sampled = axi_read_cycle + 4;
@@ -3245,6 +3282,279 @@
         $display("%0t cycle %0d: %0d short resets, %0d with errors", $realtime, cycle, sweep_pulses, sweep_failed);
     endtask
 
+    // Converter 2 held until after win_start, its marks lead_ps ahead of
+    // converter 1's at the pins (behind if negative), and released a number
+    // of edges after the latest edge at which the lanes can first sample
+    // win_start. The lead must match the converters' phases modulo a word.
+    task automatic late_return_window(int lead_ps, int after);
+        int w;
+        int words;
+        int achieved_ps;
+        int latest_start;
+        real mark_ns;
+
+        adc_reset_begin(2);
+        tick(8);
+        words = int'($floor((lead_ps / 1000.0 - (adc_rise_ns[1] - adc_rise_ns[2])) / (adc_period_ps / 1000.0) + 0.5));
+        adc_slip(2, adc_edges[1] + words - adc_edges[2]);
+        tick(8);
+        achieved_ps = int'($rtoi((adc_rise_ns[1] - adc_rise_ns[2]) * 1000.0 + 1000000.5)) - 1000000
+                      + (adc_edges[2] - adc_edges[1]) * adc_period_ps;
+        if (achieved_ps - lead_ps > 2 || lead_ps - achieved_ps > 2)
+            fail($sformatf("converter 2 leads converter 1 by %0d ps, not %0d ps", achieved_ps, lead_ps));
+        $display("%0t cycle %0d: converter 2 returns %0d edges after win_start with its marks %0d ps %s", $realtime,
+                 cycle, after, (lead_ps < 0) ? -lead_ps : lead_ps, (lead_ps < 0) ? "behind" : "ahead");
+
+        // open as converter 1 samples the word before a marked word
+        align_to_frame(1, 7, 0);
+        mark_ns = adc_rise_ns[1] + adc_period_ps / 1000.0;
+        open_window(0, 1'b0);
+        w = win_count - 1;
+
+        // The running lanes read that marked word at most 26 cycles after the
+        // edge that samples it, and first sample win_start 18 edges after the
+        // read. Lane 2 sees a return no earlier than 22 edges after the
+        // release, at the sixth converter edge and through the crossing.
+        latest_start = edge_after(mark_ns + 26 * 2.0 * core_half_ns, 1) + 18;
+        while (cycle + 22 < latest_start + after)
+            tick(1);
+        adc_reset_end(2);
+        $display("%0t cycle %0d: lane 2 sees its converter back at edge %0d or later, win_start comes by edge %0d",
+                 $realtime, cycle, cycle + 22, latest_start);
+
+        while (cycle < win_open_cycle[w] + 620)
+            tick(1);
+        close_window(1);
+        wait_window(w);
+        tick(40);
+    endtask
+
+    // Converter 2 reset for a few converter cycles between the open and time 0
+    task automatic short_return_window(int start, int length, int slip);
+        int w;
+
+        align_to_frame(1, 7, 0);
+        open_window(0, 1'b0);
+        w = win_count - 1;
+        tick(start);
+
+        // A lane whose converter leads by a word can take time 0 from 47
+        // edges after the open, and sees a reset up to 7 edges after the pin
+        // falls, so a reset from edge 30 is seen before time 0.
+        adc_reset_begin(2);
+        win_in_reset[w][2] = 1'b1;
+        if (slip != 0)
+            adc_slip(2, slip);
+        tick(4 * length + 1);
+        adc_reset_end(2);
+        $display("%0t cycle %0d: converter 2 reset for %0d converter cycles from %0d edges after the open", $realtime,
+                 cycle, length, start);
+
+        while (cycle < win_open_cycle[w] + 620)
+            tick(1);
+        close_window(1);
+        wait_window(w);
+        tick(40);
+    endtask
+
+    // A converter back after win_start rejoins at a frame boundary with the
+    // other lanes' time index, for every allowed converter skew
+    task automatic test_late_return();
+        int leads [2] = '{1, -1};
+        int after [4] = '{0, 9, 26, 300};
+        int short_start [4] = '{6, 24, 30, 16};
+        int short_length [4] = '{3, 10, 6, 4};
+        int short_slip [4] = '{0, 1, -1, 1};
+        int lead_count = 2;
+        int after_count = 4;
+        int short_count = 4;
+
+        program_gains(1'b0);
+
+        // converters in phase, with converters 0 and 3 level with converter 1
+        for (int k = 0; k < lane_count; k++)
+            if (k != 1)
+                adc_reset_begin(k);
+        converters_in_phase(1);
+        for (int k = 0; k < lane_count; k++)
+            if (k != 1 && adc_edges[k] != adc_edges[1])
+                adc_slip(k, adc_edges[1] - adc_edges[k]);
+        tick(8);
+        adc_reset_end(0);
+        adc_reset_end(3);
+        tick(150);
+        if (adc_edges[0] != adc_edges[1] || adc_edges[3] != adc_edges[1])
+            fail($sformatf("converters 0, 1 and 3 are at words %0d, %0d and %0d, not level", adc_edges[0], adc_edges[1],
+                           adc_edges[3]));
+
+        // a word ahead and a word behind
+        for (int i = 0; i < lead_count; i++)
+            for (int j = 0; j < after_count; j++)
+                late_return_window(leads[i] * adc_period_ps, after[j]);
+
+        // converter 2 off the others' phase, 3 core cycles ahead and 3.5 behind
+        adc_shift(2, adc_period_ps / 4);
+        tick(12);
+        late_return_window(3 * adc_period_ps / 4, 9);
+        converters_in_phase(1);
+        adc_shift(2, 7 * adc_period_ps / 8);
+        tick(12);
+        late_return_window(-7 * adc_period_ps / 8, 9);
+        converters_in_phase(1);
+
+        // level converter 2 again, then the short resets
+        adc_reset_begin(2);
+        tick(8);
+        adc_slip(2, adc_edges[1] - adc_edges[2]);
+        tick(8);
+        adc_reset_end(2);
+        tick(150);
+        for (int i = 0; i < short_count; i++)
+            short_return_window(short_start[i], short_length[i], short_slip[i]);
+        check_offsets();
+    endtask
+
+    // Open a window so that a register read is accepted a given number of
+    // edges after the edge at which the top first samples rx_window high,
+    // and check one bit of the value read
+    task automatic read_at_open(bit [11:0] addr, int offset, int bit_index, bit expected, string name);
+        int w;
+        int start;
+        int open_edge;
+        int accept;
+        bit opened;
+        bit posted;
+
+        axi_wait_idle();
+        while (!seen_cfg_edge)
+            tick(1);
+
+        // A read raised after a cfg_clk edge is accepted at the next cfg_clk edge but one
+        start = cycle;
+        accept = start + 4;
+        open_edge = accept - offset;
+        opened = 1'b0;
+        posted = 1'b0;
+        while (!opened || !posted) begin
+            if (cycle == start + 1 && !posted) begin
+                axi_post(1'b0, addr, 0, 1'b0);
+                posted = 1'b1;
+            end
+            if (cycle + 1 == open_edge && !opened) begin
+                open_window(0, 1'b0);
+                opened = 1'b1;
+            end
+            if (!opened || !posted)
+                tick(1);
+        end
+        w = win_count - 1;
+        axi_wait_idle();
+
+        if (axi_read_cycle != accept)
+            fail($sformatf("%s read accepted at edge %0d, not at edge %0d", name, axi_read_cycle, accept));
+        else if (axi_last_rdata[bit_index] != expected)
+            fail($sformatf("%s read accepted %0d edges after the open reads 0x%08h, bit %0d should be %0d", name, offset,
+                           axi_last_rdata, bit_index, expected));
+        $display("%0t cycle %0d: %s read accepted at edge %0d, %0d edges after the top samples the open, reads 0x%08h",
+                 $realtime, cycle, name, axi_read_cycle, offset, axi_last_rdata);
+
+        while (cycle < win_open_cycle[w] + 620)
+            tick(1);
+        close_window(1);
+        wait_window(w);
+        tick(40);
+    endtask
+
+    // Register reads at the edges around the rise of win_busy and win_open.
+    // A lane register shows the value held just before the second cfg_clk
+    // edge after the accepting edge, and a top register the value held just
+    // before the first. The lanes raise win_busy at edge E + 4 and the top's
+    // win_open is high before it, after edge E + 3.
+    task automatic test_status_edges();
+        for (int k = 0; k < lane_count; k++)
+            read_at_open(lane_reg(k, LANE_STATUS), 0, 9, 1'b0, $sformatf("lane %0d STATUS", k));
+        read_at_open(lane_reg(1, LANE_STATUS), 2, 9, 1'b1, "lane 1 STATUS");
+        read_at_open(REG_STATUS, 1, 0, 1'b0, "top STATUS");
+        read_at_open(REG_STATUS, 3, 0, 1'b1, "top STATUS");
+    endtask
+
+    // Register setting of the replayed case, from its config.txt
+    function automatic int golden_setting(string name);
+        int file;
+        int value;
+        string line;
+        string key;
+        file = $fopen({golden_dir, "/config.txt"}, "r");
+        if (file == 0) begin
+            fail($sformatf("%s/config.txt does not open", golden_dir));
+            return 0;
+        end
+        while ($fgets(line, file) != 0)
+            if ($sscanf(line, "%s = %d", key, value) == 2 && key == name) begin
+                $fclose(file);
+                return value;
+            end
+        $fclose(file);
+        fail($sformatf("%s/config.txt gives no %s", golden_dir, name));
+        return 0;
+    endfunction
+
+    // The block's TAPS at the top and in every lane, the lanes' reset
+    // coefficients, and a replay of the reference model's case with its
+    // adaptation, which only the block's own TAPS passes
+    task automatic test_taps();
+        bit [31:0] value;
+        bit [31:0] expected;
+        int mismatches;
+        int adapt;
+        int newest;
+
+        reg_read(REG_CONFIG, value);
+        if (int'(value[3:0]) != TAPS)
+            fail($sformatf("CONFIG gives %0d taps, the block is elaborated with %0d", value[3:0], TAPS));
+        for (int k = 0; k < lane_count; k++) begin
+            reg_read(lane_reg(k, LANE_INFO), value);
+            if (int'(value[3:0]) != TAPS)
+                fail($sformatf("lane %0d LANE_INFO gives %0d taps, the block is elaborated with %0d", k, value[3:0], TAPS));
+        end
+
+        // reset coefficients of every lane
+        mismatches = 0;
+        for (int k = 0; k < lane_count; k++)
+            for (int p = 0; p < phase_count; p++)
+                for (int j = 0; j < coef_slots; j++) begin
+                    reg_read(lane_reg(k, LANE_COEF + 12'(4 * (12 * p + j))), value);
+                    expected = (j == TAPS / 2) ? 32'h0001_0000 : 32'h0;
+                    if (value != expected) begin
+                        mismatches = mismatches + 1;
+                        if (mismatches <= 8)
+                            fail($sformatf("lane %0d COEF[%0d][%0d] reads 0x%08h after reset, expected 0x%08h at %0d taps",
+                                           k, p, j, value, expected, TAPS));
+                    end
+                end
+        $display("%0t cycle %0d: CONFIG and every LANE_INFO read, %0d of %0d reset coefficients differ from %0d taps",
+                 $realtime, cycle, mismatches, lane_count * phase_count * coef_slots, TAPS);
+
+        // the case's adaptation in every lane
+        adapt = golden_setting("adapt_en");
+        for (int k = 0; k < lane_count; k++)
+            axi_post(1'b1, lane_reg(k, LANE_ADAPT), 32'(adapt), 1'b0);
+        axi_wait_idle();
+
+        // Start the case's words a few words ahead of every converter, so
+        // that the window opens before the case's first marked word.
+        newest = adc_edges[0];
+        for (int k = 1; k < lane_count; k++)
+            if (adc_edges[k] > newest)
+                newest = adc_edges[k];
+        golden_base = 8 * ((newest + 16) / 8);
+        $display("%0t cycle %0d: replaying %s from converter word %0d, ADAPT_EN 0x%02h", $realtime, cycle, golden_dir,
+                 golden_base, adapt);
+        test_golden();
+        tick(60);
+        check_all_registers();
+    endtask
+
     // Watchdog limit, restarted by each named test
     real watchdog_end_ns = 60000.0;
 
@@ -3272,6 +3582,9 @@
             "stall_beyond": test_stall(42, 1);
             "random": test_random();
             "coefficients": test_coefficients();
+            "late_return": test_late_return();
+            "status_edges": test_status_edges();
+            "taps": test_taps();
             "short_reset": test_short_reset();
             "window_after_reset": test_window_after_reset();
             "unmapped": test_unmapped();
@@ -3314,12 +3627,13 @@
             win_halves[w] = 0;
             win_frame0[w] = 0;
         end
-        if (test_name == "golden") begin
+        void'($value$plusargs("golden=%s", golden_dir));
+        if (test_name == "golden" || test_name == "taps") begin
             golden_mode = 1'b1;
-            $readmemh("tests/cases/top_golden/adc0.hex", golden_adc0);
-            $readmemh("tests/cases/top_golden/adc1.hex", golden_adc1);
-            $readmemh("tests/cases/top_golden/adc2.hex", golden_adc2);
-            $readmemh("tests/cases/top_golden/adc3.hex", golden_adc3);
+            $readmemh({golden_dir, "/adc0.hex"}, golden_adc0);
+            $readmemh({golden_dir, "/adc1.hex"}, golden_adc1);
+            $readmemh({golden_dir, "/adc2.hex"}, golden_adc2);
+            $readmemh({golden_dir, "/adc3.hex"}, golden_adc3);
         end
         $timeformat(-9, 1, " ns", 0);
         $display("test %s seed %0d core period %0d ps converter period %0d ps, phases %0d %0d %0d %0d ps",
