--- a/rtl/common/clk_div2.v
+++ b/rtl/common/clk_div2.v
@@ -11,11 +11,15 @@
     // stays low in reset and rises on the first edge after it.
     reg toggle_n;
 
+    // Update the flop with a blocking assignment, so that in simulation the
+    // divided clock rises before the registers of the source clock take
+    // their new values, as it does on silicon. A non-blocking assignment
+    // would let every cfg_clk register capture after the shared edge.
     always @(posedge clk) begin
         if (!rst_n)
-            toggle_n <= 1'b1;
+            toggle_n = 1'b1;
         else
-            toggle_n <= ~toggle_n;
+            toggle_n = ~toggle_n;
     end
 
     // the divided clock is defined on this buffer's output, not on the flop
--- a/rtl/lane/adc_fifo.v
+++ b/rtl/lane/adc_fifo.v
@@ -21,12 +21,12 @@
 
     reg [95:0] pin_data;
     reg        pin_sync;
-    reg [96:0] entry [0:7];
-    reg [2:0]  write_ptr;
-    reg [2:0]  write_gray;
+    reg [96:0] entry [0:9];
+    reg [3:0]  write_ptr;
+    reg [3:0]  write_gray;
     reg        write_live;
 
-    wire [2:0] write_next = write_ptr + 3'd1;
+    wire [3:0] write_next = (write_ptr == 4'd9) ? 4'd0 : write_ptr + 4'd1;
 
     // capture the converter pins
     always @(posedge adc_clk) begin
@@ -40,29 +40,42 @@
             entry[write_ptr] <= {pin_sync, pin_data};
     end
 
+    // The pointers count modulo 10, so that a returning converter can be
+    // held back by up to 4 words. They cross as codes 3 to 12 of the 4-bit
+    // Gray code, whose wrap from 12 to 3 also changes one bit.
+    function [3:0] gray_code;
+        input [3:0] pointer;
+        reg   [3:0] offset;
+        begin
+            offset = pointer + 4'd3;
+            gray_code = offset ^ {1'b0, offset[3:1]};
+        end
+    endfunction
+
     // The read side treats the converter as running only once four entries
     // have been written after its reset, so that a re-centred read pointer
     // never lands on an entry left over from before the reset.
     always @(posedge adc_clk) begin
         if (!adc_rst_n) begin
-            write_ptr <= 3'd0;
-            write_gray <= 3'd0;
+            write_ptr <= 4'd0;
+            write_gray <= gray_code(4'd0);
             write_live <= 1'b0;
         end else begin
             write_ptr <= write_next;
-            write_gray <= write_next ^ {1'b0, write_next[2:1]};
-            if (write_next == 3'd4)
+            write_gray <= gray_code(write_next);
+            if (write_next == 4'd4)
                 write_live <= 1'b1;
         end
     end
 
     // Crossing to the core clock
 
-    wire [2:0] sync_gray;
-    wire [2:0] sync_ptr;
+    wire [3:0] sync_gray;
+    wire [3:0] sync_code;
+    wire [3:0] sync_ptr;
 
     sync_2ff #(
-        .WIDTH (3)
+        .WIDTH (4)
     ) u_pointer_sync (
         .clk (clk),
         .d   (write_gray),
@@ -78,13 +91,15 @@
     );
 
     // convert the pointer back to binary
-    assign sync_ptr[2] = sync_gray[2];
-    assign sync_ptr[1] = sync_gray[2] ^ sync_gray[1];
-    assign sync_ptr[0] = sync_gray[2] ^ sync_gray[1] ^ sync_gray[0];
+    assign sync_code[3] = sync_gray[3];
+    assign sync_code[2] = sync_gray[3] ^ sync_gray[2];
+    assign sync_code[1] = sync_gray[3] ^ sync_gray[2] ^ sync_gray[1];
+    assign sync_code[0] = sync_gray[3] ^ sync_gray[2] ^ sync_gray[1] ^ sync_gray[0];
+    assign sync_ptr = sync_code - 4'd3;
 
     // Read side
 
-    reg [2:0] read_ptr;
+    reg [3:0] read_ptr;
     reg [1:0] cadence;
     reg [1:0] settle;
     reg       primed;
@@ -95,14 +110,34 @@
 
     wire        slot = (cadence == 2'd3);
     wire        recentre = (settle == 2'd1) & slot;
-    wire [2:0]  centre_ptr = sync_ptr - 3'd4;
-    wire [2:0]  read_addr = recentre ? centre_ptr : read_ptr;
+    wire [3:0]  centre_ptr = (sync_ptr >= 4'd4) ? sync_ptr - 4'd4 : sync_ptr + 4'd6;
+    wire [3:0]  read_addr = recentre ? centre_ptr : read_ptr;
     wire        read_now = read_en & (primed | recentre) & slot;
-    wire [96:0] head = entry[read_addr];
+    // Read the head through a mux whose spare codes give zeros. Only codes
+    // 0 to 9 are reached, but a read past the end of the array is undefined
+    // in the RTL, which equivalence cannot tie to the netlist.
+    reg  [96:0] head;
+
+    always @(*) begin
+        case (read_addr)
+            4'd0: head = entry[0];
+            4'd1: head = entry[1];
+            4'd2: head = entry[2];
+            4'd3: head = entry[3];
+            4'd4: head = entry[4];
+            4'd5: head = entry[5];
+            4'd6: head = entry[6];
+            4'd7: head = entry[7];
+            4'd8: head = entry[8];
+            4'd9: head = entry[9];
+            default: head = 97'd0;
+        endcase
+    end
     wire        head_mark = head[96];
     wire        run_rise = conv_run & ~run_seen;
     wire        boundary = (frame_pos == 3'd0);
-    wire        near = (frame_pos == 3'd1) | (frame_pos == 3'd2) | (frame_pos == 3'd6) | (frame_pos == 3'd7);
+    wire        late = (frame_pos == 3'd1) | (frame_pos == 3'd2);
+    wire        early = frame_pos[2];
 
     // The read at the re-centring slot is already the first of the hunt, so
     // it must not see the hunt state left from before the re-centring.
@@ -110,13 +145,18 @@
     wire        aligned_now = aligned & ~recentre;
     wire        holdoff_now = holdoff & ~recentre;
     wire        lock = hunt_now & boundary & head_mark;
-    wire        adjust = hunt_now & ~holdoff_now & head_mark & near;
+    wire        adjust = hunt_now & ~holdoff_now & head_mark & (late | early);
     wire        take = conv_run & (aligned_now | lock);
 
-    // form both next pointers ahead of the late mark bit
-    wire [2:0]  next_plain = read_addr + 3'd1;
-    wire [2:0]  next_moved = read_addr + 3'd1 + frame_pos;
-    wire [2:0]  next_ptr = adjust ? next_moved : next_plain;
+    // Form both next pointers ahead of the late mark bit. A mark read 1 or 2
+    // words after a boundary moves the pointer forward by that much, and one
+    // read 1 to 4 words before the next boundary holds it back by that much,
+    // which is a step of frame_pos + 2 modulo 10.
+    wire [4:0]  plain_sum = read_addr + 5'd1;
+    wire [4:0]  moved_sum = read_addr + 5'd1 + (late ? frame_pos : frame_pos + 4'd2);
+    wire [3:0]  next_plain = (plain_sum >= 5'd10) ? plain_sum - 5'd10 : plain_sum;
+    wire [3:0]  next_moved = (moved_sum >= 5'd10) ? moved_sum - 5'd10 : moved_sum;
+    wire [3:0]  next_ptr = adjust ? next_moved : next_plain;
 
     // count the four core cycles of a converter word
     always @(posedge clk) begin
@@ -164,7 +204,7 @@
 
     // After every re-centring, words stay substituted until a marked word is
     // read at a frame boundary of the lane's time index, or at any position
-    // before time 0. A marked word seen up to two words off the boundary
+    // before time 0. A marked word seen up to 2 words late or 4 words early
     // moves the pointer by that much, and no further mark is judged before
     // the next boundary.
     always @(posedge clk) begin
@@ -199,7 +239,7 @@
             if (read_now) begin
                 rd_mark <= take & head_mark;
                 rd_real <= take;
-                distance <= {1'b0, sync_ptr - read_addr};
+                distance <= (sync_ptr >= read_addr) ? sync_ptr - read_addr : sync_ptr + 4'd10 - read_addr;
             end
         end
     end
--- a/rtl/lane/win_ctl.v
+++ b/rtl/lane/win_ctl.v
@@ -32,12 +32,13 @@
     wire rise = win_open & ~open_seen;
 
     // A lane whose converter is in reset at the window start has no marked
-    // word to start on. It takes a substituted sixth word after win_start
-    // (or fourteenth, and so on) as time 0, the middle of the range in which
-    // the lanes' marked words arrive, and the converter rejoins later
-    // through the FIFO's alignment. A running converter still hunting for
-    // its frame must wait for its marked word instead.
-    wire nominal = blind & ~rd_real & (armed_reads == 3'd5);
+    // word to start on. It takes a substituted fifth word after win_start
+    // (or thirteenth, and so on) as time 0. The FIFO's alignment, which
+    // moves a returning converter's words forward by up to 2 words or holds
+    // them back by up to 4, then puts that converter's frames on this time
+    // index for every allowed converter skew. A running converter still
+    // hunting for its frame must wait for its marked word instead.
+    wire nominal = blind & ~rd_real & (armed_reads == 3'd4);
     wire start_word = rd_valid & armed & (rd_real ? rd_mark : nominal);
     wire from_start = timed | start_word;
     wire lookahead = stop_seen & (word_count == 8'd0);
--- a/rtl/top/rxfe_top.v
+++ b/rtl/top/rxfe_top.v
@@ -223,7 +223,9 @@
 
     // Lane partitions
 
-    rxfe_lane u_lane0 (
+    rxfe_lane #(
+        .TAPS (TAPS)
+    ) u_lane0 (
         .adc_clk    (adc_clk0),
         .adc_rst_n  (adc_rst_n0),
         .adc_data   (adc_data0),
@@ -255,7 +257,9 @@
         .scan_out   (scan_out[15:8])
     );
 
-    rxfe_lane u_lane1 (
+    rxfe_lane #(
+        .TAPS (TAPS)
+    ) u_lane1 (
         .adc_clk    (adc_clk1),
         .adc_rst_n  (adc_rst_n1),
         .adc_data   (adc_data1),
@@ -287,7 +291,9 @@
         .scan_out   (scan_out[23:16])
     );
 
-    rxfe_lane u_lane2 (
+    rxfe_lane #(
+        .TAPS (TAPS)
+    ) u_lane2 (
         .adc_clk    (adc_clk2),
         .adc_rst_n  (adc_rst_n2),
         .adc_data   (adc_data2),
@@ -319,7 +325,9 @@
         .scan_out   (scan_out[31:24])
     );
 
-    rxfe_lane u_lane3 (
+    rxfe_lane #(
+        .TAPS (TAPS)
+    ) u_lane3 (
         .adc_clk    (adc_clk3),
         .adc_rst_n  (adc_rst_n3),
         .adc_data   (adc_data3),
