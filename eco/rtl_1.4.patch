--- a/rtl/common/rst_force.v
+++ b/rtl/common/rst_force.v
@@ -0,0 +1,29 @@
+// Reset force chain
+module rst_force #(
+    parameter STAGES = 2
+) (
+    input  wire clk,
+    input  wire rst_in_n,
+    input  wire scan_mode,
+    output wire force_n
+);
+
+    wire clear_n = rst_in_n | scan_mode;
+
+    reg [STAGES-1:0] chain;
+
+    // Assert at once and let go on the clock, one stage an edge
+    // A pulse that the domain's synchronizer takes at a single edge is held
+    // after the pin rises by these flops alone, so no output that the force
+    // gates can return before the domain's registers have taken the reset.
+    // scan_mode holds the chain released in test.
+    always @(posedge clk or negedge clear_n) begin
+        if (!clear_n)
+            chain <= {STAGES{1'b0}};
+        else
+            chain <= {chain[STAGES-2:0], 1'b1};
+    end
+
+    assign force_n = (chain[STAGES-1] & rst_in_n) | scan_mode;
+
+endmodule
--- a/rtl/top/clk_rst.v
+++ b/rtl/top/clk_rst.v
@@ -28,7 +28,8 @@
     wire       core_force_unused;
     wire       cfg_in_n;
     wire       cfg_sync_n;
-    wire       cfg_sync_force_n;
+    wire       cfg_sync_force_unused;
+    wire       cfg_chain_force_n;
 
     reg        core_stretch_n;
     reg        divider_run;
@@ -130,7 +131,22 @@
         .rst_in_n    (cfg_in_n),
         .scan_mode   (scan_mode),
         .rst_n       (cfg_sync_n),
-        .rst_force_n (cfg_sync_force_n)
+        .rst_force_n (cfg_sync_force_unused)
+    );
+
+    // Force the register port's outputs from a chain of their own
+    // The chain takes the same combined reset as the synchronizer, so that
+    // cfg_hold_n carries a core reset across the time in which cfg_clk is
+    // stopped. It lets go on the third cfg_clk edge after that reset ends,
+    // one edge after the port's registers have taken it, and the force
+    // still opens with cfg_wait_n, on the same edge as before.
+    rst_force #(
+        .STAGES (3)
+    ) u_cfg_force (
+        .clk       (cfg_root),
+        .rst_in_n  (cfg_in_n),
+        .scan_mode (scan_mode),
+        .force_n   (cfg_chain_force_n)
     );
 
     // Open the core gates in reset and 16 cycles after
@@ -193,7 +209,7 @@
 
     assign lane_cfg_rst_n = cfg_in_n & lane_cfg_hold_n;
     assign cfg_reset_n = cfg_sync_n & (cfg_wait_n | scan_mode);
-    assign cfg_force_n = cfg_sync_force_n & (cfg_wait_n | scan_mode);
+    assign cfg_force_n = cfg_chain_force_n & (cfg_wait_n | scan_mode);
 
     // Keep the lane cfg gates open in reset and until the lanes have left it
 
--- a/rtl/top/fb_rdseq.v
+++ b/rtl/top/fb_rdseq.v
@@ -2,6 +2,7 @@
 module fb_rdseq (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         up_rst_n,
     input  wire         clear,
     input  wire         stop_seen,
     input  wire [7:0]   last_half,
@@ -370,6 +371,10 @@
         end else if (out_free) begin
             up_valid <= 1'b0;
         end
+
+        // Clear the valid by the uplink's own synchronizer too
+        if (!up_rst_n)
+            up_valid <= 1'b0;
     end
 
     // Select the source without up_ready, so that it gates only the load
--- a/rtl/top/rxfe_top.v
+++ b/rtl/top/rxfe_top.v
@@ -61,7 +61,8 @@
     wire          cfg_reset_n;
     wire          cfg_force_n;
     wire          up_force_n;
-    wire          up_reset_unused;
+    wire          up_reset_n;
+    wire          up_sync_force_unused;
     wire          up_valid_q;
     wire          lane_cfg_rst_n;
     wire          lane_core_rst_n;
@@ -708,13 +709,26 @@
 
     // Drop the uplink valid as soon as the core reset is asserted, so that
     // no beat can be taken while the reader is in reset. The synchronizer
-    // sits by the uplink registers, away from the clock unit.
+    // and the force chain sit by the uplink registers, away from the clock
+    // unit. The reset pins are bounded only to one configuration period, so
+    // the clock unit's synchronizer may take a pulse at other edges than
+    // this one: the uplink's synchronizer clears up_valid_q itself, one edge
+    // before its force chain lets go.
     rst_sync u_up_rst (
         .clk         (fb_clk),
         .rst_in_n    (core_rst_n),
         .scan_mode   (scan_mode),
-        .rst_n       (up_reset_unused),
-        .rst_force_n (up_force_n)
+        .rst_n       (up_reset_n),
+        .rst_force_n (up_sync_force_unused)
+    );
+
+    rst_force #(
+        .STAGES (2)
+    ) u_up_force (
+        .clk       (fb_clk),
+        .rst_in_n  (core_rst_n),
+        .scan_mode (scan_mode),
+        .force_n   (up_force_n)
     );
 
     assign up_valid = up_valid_q & up_force_n;
@@ -722,6 +736,7 @@
     fb_rdseq u_rdseq (
         .clk           (fb_clk),
         .rst_n         (core_reset_n),
+        .up_rst_n      (up_reset_n),
         .clear         (fb_clear),
         .stop_seen     (stop_seen),
         .last_half     (last_half),
