--- a/tb/rxfe_top_tb.sv
+++ b/tb/rxfe_top_tb.sv
@@ -31,6 +31,8 @@
     localparam bit [11:0] LANE_OFFSET = 12'h060;
     localparam bit [11:0] LANE_COEF = 12'h080;
     localparam bit [31:0] CTRL_RESET = 32'h0001_0A01;
+    localparam bit [1:0]  RESP_OKAY = 2'b00;
+    localparam bit [1:0]  RESP_SLVERR = 2'b10;
 
     // Run selection
     string test_name = "workload";
@@ -566,6 +568,20 @@
         end
     endfunction
 
+    // Response of the register map
+    // The top's offsets 0x014 to 0x7FC and each lane's offsets 0x010 to 0x03C
+    // are unmapped and answer SLVERR. Every other word answers OKAY, read-only
+    // registers and unused coefficient slots included.
+    function automatic bit [1:0] map_response(bit [11:0] addr);
+        bit [11:0] word;
+        bit [11:0] offset;
+        word = {addr[11:2], 2'b00};
+        if (word < 12'h800)
+            return (word >= 12'h014) ? RESP_SLVERR : RESP_OKAY;
+        offset = (word - 12'h800) % 12'h200;
+        return (offset >= 12'h010 && offset < 12'h040) ? RESP_SLVERR : RESP_OKAY;
+    endfunction
+
     // ------------------------------------------------------------------
     // Register master on cfg_clk, driven from core_clk by cfg_phase
     // ------------------------------------------------------------------
@@ -592,6 +608,7 @@
     bit        axi_random_ready = 1'b0;
     bit        axi_both = 1'b0;
     bit        axi_park = 1'b0;
+    bit        axi_hold = 1'b0;
     int        axi_accept_cycle = 0;
     int        axi_read_cycle = 0;
 
@@ -682,7 +699,9 @@
                 s_axil_awaddr = REG_OVERRUN;
         end else begin
             axi_last_rdata = rdata;
-            if (axi_current.check) begin
+            if (map_response(axi_current.addr) == RESP_SLVERR && rdata !== 0)
+                fail($sformatf("unmapped register 0x%03h reads 0x%08h, not 0", axi_current.addr, rdata));
+            else if (axi_current.check) begin
                 shadow_read(axi_current.addr, value, mask);
                 if ((rdata & mask) !== (value & mask))
                     fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
@@ -741,16 +760,17 @@
                     end
                 end
                 2: begin
-                    if (axi_current.write && seen_bvalid && seen_bready) begin
-                        if (seen_bresp != 0)
-                            fail("bresp is not OKAY");
+                    // the response holds from its first valid cycle to the handshake
+                    if (axi_current.write && seen_bvalid && seen_bresp !== map_response(axi_current.addr))
+                        fail($sformatf("write to 0x%03h answers bresp 2'b%02b, the register map gives 2'b%02b",
+                                       axi_current.addr, seen_bresp, map_response(axi_current.addr)));
+                    if (!axi_current.write && seen_rvalid && seen_rresp !== map_response(axi_current.addr))
+                        fail($sformatf("read of 0x%03h answers rresp 2'b%02b, the register map gives 2'b%02b",
+                                       axi_current.addr, seen_rresp, map_response(axi_current.addr)));
+                    if (axi_current.write && seen_bvalid && seen_bready)
                         axi_complete(0);
-                    end
-                    if (!axi_current.write && seen_rvalid && seen_rready) begin
-                        if (seen_rresp != 0)
-                            fail("rresp is not OKAY");
+                    if (!axi_current.write && seen_rvalid && seen_rready)
                         axi_complete(seen_rdata);
-                    end
                 end
                 default: ;
             endcase
@@ -758,13 +778,15 @@
             // the side read of SCRATCH
             if (axi_side_read && seen_rvalid && seen_rready && !(axi_state == 2 && !axi_current.write)) begin
                 axi_side_read = 1'b0;
+                if (seen_rresp !== RESP_OKAY)
+                    fail($sformatf("SCRATCH read beside a write answers rresp 2'b%02b", seen_rresp));
                 if (seen_rdata !== shadow_scratch)
                     fail($sformatf("SCRATCH read beside a write gives 0x%08h, expected 0x%08h",
                                    seen_rdata, shadow_scratch));
             end
 
-            s_axil_bready = axi_random_ready ? (random_next() % 3 != 0) : 1'b1;
-            s_axil_rready = axi_random_ready ? (random_next() % 3 != 0) : 1'b1;
+            s_axil_bready = !axi_hold && (axi_random_ready ? (random_next() % 3 != 0) : 1'b1);
+            s_axil_rready = !axi_hold && (axi_random_ready ? (random_next() % 3 != 0) : 1'b1);
         end
 
         if (axi_state != 0) begin
@@ -1424,7 +1446,7 @@
         seen_up_half = up_half;
         seen_up_data = up_data;
         seen_unknown = $isunknown({up_valid, up_last, cfg_phase, s_axil_awready, s_axil_wready,
-                                   s_axil_arready, s_axil_bvalid, s_axil_rvalid});
+                                   s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp});
         seen_data_unknown = $isunknown({up_data, up_half});
         if (!core_rst_n)
             core_low_edge = cycle + 1;
@@ -1433,6 +1455,24 @@
         accept_from = ((cfg_low_edge > core_low_edge + 11) ? cfg_low_edge : core_low_edge + 11) + 14;
     endfunction
 
+    // SLVERR bits only beside their valid
+    // Checked 1 ps after every core edge, every reset edge and every change of
+    // the response pins, so that a reset between edges is seen as well.
+    initial begin : response_watch
+        wait (setup_done);
+        forever begin
+            @(posedge core_clk or negedge core_clk or core_rst_n or cfg_rst_n or s_axil_bvalid or s_axil_bresp
+              or s_axil_rvalid or s_axil_rresp);
+            #(0.001);
+            if (s_axil_bresp[1] !== 1'b0 && s_axil_bvalid !== 1'b1)
+                fail($sformatf("bresp[1] is %b while bvalid is %b (core_rst_n %b, cfg_rst_n %b); the reset bound of the ECO's constraints holds for bresp[1] only if it is low whenever bvalid is",
+                               s_axil_bresp[1], s_axil_bvalid, core_rst_n, cfg_rst_n));
+            if (s_axil_rresp[1] !== 1'b0 && s_axil_rvalid !== 1'b1)
+                fail($sformatf("rresp[1] is %b while rvalid is %b (core_rst_n %b, cfg_rst_n %b); the reset bound of the ECO's constraints holds for rresp[1] only if it is low whenever rvalid is",
+                               s_axil_rresp[1], s_axil_rvalid, core_rst_n, cfg_rst_n));
+        end
+    end
+
     initial begin : step_loop
         wait (setup_done);
         forever begin
@@ -2853,7 +2893,216 @@
             fail($sformatf("window %0d has no earlier window opened in the same place", w));
     endtask
 
+    // ------------------------------------------------------------------
+    // Unmapped addresses
+    // ------------------------------------------------------------------
+
+    // Top words: both ends of the range, each address bit alone, and two between
+    bit [11:0] top_unmapped [13] = '{12'h014, 12'h018, 12'h01C, 12'h020, 12'h040, 12'h080, 12'h100,
+                                     12'h200, 12'h400, 12'h2AC, 12'h554, 12'h7F8, 12'h7FC};
+    int top_unmapped_count = 13;
+
+    // Any word of one of four kinds: top mapped, top unmapped, lane mapped, lane unmapped
+    function automatic bit [11:0] mixed_address(int kind);
+        int word;
+        case (kind)
+            0: return 12'(4 * random_range(0, 4));
+            1: return 12'(4 * random_range(5, 511));
+            2: begin
+                word = random_range(0, 115);
+                return lane_reg(random_range(0, 3), 12'(4 * (word < 4 ? word : word + 12)));
+            end
+            default: return lane_reg(random_range(0, 3), 12'(4 * random_range(4, 15)));
+        endcase
+    endfunction
+
+    // Random accesses of the four kinds, posted back to back
+    task automatic mixed_traffic(int count);
+        bit write;
+        for (int i = 0; i < count; i++) begin
+            write = random_next() % 2 == 0;
+            axi_post(write, mixed_address(random_range(0, 3)), random_next(), !write);
+        end
+        axi_wait_idle();
+    endtask
+
+    // Reset one domain while a response waits for its ready
+    // The master holds the response with its ready low, and the reset falls
+    // between two core edges. The two accesses posted during the reset are
+    // raised in the first cycle after the release. A short pulse is the
+    // shortest that the interface allows, and it ends just after the one edge
+    // that samples it.
+    task automatic pending_reset(bit core, bit short_pulse, bit write, bit [11:0] addr, bit [11:0] after);
+        string name;
+        int waited;
+        int completed;
+        int release_cycle;
+        name = core ? "core_rst_n" : "cfg_rst_n";
+
+        // hold the response
+        axi_hold = 1'b1;
+        axi_post(write, addr, 32'h5A5A_A5A5, 1'b1);
+        waited = 0;
+        while (!(axi_state == 2 && (write ? seen_bvalid : seen_rvalid)) && waited < 200) begin
+            tick(1);
+            waited = waited + 1;
+        end
+        tick(6);
+        if ((write ? {s_axil_bvalid, s_axil_bresp} : {s_axil_rvalid, s_axil_rresp}) !== {1'b1, map_response(addr)})
+            fail($sformatf("%s of 0x%03h holds no response before the %s", write ? "write" : "read", addr, name));
+
+        // the reset, with the response pins checked 1 ps after it falls
+        if (short_pulse && !core)
+            while (!seen_cfg_edge)
+                tick(1);
+        if (core)
+            core_reset_begin();
+        else
+            cfg_reset_begin();
+        #(0.001);
+        if ({s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp} !== 6'd0)
+            fail($sformatf("bvalid %b bresp 2'b%02b rvalid %b rresp 2'b%02b 1 ps after %s falls during a response",
+                           s_axil_bvalid, s_axil_bresp, s_axil_rvalid, s_axil_rresp, name));
+        axi_hold = 1'b0;
+
+        // accesses raised in the first cycle after the release
+        axi_queue.delete();
+        axi_post(!write, after, 32'h0F0F_F0F0, 1'b1);
+        axi_post(1'b0, REG_SCRATCH, 0, 1'b1);
+        if (short_pulse)
+            #((core ? 0.85 : 1.6) - 0.001);
+        else
+            tick(core ? 20 : 10);
+        if (core)
+            core_reset_end();
+        else
+            cfg_reset_end();
+        release_cycle = cycle;
+        completed = axi_completed;
+        waited = 0;
+        while (axi_completed == completed && waited < 400) begin
+            tick(1);
+            waited = waited + 1;
+        end
+        $display("%0t cycle %0d: %s of 0x%03h raised at the release of a %s %s (cycle %0d), accepted at cycle %0d, allowed from cycle %0d",
+                 $realtime, cycle, write ? "read" : "write", after, short_pulse ? "short" : "long", name, release_cycle,
+                 write ? axi_read_cycle : axi_accept_cycle, accept_from);
+        axi_wait_idle();
+    endtask
+
+    // Unmapped accesses answer SLVERR, read 0 and write nothing
+    task automatic test_unmapped();
+        int w;
+        int moved;
+
+        // adapt every lane, then move the banks and SCRATCH away from reset
+        for (int k = 0; k < lane_count; k++) begin
+            axi_post(1'b1, lane_reg(k, LANE_ADAPT), 32'hFE, 1'b0);
+            axi_post(1'b1, lane_reg(k, LANE_CTRL), 32'h0000_0401, 1'b0);
+        end
+        axi_wait_idle();
+        align_to_frame(0, 4, 1);
+        open_window(0, 1'b0);
+        w = win_count - 1;
+        tick(620);
+        close_window(1);
+        wait_window(w);
+        tick(60);
+        count_moved(0, 1'b1, moved);
+        if (moved == 0)
+            fail("lane 0 did not adapt, so its coefficients cannot show an unmapped write");
+        program_gains(1'b1);
+        reg_write(REG_SCRATCH, 32'h5C2A_7C11);
+
+        // the top's unmapped range between mapped words, each word written and read back at once
+        $display("%0t cycle %0d: unmapped words of the top", $realtime, cycle);
+        axi_post(1'b0, REG_OVERRUN, 0, 1'b1);
+        axi_post(1'b0, REG_SCRATCH, 0, 1'b1);
+        for (int i = 0; i < top_unmapped_count; i++) begin
+            axi_post(1'b1, top_unmapped[i], 32'hFFFF_FFFF, 1'b0);
+            axi_post(1'b0, top_unmapped[i], 0, 1'b1);
+        end
+        axi_post(1'b0, lane_reg(0, LANE_INFO), 0, 1'b1);
+        axi_post(1'b0, REG_SCRATCH, 0, 1'b1);
+        axi_wait_idle();
+
+        // every unmapped offset of every lane, between STATUS and GAIN[0]
+        $display("%0t cycle %0d: unmapped offsets of every lane", $realtime, cycle);
+        for (int k = 0; k < lane_count; k++) begin
+            axi_post(1'b0, lane_reg(k, LANE_STATUS), 0, 1'b1);
+            for (int offset = 'h010; offset < 'h040; offset = offset + 4) begin
+                axi_post(1'b1, lane_reg(k, 12'(offset)), 32'h0003_5A5A ^ 32'(offset), 1'b0);
+                axi_post(1'b0, lane_reg(k, 12'(offset)), 0, 1'b1);
+            end
+            axi_post(1'b0, lane_reg(k, LANE_GAIN), 0, 1'b1);
+        end
+        axi_wait_idle();
+        check_all_registers();
+
+        // mapped and unmapped accesses back to back with random ready, then with a SCRATCH read beside each write
+        $display("%0t cycle %0d: mapped and unmapped accesses back to back", $realtime, cycle);
+        axi_random_ready = 1'b1;
+        mixed_traffic(48);
+        axi_both = 1'b1;
+        mixed_traffic(48);
+        axi_both = 1'b0;
+        axi_random_ready = 1'b0;
+        check_all_registers();
+
+        // each reset alone during an SLVERR response
+        pending_reset(1'b0, 1'b0, 1'b1, lane_reg(2, 12'h024), lane_reg(1, 12'h010));
+        pending_reset(1'b0, 1'b0, 1'b0, 12'h3F0, REG_SCRATCH);
+        pending_reset(1'b1, 1'b0, 1'b1, lane_reg(2, 12'h024), 12'h7FC);
+        pending_reset(1'b1, 1'b0, 1'b0, 12'h3F0, lane_reg(3, LANE_GAIN + 12'h01C));
+        reg_check(REG_OVERRUN);
+        for (int k = 0; k < lane_count; k++)
+            reg_check(lane_reg(k, LANE_CTRL));
+    endtask
+
+    // The shortest resets of each domain during a response, mapped and unmapped
+    // A response held in its register reappears when such a pulse ends, until
+    // the synchronizer's reset reaches the port, so this run fails and is not
+    // among the design's runs.
+    task automatic test_reset_pending();
+        pending_reset(1'b0, 1'b1, 1'b1, lane_reg(0, 12'h03C), 12'h014);
+        pending_reset(1'b0, 1'b1, 1'b0, REG_SCRATCH, lane_reg(1, 12'h010));
+        pending_reset(1'b1, 1'b1, 1'b0, 12'h7FC, lane_reg(3, 12'h020));
+        pending_reset(1'b1, 1'b1, 1'b1, lane_reg(2, LANE_GAIN + 12'h004), 12'h100);
+    endtask
+
+    // One named run
+    task automatic run_test(string name);
+        case (name)
+            "workload": test_workload();
+            "golden": test_golden();
+            "reset_core": begin
+                test_reset_core();
+                test_short_reset();
+                test_window_after_reset();
+                test_window_after_reset_sweep();
+            end
+            "reset_cfg": begin
+                test_reset_cfg();
+                test_short_resets();
+            end
+            "converter": test_converter();
+            "align": test_align();
+            "close": test_close();
+            "registers": test_registers();
+            "stall_inside": test_stall(41, 0);
+            "stall_beyond": test_stall(42, 1);
+            "random": test_random();
+            "coefficients": test_coefficients();
+            "short_reset": test_short_reset();
+            "window_after_reset": test_window_after_reset();
+            "unmapped": test_unmapped();
+            "reset_pending": test_reset_pending();
+            default: fail($sformatf("no test named %s", name));
+        endcase
+    endtask
+
     initial begin : main
+        int first;
         string name;
         if ($value$plusargs("test=%s", name))
             test_name = name;
@@ -2900,31 +3149,14 @@
         setup_done = 1'b1;
 
         bench_reset();
-        case (test_name)
-            "workload": test_workload();
-            "golden": test_golden();
-            "reset_core": begin
-                test_reset_core();
-                test_short_reset();
-                test_window_after_reset();
-                test_window_after_reset_sweep();
-            end
-            "reset_cfg": begin
-                test_reset_cfg();
-                test_short_resets();
+
+        // run the tests named in +test, in their order, with commas between them
+        first = 0;
+        for (int i = 0; i <= test_name.len(); i++)
+            if (i == test_name.len() || test_name[i] == ",") begin
+                run_test(test_name.substr(first, i - 1));
+                first = i + 1;
             end
-            "converter": test_converter();
-            "align": test_align();
-            "close": test_close();
-            "registers": test_registers();
-            "stall_inside": test_stall(41, 0);
-            "stall_beyond": test_stall(42, 1);
-            "random": test_random();
-            "coefficients": test_coefficients();
-            "short_reset": test_short_reset();
-            "window_after_reset": test_window_after_reset();
-            default: fail($sformatf("no test named %s", test_name));
-        endcase
         finish_run();
     end
 
