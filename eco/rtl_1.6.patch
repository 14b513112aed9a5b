--- a/rtl/lane/win_ctl.v
+++ b/rtl/lane/win_ctl.v
@@ -33,12 +33,15 @@
 
     // A lane whose converter is in reset at the window start has no marked
     // word to start on. It takes a substituted fifth word after win_start
-    // (or thirteenth, and so on) as time 0. The FIFO's alignment, which
-    // moves a returning converter's words forward by up to 2 words or holds
-    // them back by up to 4, then puts that converter's frames on this time
-    // index for every allowed converter skew. A running converter still
-    // hunting for its frame must wait for its marked word instead.
-    wire nominal = blind & ~rd_real & (armed_reads == 3'd4);
+    // as time 0. One that loses its converter after its fifth read takes
+    // its first substituted word, which comes no later than its marked word
+    // would have. The read count stops at 7, so that no later read waits
+    // for a wrap. The FIFO's alignment, which moves a returning converter's
+    // words forward by up to 2 words or holds them back by up to 4, then
+    // puts that converter's frames on this time index for every allowed
+    // converter skew. A running converter still hunting for its frame must
+    // wait for its marked word instead.
+    wire nominal = blind & ~rd_real & (armed_reads >= 3'd4);
     wire start_word = rd_valid & armed & (rd_real ? rd_mark : nominal);
     wire from_start = timed | start_word;
     wire lookahead = stop_seen & (word_count == 8'd0);
@@ -79,7 +82,7 @@
         end else begin
             if (armed & ~conv_run)
                 blind <= 1'b1;
-            if (rd_valid & armed)
+            if (rd_valid & armed & (armed_reads != 3'd7))
                 armed_reads <= armed_reads + 3'd1;
             if (start_word) begin
                 armed <= 1'b0;
