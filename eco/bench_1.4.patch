--- a/tb/rxfe_top_tb.sv
+++ b/tb/rxfe_top_tb.sv
@@ -10,7 +10,7 @@
     localparam int WORDS_PER_HALF = 256;
     localparam int BEATS_PER_HALF = 1024;
     localparam int CYCLES_PER_HALF = 1024;
-    localparam int MAX_WINDOWS = 32;
+    localparam int MAX_WINDOWS = 96;
     localparam int HISTORY = 16384;
     localparam int GOLDEN_WORDS = 640;
     localparam int GOLDEN_BEATS = 2048;
@@ -34,6 +34,9 @@
     localparam bit [1:0]  RESP_OKAY = 2'b00;
     localparam bit [1:0]  RESP_SLVERR = 2'b10;
 
+    // Shortest pulse of either reset pin that the interface allows
+    localparam real SHORTEST_RESET_NS = 1.548;
+
     // Run selection
     string test_name = "workload";
     int    seed = 1;
@@ -634,6 +637,10 @@
     bit [127:0] seen_up_data = 0;
     bit        seen_unknown = 1'b0;
     bit        seen_data_unknown = 1'b0;
+    logic [6:0] seen_port_forced = '0;
+    logic      seen_up_forced = 1'b0;
+    bit        seen_port_reset = 1'b0;
+    bit        seen_core_reset = 1'b0;
 
     // Last edges that sample each reset low, and the first edge at which the
     // port may accept a transfer after them. The interface gives the lane
@@ -645,12 +652,18 @@
     int        cfg_low_edge = -1000;
     int        accept_from = 0;
 
+    // The first request after a reset that is raised before the port leaves
+    // reset at edge accept_from - 2 must be accepted exactly at accept_from
+    bit        first_transfer_due = 1'b1;
+    int        axi_raise_cycle = 0;
+
     function automatic void axi_start();
         if (axi_state != 0 || axi_side_pending || axi_side_read || axi_queue.size() == 0 || !core_rst_n || !cfg_rst_n)
             return;
         axi_current = axi_queue.pop_front();
         axi_state = 1;
         axi_age = 0;
+        axi_raise_cycle = cycle;
         axi_addr_done = 1'b0;
         axi_data_done = 1'b0;
         axi_issued = axi_issued + 1;
@@ -721,6 +734,14 @@
                 fail($sformatf("register port accepts a %s at edge %0d, before edge %0d at which every lane bank has left reset",
                                (seen_awvalid && seen_awready) ? "write" : "read", cycle, accept_from));
 
+            // a request that waits through the reset goes at the first edge allowed
+            if (first_transfer_due && ((seen_awvalid && seen_awready) || (seen_arvalid && seen_arready))) begin
+                first_transfer_due = 1'b0;
+                if (axi_raise_cycle <= accept_from - 3 && cycle != accept_from)
+                    fail($sformatf("first transfer after the reset, a %s raised at cycle %0d, is accepted at edge %0d, the interface gives edge %0d",
+                                   (seen_awvalid && seen_awready) ? "write" : "read", axi_raise_cycle, cycle, accept_from));
+            end
+
             // responses only answer a request
             if (seen_bvalid && !(axi_state == 2 && axi_current.write))
                 fail("bvalid without a write waiting for it");
@@ -1448,6 +1469,11 @@
         seen_unknown = $isunknown({up_valid, up_last, cfg_phase, s_axil_awready, s_axil_wready,
                                    s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp});
         seen_data_unknown = $isunknown({up_data, up_half});
+        seen_port_forced = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
+                            s_axil_bresp[1], s_axil_rresp[1]};
+        seen_up_forced = up_valid;
+        seen_port_reset = !core_rst_n || !cfg_rst_n;
+        seen_core_reset = !core_rst_n;
         if (!core_rst_n)
             core_low_edge = cycle + 1;
         if (seen_cfg_edge && !cfg_rst_n)
@@ -1473,6 +1499,61 @@
         end
     end
 
+    // Outputs forced low by a reset
+    // The register port's outputs must be low at every core edge, and so at
+    // every cfg_clk edge, later than 600 + 800 ps after a reset pin falls and
+    // until the port runs again at edge accept_from - 2. up_valid must be low
+    // at every core edge later than 500 + 330 ps after core_rst_n falls and
+    // until the top runs again at edge n + 4. Every change of these outputs
+    // is also checked from the force bound on, so that a return between two
+    // edges is seen too.
+    real port_fall_ns = -1.0;
+    real core_fall_ns = -1.0;
+
+    function automatic string port_forced_names(logic [6:0] value);
+        string names;
+        string port_names [7] = '{"s_axil_awready", "s_axil_wready", "s_axil_arready", "s_axil_bvalid",
+                                  "s_axil_rvalid", "s_axil_bresp[1]", "s_axil_rresp[1]"};
+        names = "";
+        for (int i = 0; i < 7; i++)
+            if (value[6 - i] !== 1'b0)
+                names = {names, (names == "") ? "" : " ", port_names[i]};
+        return names;
+    endfunction
+
+    function automatic void force_step();
+        if (port_fall_ns >= 0.0 && cycle_ns > port_fall_ns + 1.4 && (seen_port_reset || cycle <= accept_from - 2)
+            && seen_port_forced !== 7'd0)
+            fail($sformatf("forced output %s high at edge %0d, %0d ps after the reset fell, before the port runs again at edge %0d",
+                           port_forced_names(seen_port_forced), cycle, int'((cycle_ns - port_fall_ns) * 1000.0),
+                           accept_from - 2));
+        if (core_fall_ns >= 0.0 && cycle_ns > core_fall_ns + 0.83 && (seen_core_reset || cycle <= core_low_edge + 4)
+            && seen_up_forced !== 1'b0)
+            fail($sformatf("forced output up_valid high at edge %0d, %0d ps after core_rst_n fell, before the top runs again at edge %0d",
+                           cycle, int'((cycle_ns - core_fall_ns) * 1000.0), core_low_edge + 4));
+    endfunction
+
+    initial begin : force_watch
+        logic [6:0] port_value;
+        wait (setup_done);
+        forever begin
+            @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_rvalid or s_axil_bresp
+              or s_axil_rresp or up_valid or core_rst_n or cfg_rst_n);
+            #(0.001);
+            port_value = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
+                          s_axil_bresp[1], s_axil_rresp[1]};
+            if (port_fall_ns >= 0.0 && $realtime >= port_fall_ns + 0.6
+                && (!core_rst_n || !cfg_rst_n || cycle < accept_from - 2) && port_value !== 7'd0)
+                fail($sformatf("forced output %s high at %0t, %0d ps after the reset fell, before the port runs again at edge %0d",
+                               port_forced_names(port_value), $realtime, int'(($realtime - port_fall_ns) * 1000.0),
+                               accept_from - 2));
+            if (core_fall_ns >= 0.0 && $realtime >= core_fall_ns + 0.5 && (!core_rst_n || cycle < core_low_edge + 4)
+                && up_valid !== 1'b0)
+                fail($sformatf("forced output up_valid high at %0t, %0d ps after core_rst_n fell, before the top runs again at edge %0d",
+                               $realtime, int'(($realtime - core_fall_ns) * 1000.0), core_low_edge + 4));
+        end
+    end
+
     initial begin : step_loop
         wait (setup_done);
         forever begin
@@ -1487,6 +1568,7 @@
                 sb_finish_window();
             finish_request = 1'b0;
             hold_check();
+            force_step();
             axi_step();
             ready_step();
             -> step_event;
@@ -1697,6 +1779,10 @@
     endtask
 
     task automatic core_reset_begin();
+        if (core_rst_n && cfg_rst_n)
+            port_fall_ns = $realtime;
+        core_fall_ns = $realtime;
+        first_transfer_due = 1'b1;
         core_rst_n = 1'b0;
         core_reset_cycle = cycle;
         reset_acted_cycle = (cycle + 3 > reset_acted_cycle) ? reset_acted_cycle : cycle + 3;
@@ -1720,6 +1806,9 @@
     endtask
 
     task automatic cfg_reset_begin();
+        if (core_rst_n && cfg_rst_n)
+            port_fall_ns = $realtime;
+        first_transfer_due = 1'b1;
         cfg_rst_n = 1'b0;
         axi_abandon();
         axi_side_read = 1'b0;
@@ -2620,10 +2709,10 @@
             tick(700 + 3 * i);
             rx_window = 1'b0;
             core_reset_begin();
-            tick(1 + i % 2);
+            #(SHORTEST_RESET_NS + (i % 2) * 2.0 * core_half_ns);
             core_reset_end();
             tick(40);
-            $display("%0t cycle %0d: coefficients after a %0d-cycle core reset", $realtime, cycle, 1 + i % 2);
+            $display("%0t cycle %0d: coefficients after a %0d-edge core reset", $realtime, cycle, 2 + i % 2);
             for (int k = 0; k < lane_count; k++)
                 for (int p = 0; p < phase_count; p++)
                     if (k == 3 || p == 0)
@@ -2655,7 +2744,7 @@
         end
     endtask
 
-    // Core reset seen by one core_clk edge while every lane's core gate is closed
+    // Shortest core reset while every lane's core gate is closed
     task automatic test_short_reset();
         int w;
         int moved;
@@ -2688,13 +2777,13 @@
                 fail($sformatf("lane %0d did not adapt, so the reset has nothing to clear", k));
         end
 
-        // Drop core_rst_n from 200 ps before one rising edge to 50 ps after
-        // it, so that exactly one edge samples it low. The release comes
-        // ahead of the bench's own drive point after the edge.
+        // Drop core_rst_n for the shortest pulse from 200 ps before one
+        // rising edge, so that exactly two edges sample it low. The release
+        // comes between the bench's drive and sample points.
         tick(1);
         #(2.0 * core_half_ns - drive_ns - 0.2);
         core_reset_begin();
-        #(0.25);
+        #(SHORTEST_RESET_NS);
         core_reset_end();
         tick(40);
 
@@ -2705,7 +2794,7 @@
             $display("%0t cycle %0d: lane %0d has %0d of %0d offsets and coefficients away from reset after the pulse",
                      $realtime, cycle, k, moved, total);
             if (moved != 0)
-                fail($sformatf("lane %0d keeps %0d offsets and coefficients through a one-edge core reset", k,
+                fail($sformatf("lane %0d keeps %0d offsets and coefficients through a two-edge core reset", k,
                                moved));
         end
 
@@ -2753,10 +2842,10 @@
                 if (value != 32'(UNITY))
                     kept = kept + 1;
             end
-            $display("%0t cycle %0d: lane %0d keeps %0d of 10 CTRL, ADAPT_EN and GAIN registers after the %s pulse",
+            $display("%0t cycle %0d: lane %0d keeps %0d of 10 CTRL, ADAPT_EN and GAIN registers after a %s",
                      $realtime, cycle, k, kept, name);
             if (kept != 0)
-                fail($sformatf("lane %0d keeps %0d registers through a one-edge %s", k, kept, name));
+                fail($sformatf("lane %0d keeps %0d registers through a %s", k, kept, name));
         end
     endtask
 
@@ -2767,7 +2856,7 @@
                  $realtime, cycle, k, name, release_cycle, axi_read_cycle);
     endtask
 
-    // One-edge configuration and core resets with every lane's cfg gate closed
+    // One-edge configuration and two-edge core resets with every lane's cfg gate closed
     // The gates close a few cycles after the last access, so they are closed
     // at each pulse. Each pulse is followed by a read of one lane's bank
     // issued in the first cycle after the release, which must wait until
@@ -2794,7 +2883,7 @@
             cfg_reset_end();
             release_cycle = cycle;
             report_first_read("cfg_rst_n", k, release_cycle);
-            check_banks_reset("cfg_rst_n");
+            check_banks_reset("one-edge cfg_rst_n");
         end
         reg_check(REG_OVERRUN);
         check_all_registers();
@@ -2803,22 +2892,22 @@
             program_banks();
             tick(20);
 
-            // Drop core_rst_n from 200 ps before one rising edge to 50 ps after it
+            // Drop core_rst_n for the shortest pulse from 200 ps before one rising edge
             tick(1);
             #(2.0 * core_half_ns - drive_ns - 0.2);
             core_reset_begin();
             axi_queue.delete();
             axi_post(1'b0, lane_reg(k, first[k]), 0, 1'b1);
-            #(0.25);
+            #(SHORTEST_RESET_NS);
             core_reset_end();
             release_cycle = cycle;
             report_first_read("core_rst_n", k, release_cycle);
-            check_banks_reset("core_rst_n");
+            check_banks_reset("two-edge core_rst_n");
         end
         check_all_registers();
     endtask
 
-    // Window raised while core_rst_n is low, in a one-edge and a 10-edge reset
+    // Window raised while core_rst_n is low, in a shortest and a 10-edge reset
     // The window controller leaves reset with the lanes at edge n + 11, so the
     // window opens as one raised in cycle n + 10. The lanes' read slots restart
     // with their reset, which puts their first read 8 edges after that cycle,
@@ -2844,7 +2933,7 @@
         open_window(0, 1'b0);
         w = win_count - 1;
         if (hold == 0)
-            #(0.25);
+            #(SHORTEST_RESET_NS);
         else
             tick(hold);
         core_reset_end();
@@ -2853,7 +2942,7 @@
         win_open_cycle[w] = core_release_cycle + 10;
         win_delay_low[w] = 4;
         $display("%0t cycle %0d: window %0d raised in a %0d-edge core reset counts as opened at cycle %0d",
-                 $realtime, cycle, w, (hold == 0) ? 1 : hold, win_open_cycle[w]);
+                 $realtime, cycle, w, (hold == 0) ? 2 : hold, win_open_cycle[w]);
 
         // check every lane inside the window and after it
         tick(300);
@@ -2926,18 +3015,25 @@
         axi_wait_idle();
     endtask
 
-    // Reset one domain while a response waits for its ready
-    // The master holds the response with its ready low, and the reset falls
-    // between two core edges. The two accesses posted during the reset are
-    // raised in the first cycle after the release. A short pulse is the
-    // shortest that the interface allows, and it ends just after the one edge
-    // that samples it.
-    task automatic pending_reset(bit core, bit short_pulse, bit write, bit [11:0] addr, bit [11:0] after);
+    // Reset one domain or both while a response waits for its ready
+    // The master holds the response with its ready low, and the two accesses
+    // posted during the reset are raised in the first cycle after the
+    // release. A long pulse holds the reset for 10 or 20 cycles. A pulse of
+    // length_ps falls phase_ps after a rising cfg_clk edge.
+    localparam int PULSE_CFG = 0;
+    localparam int PULSE_CORE = 1;
+    localparam int PULSE_BOTH = 2;
+
+    task automatic pending_reset(int kind, bit write, bit [11:0] addr, bit [11:0] after, int length_ps, int phase_ps);
         string name;
         int waited;
         int completed;
         int release_cycle;
-        name = core ? "core_rst_n" : "cfg_rst_n";
+        case (kind)
+            PULSE_CFG: name = "cfg_rst_n";
+            PULSE_CORE: name = "core_rst_n";
+            default: name = "core_rst_n and cfg_rst_n";
+        endcase
 
         // hold the response
         axi_hold = 1'b1;
@@ -2951,32 +3047,38 @@
         if ((write ? {s_axil_bvalid, s_axil_bresp} : {s_axil_rvalid, s_axil_rresp}) !== {1'b1, map_response(addr)})
             fail($sformatf("%s of 0x%03h holds no response before the %s", write ? "write" : "read", addr, name));
 
-        // the reset, with the response pins checked 1 ps after it falls
-        if (short_pulse && !core)
+        // the reset, with the forced pins checked 1 ps after it falls
+        if (length_ps > 0) begin
             while (!seen_cfg_edge)
                 tick(1);
-        if (core)
+            #(phase_ps / 1000.0 - drive_ns);
+        end
+        if (kind != PULSE_CFG) begin
+            rx_window = 1'b0;
             core_reset_begin();
-        else
+        end
+        if (kind != PULSE_CORE)
             cfg_reset_begin();
         #(0.001);
         if ({s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp} !== 6'd0)
             fail($sformatf("bvalid %b bresp 2'b%02b rvalid %b rresp 2'b%02b 1 ps after %s falls during a response",
                            s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp, name));
+        if (kind != PULSE_CFG && up_valid !== 1'b0)
+            fail($sformatf("up_valid is %b 1 ps after %s falls", up_valid, name));
         axi_hold = 1'b0;
 
         // accesses raised in the first cycle after the release
         axi_queue.delete();
         axi_post(!write, after, 32'h0F0F_F0F0, 1'b1);
         axi_post(1'b0, REG_SCRATCH, 0, 1'b1);
-        if (short_pulse)
-            #((core ? 0.85 : 1.6) - 0.001);
-        else
-            tick(core ? 20 : 10);
-        if (core)
-            core_reset_end();
+        if (length_ps > 0)
+            #(length_ps / 1000.0 - 0.001);
         else
+            tick((kind == PULSE_CFG) ? 10 : 20);
+        if (kind != PULSE_CORE)
             cfg_reset_end();
+        if (kind != PULSE_CFG)
+            core_reset_end();
         release_cycle = cycle;
         completed = axi_completed;
         waited = 0;
@@ -2985,7 +3087,8 @@
             waited = waited + 1;
         end
         $display("%0t cycle %0d: %s of 0x%03h raised at the release of a %s %s (cycle %0d), accepted at cycle %0d, allowed from cycle %0d",
-                 $realtime, cycle, write ? "read" : "write", after, short_pulse ? "short" : "long", name, release_cycle,
+                 $realtime, cycle, write ? "read" : "write", after,
+                 (length_ps > 0) ? $sformatf("%0d ps", length_ps) : "long", name, release_cycle,
                  write ? axi_read_cycle : axi_accept_cycle, accept_from);
         axi_wait_idle();
     endtask
@@ -3050,28 +3153,104 @@
         check_all_registers();
 
         // each reset alone during an SLVERR response
-        pending_reset(1'b0, 1'b0, 1'b1, lane_reg(2, 12'h024), lane_reg(1, 12'h010));
-        pending_reset(1'b0, 1'b0, 1'b0, 12'h3F0, REG_SCRATCH);
-        pending_reset(1'b1, 1'b0, 1'b1, lane_reg(2, 12'h024), 12'h7FC);
-        pending_reset(1'b1, 1'b0, 1'b0, 12'h3F0, lane_reg(3, LANE_GAIN + 12'h01C));
+        pending_reset(PULSE_CFG, 1'b1, lane_reg(2, 12'h024), lane_reg(1, 12'h010), 0, 0);
+        pending_reset(PULSE_CFG, 1'b0, 12'h3F0, REG_SCRATCH, 0, 0);
+        pending_reset(PULSE_CORE, 1'b1, lane_reg(2, 12'h024), 12'h7FC, 0, 0);
+        pending_reset(PULSE_CORE, 1'b0, 12'h3F0, lane_reg(3, LANE_GAIN + 12'h01C), 0, 0);
         reg_check(REG_OVERRUN);
         for (int k = 0; k < lane_count; k++)
             reg_check(lane_reg(k, LANE_CTRL));
     endtask
 
-    // The shortest resets of each domain during a response, mapped and unmapped
-    // A response held in its register reappears when such a pulse ends, until
-    // the synchronizer's reset reaches the port, so this run fails and is not
-    // among the design's runs.
+    // ------------------------------------------------------------------
+    // Short resets against held responses and a held uplink beat
+    // ------------------------------------------------------------------
+
+    // Lengths from the shortest pulse up to three cfg_clk periods, and phases
+    // in eighths of a cfg_clk cycle after its rising edge
+    // Every fall and rise then comes at least 3 ps after a core edge and 65 ps
+    // before the next, never between the bench's sample point and the edge,
+    // so the edges that the bench counts as sampling a pulse are the ones
+    // that do.
+    int pulse_lengths [5] = '{1548, 1850, 2220, 2960, 4440};
+    int pulse_length_count = 5;
+    int pulse_phase_count = 8;
+    int sweep_pulses = 0;
+    int sweep_failed = 0;
+
+    function automatic int pulse_phase(int step);
+        return 120 + 185 * step;
+    endfunction
+
+    // Mapped and unmapped words of the top and the lanes, in turn
+    function automatic bit [11:0] sweep_address(int index);
+        case (index % 4)
+            0: return REG_SCRATCH;
+            1: return 12'h7FC;
+            2: return lane_reg(index % LANES, LANE_GAIN + 12'(4 * (index % 8)));
+            default: return lane_reg(index % LANES, 12'h03C);
+        endcase
+    endfunction
+
+    task automatic sweep_reset(int kind, bit write, int length_ps, int phase_ps);
+        int errors_before;
+        errors_before = errors;
+        pending_reset(kind, write, sweep_address(sweep_pulses), sweep_address(sweep_pulses + 1), length_ps, phase_ps);
+        sweep_pulses = sweep_pulses + 1;
+        if (errors != errors_before)
+            sweep_failed = sweep_failed + 1;
+    endtask
+
+    // Hold the first beat of a new window, then end the window with a pulse
+    // In a core window a cfg_rst_n pulse comes first, which must leave the
+    // beat where it is.
+    task automatic held_beat_reset(int kind, int length_ps, int phase_ps, bit write);
+        int waited;
+        stall_left = 1 << 20;
+        open_window(0, 1'b0);
+        waited = 0;
+        while (!seen_up_valid && waited < 3000) begin
+            tick(1);
+            waited = waited + 1;
+        end
+        if (!seen_up_valid)
+            fail($sformatf("window %0d gives no uplink beat to hold", win_count - 1));
+        if (kind == PULSE_CORE) begin
+            sweep_reset(PULSE_CFG, !write, length_ps, phase_ps);
+            if (up_valid !== 1'b1)
+                fail($sformatf("the held uplink beat is gone after a %0d ps cfg_rst_n pulse", length_ps));
+        end
+        sweep_reset(kind, write, length_ps, phase_ps);
+        stall_left = 0;
+    endtask
+
+    // Every length and phase, for each reset alone and both together, with a
+    // held write response and a held read response, and then with an uplink
+    // beat held as well
     task automatic test_reset_pending();
-        pending_reset(1'b0, 1'b1, 1'b1, lane_reg(0, 12'h03C), 12'h014);
-        pending_reset(1'b0, 1'b1, 1'b0, REG_SCRATCH, lane_reg(1, 12'h010));
-        pending_reset(1'b1, 1'b1, 1'b0, 12'h7FC, lane_reg(3, 12'h020));
-        pending_reset(1'b1, 1'b1, 1'b1, lane_reg(2, LANE_GAIN + 12'h004), 12'h100);
+        $display("%0t cycle %0d: short resets against held responses", $realtime, cycle);
+        for (int kind = PULSE_CFG; kind <= PULSE_BOTH; kind++)
+            for (int length = 0; length < pulse_length_count; length++)
+                for (int step = 0; step < pulse_phase_count; step++) begin
+                    sweep_reset(kind, 1'b1, pulse_lengths[length], pulse_phase(step));
+                    sweep_reset(kind, 1'b0, pulse_lengths[length], pulse_phase(step));
+                end
+
+        $display("%0t cycle %0d: short resets against a held uplink beat", $realtime, cycle);
+        for (int kind = PULSE_CORE; kind <= PULSE_BOTH; kind++)
+            for (int length = 0; length < pulse_length_count; length++)
+                for (int step = 0; step < pulse_phase_count; step++)
+                    held_beat_reset(kind, pulse_lengths[length], pulse_phase(step), step % 2 == 0);
+
+        $display("%0t cycle %0d: %0d short resets, %0d with errors", $realtime, cycle, sweep_pulses, sweep_failed);
     endtask
 
+    // Watchdog limit, restarted by each named test
+    real watchdog_end_ns = 60000.0;
+
     // One named run
     task automatic run_test(string name);
+        watchdog_end_ns = $realtime + ((name == "reset_pending") ? 200000.0 : 60000.0);
         case (name)
             "workload": test_workload();
             "golden": test_golden();
@@ -3163,7 +3342,8 @@
     // Watchdog
     initial begin : watchdog
         wait (setup_done);
-        #(60000.0);
+        while ($realtime < watchdog_end_ns)
+            #(watchdog_end_ns - $realtime);
         $display("BENCH FAIL: watchdog at cycle %0d", cycle);
         $finish;
     end
