--- a/rtl/top/axil_regs.v
+++ b/rtl/top/axil_regs.v
@@ -52,6 +52,7 @@
     reg         arready_q;
     reg         bvalid_q;
     reg         rvalid_q;
+    reg         slverr_q;
     reg  [31:0] rdata_q;
     reg  [10:2] addr_q;
     reg  [31:0] wdata_q;
@@ -65,6 +66,12 @@
     wire        lane_busy = (state == WAKE) | (state == LANE);
     reg  [31:0] local_data;
 
+    // Unmapped offsets of the top and of a lane's window
+    wire        write_unmapped = s_axil_awaddr[11] ? (s_axil_awaddr[8:6] == 3'd0) & (s_axil_awaddr[5:4] != 2'd0)
+                                                   : (s_axil_awaddr[10:2] > 9'd4);
+    wire        read_unmapped = s_axil_araddr[11] ? (s_axil_araddr[8:6] == 3'd0) & (s_axil_araddr[5:4] != 2'd0)
+                                                  : (s_axil_araddr[10:2] > 9'd4);
+
     // Force the handshakes low in reset
 
     assign s_axil_awready = awready_q & force_n;
@@ -72,8 +79,8 @@
     assign s_axil_arready = arready_q & force_n;
     assign s_axil_bvalid = bvalid_q & force_n;
     assign s_axil_rvalid = rvalid_q & force_n;
-    assign s_axil_bresp = 2'b00;
-    assign s_axil_rresp = 2'b00;
+    assign s_axil_bresp = {slverr_q & s_axil_bvalid, 1'b0};
+    assign s_axil_rresp = {slverr_q & s_axil_rvalid, 1'b0};
     assign s_axil_rdata = rdata_q;
 
     // Keep a lane's cfg clock running through its access and two cycles more
@@ -106,6 +113,7 @@
             arready_q <= 1'b0;
             bvalid_q <= 1'b0;
             rvalid_q <= 1'b0;
+            slverr_q <= 1'b0;
             rdata_q <= 32'd0;
             addr_q <= 9'd0;
             wdata_q <= 32'd0;
@@ -139,6 +147,7 @@
                     addr_q <= s_axil_awaddr[10:2];
                     wdata_q <= s_axil_wdata;
                     write_q <= 1'b1;
+                    slverr_q <= write_unmapped;
                     if (s_axil_awaddr[11]) begin
                         state <= WAKE;
                     end else begin
@@ -154,6 +163,7 @@
                     arready_q <= 1'b0;
                     addr_q <= s_axil_araddr[10:2];
                     write_q <= 1'b0;
+                    slverr_q <= read_unmapped;
                     state <= s_axil_araddr[11] ? WAKE : RRESP;
                 end
                 // The lane's cfg gate opens during this cycle
