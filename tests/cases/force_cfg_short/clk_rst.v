// Clock and reset unit, cfg force chain one stage short
module clk_rst (
    input  wire       core_clk,
    input  wire       scan_clk,
    input  wire       scan_en,
    input  wire       scan_mode,
    input  wire       core_rst_n,
    input  wire       cfg_rst_n,
    input  wire [3:0] lane_core_on,
    input  wire       fb_on,
    input  wire [3:0] lane_cfg_on,
    output wire       core_root,
    output wire       cfg_root,
    output wire [3:0] lane_core_clk,
    output wire [3:0] lane_cfg_clk,
    output wire       fb_clk,
    output wire       core_reset_n,
    output wire       cfg_reset_n,
    output wire       cfg_force_n,
    output wire       lane_cfg_rst_n,
    output wire       lane_core_rst_n,
    output wire       win_reset_n,
    output reg        cfg_phase
);

    wire       cfg_divided;
    wire       core_sync_n;
    wire       core_force_unused;
    wire       cfg_in_n;
    wire       cfg_sync_n;
    wire       cfg_sync_force_unused;
    wire       cfg_chain_force_n;

    reg        core_stretch_n;
    reg        divider_run;
    reg        divider_shadow;
    reg  [3:0] cfg_hold_count;
    reg        cfg_hold_n;
    reg  [4:0] core_hold_count;
    reg  [3:0] lane_core_en;
    reg        lane_core_hold_n;
    reg        lane_core_wait_n;
    reg        win_hold_n;
    reg        fb_en;
    reg  [1:0] cfg_tail_count;
    reg        lane_cfg_hold_n;
    reg        cfg_wait_n;
    reg  [3:0] lane_cfg_en;

    wire core_hold = (core_hold_count != 5'd0);
    wire cfg_tail = (cfg_tail_count != 2'd0);

    // Select the root clocks

    clk_mux u_core_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (core_root)
    );

    clk_mux u_cfg_mux (
        .clk0    (cfg_divided),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (cfg_root)
    );

    // Synchronize the core reset

    rst_sync u_core_sync (
        .clk         (core_root),
        .rst_in_n    (core_rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_sync_n),
        .rst_force_n (core_force_unused)
    );

    // Stretch the core reset by one edge
    // The root gates open one edge after the reset is first seen, so a
    // one-edge reset reaches the top's registers on gated clocks only on
    // this extra edge.
    always @(posedge core_root) begin
        core_stretch_n <= core_sync_n;
    end

    assign core_reset_n = core_sync_n & (core_stretch_n | scan_mode);

    // Restart the divider after the core reset

    always @(posedge core_root) begin
        divider_run <= core_reset_n;
    end

    clk_div2 u_div (
        .clk     (core_root),
        .rst_n   (divider_run),
        .clk_out (cfg_divided)
    );

    // The shadow follows the divider's toggle flop, so cfg_phase can be
    // formed one cycle ahead of the cfg_clk edge it announces.
    always @(posedge core_root) begin
        if (!divider_run)
            divider_shadow <= 1'b0;
        else
            divider_shadow <= ~divider_shadow;
    end

    always @(posedge core_root) begin
        cfg_phase <= core_reset_n & (divider_run ? divider_shadow : 1'b1);
    end

    // Hold the cfg domain for 4 cfg cycles after the divider restarts

    always @(posedge core_root) begin
        if (!divider_run) begin
            cfg_hold_count <= 4'd0;
            cfg_hold_n <= 1'b0;
        end else if (!cfg_hold_n) begin
            cfg_hold_count <= cfg_hold_count + 4'd1;
            cfg_hold_n <= (cfg_hold_count == 4'd7);
        end
    end

    // Either reset input asserts the cfg reset at once
    assign cfg_in_n = cfg_rst_n & core_rst_n & cfg_hold_n;

    rst_sync u_cfg_sync (
        .clk         (cfg_root),
        .rst_in_n    (cfg_in_n),
        .scan_mode   (scan_mode),
        .rst_n       (cfg_sync_n),
        .rst_force_n (cfg_sync_force_unused)
    );

    // Force the register port's outputs from a chain of their own
    // The chain takes the same combined reset as the synchronizer, so that
    // cfg_hold_n carries a core reset across the time in which cfg_clk is
    // stopped. It lets go on the third cfg_clk edge after that reset ends,
    // one edge after the port's registers have taken it, and the force
    // still opens with cfg_wait_n, on the same edge as before.
    rst_force #(
        .STAGES (2)
    ) u_cfg_force (
        .clk       (cfg_root),
        .rst_in_n  (cfg_in_n),
        .scan_mode (scan_mode),
        .force_n   (cfg_chain_force_n)
    );

    // Open the core gates in reset and 16 cycles after

    always @(posedge core_root) begin
        if (!core_reset_n)
            core_hold_count <= 5'd16;
        else if (core_hold)
            core_hold_count <= core_hold_count - 5'd1;
    end

    always @(posedge core_root) begin
        if (!core_reset_n) begin
            lane_core_en <= 4'hF;
            fb_en <= 1'b1;
        end else begin
            lane_core_en <= lane_core_on | {4{core_hold}};
            fb_en <= fb_on | core_hold;
        end
    end

    // Hold the lanes' core reset
    // A lane whose gate is closed samples the reset only once the gate has
    // opened, so the lanes' reset pins stay low for 5 edges of the open
    // gates after the top's own reset ends, however short the pulse.
    always @(posedge core_root) begin
        lane_core_hold_n <= core_reset_n & (core_hold_count < 5'd13);
    end

    assign lane_core_rst_n = core_rst_n & lane_core_hold_n;

    // Hold the window controller until the lanes leave reset
    // The two stages follow the lanes' own synchronizers, so no window can
    // open while a lane is still in reset.
    always @(posedge core_root) begin
        lane_core_wait_n <= lane_core_hold_n;
        win_hold_n <= lane_core_wait_n;
    end

    assign win_reset_n = core_reset_n & ((lane_core_hold_n & win_hold_n) | scan_mode);

    // Hold the lanes' cfg reset and then the top's own
    // The lane gates open at the cfg edge after the synchronizer asserts,
    // and the lanes' reset pins stay low until the edge after it releases,
    // so every lane samples the reset on an open gate. The top's cfg domain,
    // and with it the port's handshakes, leaves reset 2 cfg edges after the
    // lanes' pins rise, at the edge at which the lanes' own synchronizers
    // release their banks.
    always @(posedge cfg_root) begin
        if (!cfg_sync_n)
            cfg_tail_count <= 2'd3;
        else if (cfg_tail)
            cfg_tail_count <= cfg_tail_count - 2'd1;
    end

    always @(posedge cfg_root) begin
        lane_cfg_hold_n <= cfg_sync_n;
        cfg_wait_n <= cfg_sync_n & (cfg_tail_count < 2'd2);
    end

    assign lane_cfg_rst_n = cfg_in_n & lane_cfg_hold_n;
    assign cfg_reset_n = cfg_sync_n & (cfg_wait_n | scan_mode);
    assign cfg_force_n = cfg_chain_force_n & (cfg_wait_n | scan_mode);

    // Keep the lane cfg gates open in reset and until the lanes have left it

    always @(posedge cfg_root) begin
        if (!cfg_sync_n)
            lane_cfg_en <= 4'hF;
        else
            lane_cfg_en <= lane_cfg_on | {4{cfg_tail}};
    end

    // Gate the lane and frame-buffer clocks
    // The lanes' configuration gates take the divided clock ahead of the
    // configuration root mux: each lane selects scan_clk at its own root mux
    // in test, so a lane's configuration clock passes one mux, not two. Their
    // enable registers stay on the top's configuration root.

    clk_gate u_lane0_core_gate (
        .clk     (core_root),
        .en      (lane_core_en[0]),
        .test_en (scan_en),
        .gclk    (lane_core_clk[0])
    );

    clk_gate u_lane1_core_gate (
        .clk     (core_root),
        .en      (lane_core_en[1]),
        .test_en (scan_en),
        .gclk    (lane_core_clk[1])
    );

    clk_gate u_lane2_core_gate (
        .clk     (core_root),
        .en      (lane_core_en[2]),
        .test_en (scan_en),
        .gclk    (lane_core_clk[2])
    );

    clk_gate u_lane3_core_gate (
        .clk     (core_root),
        .en      (lane_core_en[3]),
        .test_en (scan_en),
        .gclk    (lane_core_clk[3])
    );

    clk_gate u_fb_gate (
        .clk     (core_root),
        .en      (fb_en),
        .test_en (scan_en),
        .gclk    (fb_clk)
    );

    clk_gate u_lane0_cfg_gate (
        .clk     (cfg_divided),
        .en      (lane_cfg_en[0]),
        .test_en (scan_en),
        .gclk    (lane_cfg_clk[0])
    );

    clk_gate u_lane1_cfg_gate (
        .clk     (cfg_divided),
        .en      (lane_cfg_en[1]),
        .test_en (scan_en),
        .gclk    (lane_cfg_clk[1])
    );

    clk_gate u_lane2_cfg_gate (
        .clk     (cfg_divided),
        .en      (lane_cfg_en[2]),
        .test_en (scan_en),
        .gclk    (lane_cfg_clk[2])
    );

    clk_gate u_lane3_cfg_gate (
        .clk     (cfg_divided),
        .en      (lane_cfg_en[3]),
        .test_en (scan_en),
        .gclk    (lane_cfg_clk[3])
    );

endmodule
