// Force chain properties
module force_props (
    input  wire         cfg_rst_n,
    input  wire         core_rst_n,
    input  wire         up_core_rst_n,
    input  wire [3:0]   lane_core_on,
    input  wire         fb_on,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    input  wire [31:0]  s_axil_wdata,
    input  wire         s_axil_wvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    input  wire         s_axil_rready,
    input  wire [3:0]   reg_ack,
    input  wire [127:0] reg_rdata,
    input  wire         win_open,
    input  wire         draining,
    input  wire [7:0]   fill_half,
    input  wire [15:0]  overrun_count,
    input  wire         fb_clear,
    input  wire         stop_seen,
    input  wire [7:0]   last_half,
    input  wire         rx_window,
    input  wire [3:0]   win_sync,
    input  wire [3:0]   win_busy,
    input  wire [3:0]   column_done,
    input  wire [3:0]   column_parity,
    input  wire [3:0]   column_active,
    input  wire [511:0] column_beat,
    input  wire         up_ready
);

    // One formal step is 92.6 ps, eight steps a core period. The shortest
    // pulse of either reset pin, 1,548 ps, is 16.7 steps and is rounded up
    // to 17. The two copies of core_rst_n may arrive up to one
    // configuration period apart, 1,481.4 ps or 16 steps.
    localparam int SHORTEST = 17;
    localparam int SKEW = 16;

    // Check every property (0), one group, or none for the covers (-1)
`ifndef CHECK
`define CHECK 0
`endif
    localparam int CHECK = `CHECK;

    wire         core_clk;
    wire         core_root;
    wire         cfg_root;
    wire [3:0]   lane_core_clk;
    wire [3:0]   lane_cfg_clk;
    wire         fb_clk;
    wire         core_reset_n;
    wire         cfg_reset_n;
    wire         cfg_force_n;
    wire         lane_cfg_rst_n;
    wire         lane_core_rst_n;
    wire         win_reset_n;
    wire         cfg_phase;
    wire [3:0]   lane_cfg_on;

    wire         s_axil_awready;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    wire [3:0]   reg_req;
    wire         reg_we;
    wire [6:0]   reg_addr;
    wire [31:0]  reg_wdata;
    wire         overrun_clear;

    wire         up_reset_n;
    wire         up_sync_force_n;
    wire         up_force_n;
    wire         up_valid_q;
    wire         up_valid;
    wire [1:0]   entry_valid;
    wire [1:0]   entry_keep;
    wire [1:0]   entry_slot;
    wire [1:0]   entry_wait;
    wire [3:0]   column_pass;
    wire         plan_valid;
    wire [1:0]   plan_column;
    wire         plan_slot;
    wire [7:0]   plan_addr;
    wire         discard;
    wire [7:0]   read_fill_half;
    wire         busy;
    wire [127:0] up_data;
    wire [7:0]   up_half;
    wire         up_last;

    // Run core_clk from the step counter
    wire [2:0] phase;

    force_past #(.WIDTH(3)) u_phase (
        .d (phase + 3'd1),
        .q (phase)
    );

    assign core_clk = phase[2];

    // Frame-buffer gate and clear, from free inputs or from the window
    // controller
    wire         frame_on;
    wire         frame_clear;
    wire         frame_stop_seen;
    wire [7:0]   frame_last_half;

`ifdef WINDOW
    wire         window_open;
    wire         window_start;
    wire         window_stop;
    wire [3:0]   window_lanes_on;
    wire         window_draining;
    wire [15:0]  window_overruns;

    win_ctrl u_win_ctrl (
        .clk           (core_root),
        .rst_n         (win_reset_n),
        .rx_window     (rx_window),
        .win_sync      (win_sync),
        .win_busy      (win_busy),
        .fb_busy       (busy),
        .discard       (discard),
        .overrun_clear (overrun_clear),
        .win_open      (window_open),
        .win_start     (window_start),
        .win_stop      (window_stop),
        .lane_core_on  (window_lanes_on),
        .fb_on         (frame_on),
        .fb_clear      (frame_clear),
        .stop_seen     (frame_stop_seen),
        .last_half     (frame_last_half),
        .draining      (window_draining),
        .overrun_count (window_overruns)
    );
`else
    assign frame_on = fb_on;
    assign frame_clear = fb_clear;
    assign frame_stop_seen = stop_seen;
    assign frame_last_half = last_half;
`endif

    // Clock and reset unit, functional mode
    clk_rst u_clk_rst (
        .core_clk        (core_clk),
        .scan_clk        (1'b0),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .core_rst_n      (core_rst_n),
        .cfg_rst_n       (cfg_rst_n),
        .lane_core_on    (lane_core_on),
        .fb_on           (frame_on),
        .lane_cfg_on     (lane_cfg_on),
        .core_root       (core_root),
        .cfg_root        (cfg_root),
        .lane_core_clk   (lane_core_clk),
        .lane_cfg_clk    (lane_cfg_clk),
        .fb_clk          (fb_clk),
        .core_reset_n    (core_reset_n),
        .cfg_reset_n     (cfg_reset_n),
        .cfg_force_n     (cfg_force_n),
        .lane_cfg_rst_n  (lane_cfg_rst_n),
        .lane_core_rst_n (lane_core_rst_n),
        .win_reset_n     (win_reset_n),
        .cfg_phase       (cfg_phase)
    );

    // Register port
    axil_regs #(
        .TAPS (11)
    ) u_axil_regs (
        .clk            (cfg_root),
        .rst_n          (cfg_reset_n),
        .force_n        (cfg_force_n),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (reg_ack),
        .reg_rdata      (reg_rdata),
        .lane_cfg_on    (lane_cfg_on),
        .win_open       (win_open),
        .draining       (draining),
        .fill_half      (fill_half),
        .overrun_count  (overrun_count),
        .overrun_clear  (overrun_clear)
    );

    // Uplink synchronizer, force and read sequencer, wired as in the top
    rst_sync u_up_rst (
        .clk         (fb_clk),
        .rst_in_n    (up_core_rst_n),
        .scan_mode   (1'b0),
        .rst_n       (up_reset_n),
        .rst_force_n (up_sync_force_n)
    );

`ifdef RELEASE_13
    assign up_force_n = up_sync_force_n;
`else
    rst_force #(
        .STAGES (2)
    ) u_up_force (
        .clk       (fb_clk),
        .rst_in_n  (up_core_rst_n),
        .scan_mode (1'b0),
        .force_n   (up_force_n)
    );
`endif

    assign up_valid = up_valid_q & up_force_n;

    fb_rdseq u_rdseq (
        .clk           (fb_clk),
        .rst_n         (core_reset_n),
`ifndef RELEASE_13
        .up_rst_n      (up_reset_n),
`endif
        .clear         (frame_clear),
        .stop_seen     (frame_stop_seen),
        .last_half     (frame_last_half),
        .column_done   (column_done),
        .column_parity (column_parity),
        .column_active (column_active),
        .column_beat   (column_beat),
        .entry_valid   (entry_valid),
        .entry_keep    (entry_keep),
        .entry_slot    (entry_slot),
        .entry_wait    (entry_wait),
        .column_pass   (column_pass),
        .plan_valid    (plan_valid),
        .plan_column   (plan_column),
        .plan_slot     (plan_slot),
        .plan_addr     (plan_addr),
        .discard       (discard),
        .fill_half     (read_fill_half),
        .busy          (busy),
        .up_data       (up_data),
        .up_half       (up_half),
        .up_valid      (up_valid_q),
        .up_last       (up_last),
        .up_ready      (up_ready)
    );

    // Pins as they were one step before
    wire [2:0] pins = {cfg_rst_n, core_rst_n, up_core_rst_n};
    wire [2:0] pins_before;

    force_past #(.WIDTH(3)) u_pins (
        .d (pins),
        .q (pins_before)
    );

    wire [2:0] falls = pins_before & ~pins;
    wire [2:0] rises = ~pins_before & pins;

    // Count the steps each pin has been low, up to 18
    wire [4:0] cfg_low;
    wire [4:0] core_low;
    wire [4:0] up_low;

    force_past #(.WIDTH(5)) u_cfg_low (
        .d (cfg_rst_n ? 5'd0 : cfg_low + {4'd0, cfg_low != 5'd18}),
        .q (cfg_low)
    );

    force_past #(.WIDTH(5)) u_core_low (
        .d (core_rst_n ? 5'd0 : core_low + {4'd0, core_low != 5'd18}),
        .q (core_low)
    );

    force_past #(.WIDTH(5)) u_up_low (
        .d (up_core_rst_n ? 5'd0 : up_low + {4'd0, up_low != 5'd18}),
        .q (up_low)
    );

    // Power-up: every pin starts low, since its low count starts at 0, and
    // no pulse is shorter than the interface allows
    always @(*) begin
        assume (!rises[2] || cfg_low >= SHORTEST);
        assume (!rises[1] || core_low >= SHORTEST);
        assume (!rises[0] || up_low >= SHORTEST);
    end

    // Keep the two copies of core_rst_n within the skew of each other
    wire       copies_differ = core_rst_n ^ up_core_rst_n;
    wire [4:0] differ_steps;

    force_past #(.WIDTH(5)) u_differ (
        .d (copies_differ ? differ_steps + {4'd0, differ_steps != 5'd17} : 5'd0),
        .q (differ_steps)
    );

    always @(*) begin
        assume (!copies_differ || differ_steps < SKEW);
    end

    // Settled state: every synchronizer, chain, hold and gate counter of
    // the clock unit and the uplink released and idle
    wire settled = u_clk_rst.u_core_sync.stage1 & u_clk_rst.u_core_sync.stage2 & u_clk_rst.core_stretch_n
                 & u_clk_rst.divider_run & u_clk_rst.cfg_hold_n
                 & u_clk_rst.u_cfg_sync.stage1 & u_clk_rst.u_cfg_sync.stage2
                 & u_clk_rst.lane_cfg_hold_n & u_clk_rst.cfg_wait_n & (u_clk_rst.cfg_tail_count == 2'd0)
                 & (u_clk_rst.core_hold_count == 5'd0)
                 & u_clk_rst.lane_core_hold_n & u_clk_rst.lane_core_wait_n & u_clk_rst.win_hold_n
                 & u_up_rst.stage1 & u_up_rst.stage2
`ifndef RELEASE_13
                 & (&u_clk_rst.u_cfg_force.chain) & (&u_up_force.chain)
`endif
                 ;
    wire calm = settled & (&pins);
    wire calm_before;
    wire started;

    force_past #(.WIDTH(2)) u_calm (
        .d ({calm, started | calm}),
        .q ({calm_before, started})
    );

    // Start each pulse from a settled state, or while another reset is low
    always @(*) begin
        assume (!falls[2] || calm_before || !pins_before[1] || !pins_before[0]);
        assume (!falls[1] || calm_before || !pins_before[2] || !pins_before[0]);
        assume (!falls[0] || calm_before || !pins_before[2] || !pins_before[1]);
    end

    // Clocks and resets as they were one step before
    wire cfg_before;
    wire fb_before;
    wire port_reset_before;
    wire up_reset_before;

`ifdef RELEASE_13
    wire up_register_reset = !core_reset_n;
`else
    wire up_register_reset = !core_reset_n | !up_reset_n;
`endif

    wire core_before;

    force_past #(.WIDTH(5)) u_before (
        .d ({core_root, cfg_root, fb_clk, !cfg_reset_n, up_register_reset}),
        .q ({core_before, cfg_before, fb_before, port_reset_before, up_reset_before})
    );

    // Frame-buffer gate rule: up_valid_q is clear after each of the first
    // two fb_clk edges after the gate opens
    // A gate opened by the window controller comes with fb_clear, and one
    // opened by a core reset with the core reset, and a cleared sequencer
    // needs more edges than two to load a beat. The rule is proved with the
    // window controller and the whole sequencer, and assumed where the
    // sequencer's load terms are cut free.
    wire       fb_edge = !fb_before & fb_clk;
    wire       fb_blocked = !core_before & core_root & !fb_clk;
    wire [1:0] fb_open_edges;

    force_past #(.WIDTH(2)) u_open_edges (
        .d (fb_blocked ? 2'd0 : fb_open_edges + {1'b0, fb_edge & (fb_open_edges != 2'd2)}),
        .q (fb_open_edges)
    );

    wire gate_wake_clear = !(fb_edge && fb_open_edges != 2'd2 && up_valid_q);

`ifdef WINDOW
    always @(*) begin
        if (started && (CHECK == 0 || CHECK == 6))
            gate_wake_empty: assert (gate_wake_clear);
    end
`else
    always @(*) begin
        assume (gate_wake_clear);
    end
`endif

    // Register port: from a fall of either pin until its registers are
    // cleared at a cfg_clk edge with the cfg reset asserted
    wire port_fall = started & (falls[2] | falls[1]);
    wire port_registers_clear = !u_axil_regs.awready_q & !u_axil_regs.wready_q & !u_axil_regs.arready_q
                              & !u_axil_regs.bvalid_q & !u_axil_regs.rvalid_q & !u_axil_regs.slverr_q;
    wire port_cleared = !cfg_before & cfg_root & port_reset_before & port_registers_clear;
    wire port_gap_before;
    wire port_gap = port_fall | (port_gap_before & !port_cleared);

    // Uplink: from a fall of its copy of core_rst_n until up_valid_q is
    // cleared at an fb_clk edge with one of its resets asserted
    wire up_fall = started & falls[0];
    wire up_cleared = fb_edge & up_reset_before & !up_valid_q;
    wire up_gap_before;
    wire up_gap = up_fall | (up_gap_before & !up_cleared);

    // The read sequencer's own core reset, for the stricter check
    wire core_reset_before;
    wire reader_cleared = fb_edge & !core_reset_before & !up_valid_q;
    wire reader_gap_before;
    wire reader_gap = up_fall | (reader_gap_before & !reader_cleared);

    force_past #(.WIDTH(4)) u_gaps (
        .d ({port_gap, up_gap, reader_gap, core_reset_n}),
        .q ({port_gap_before, up_gap_before, reader_gap_before, core_reset_before})
    );

    // Check the forced outputs in the gap
    always @(*) begin
        if (port_gap && (CHECK == 0 || CHECK == 1)) begin
            port_awready_low: assert (!s_axil_awready);
            port_wready_low: assert (!s_axil_wready);
            port_arready_low: assert (!s_axil_arready);
            port_bvalid_low: assert (!s_axil_bvalid);
            port_rvalid_low: assert (!s_axil_rvalid);
            port_bresp_low: assert (!s_axil_bresp[1]);
            port_rresp_low: assert (!s_axil_rresp[1]);
        end
        if (up_gap && (CHECK == 0 || CHECK == 2)) begin
            uplink_valid_low: assert (!up_valid);
        end
    end

    // Release 1.3's force terms on the same synchronizer stages
    wire cfg_force_13 = u_clk_rst.u_cfg_sync.stage2 & u_clk_rst.cfg_in_n & u_clk_rst.cfg_wait_n;
    wire up_force_13 = u_up_rst.stage2 & up_core_rst_n;

    // Check that the force differs from release 1.3's only in the gap, or
    // where it still holds a register that its reset holds cleared anyway
    // Release 1.3's force can let go for one edge inside a reset, after the
    // register has been cleared, when its synchronizer first samples a pulse
    // at the edge on which the pin rises.
    always @(*) begin
        if (started && (CHECK == 0 || CHECK == 3)) begin
            port_force_not_later: assert (cfg_force_n == cfg_force_13 || port_gap || (!cfg_force_n && !cfg_reset_n));
            uplink_force_not_later: assert (up_force_n == up_force_13 || up_gap || (!up_force_n && up_register_reset));
        end
    end

`ifndef RELEASE_13
    // Check that a chain never lets go at the edge that clears a register
    // it still guards, so that force and register never switch together
    wire port_set_before;
    wire up_set_before;

    force_past #(.WIDTH(2)) u_set (
        .d ({!port_registers_clear, up_valid_q}),
        .q ({port_set_before, up_set_before})
    );

    always @(*) begin
        if (started && (CHECK == 0 || CHECK == 4)) begin
            port_chain_held: assert (!(port_gap_before & port_set_before) || !u_clk_rst.cfg_chain_force_n);
            uplink_chain_held: assert (!(up_gap_before & up_set_before) || !u_up_force.force_n);
        end
    end
`endif

    // Check that up_valid stays low until the read sequencer itself has
    // taken the core reset, whichever copy of the pin came first
    always @(*) begin
        if (reader_gap && (CHECK == 0 || CHECK == 5)) begin
            uplink_reader_low: assert (!up_valid);
        end
    end

`ifdef REACH
    // Follow each pulse from a settled state until the next one
    wire episode_start = calm_before & (falls != 3'd0);
    wire [9:0] episode;
    wire [9:0] episode_before;

    // Bits: cfg fell, core fell, both low at once, shortest cfg pulse,
    // shortest core pulse, response held at a port fall, beat held at an
    // uplink fall, frame-buffer gate shut at an uplink fall, synchronizers
    // apart at one edge, copies the whole skew apart
    wire [9:0] episode_now = {
        falls[2],
        falls[1] | falls[0],
        !cfg_rst_n & (!core_rst_n | !up_core_rst_n),
        rises[2] & (cfg_low == 5'd17),
        rises[1] & (core_low == 5'd17) | rises[0] & (up_low == 5'd17),
        port_fall & (u_axil_regs.bvalid_q | u_axil_regs.rvalid_q),
        up_fall & up_valid_q & !up_ready,
        up_fall & !u_clk_rst.u_fb_gate.u_icg.open,
        fb_edge & (u_clk_rst.u_core_sync.stage1 != u_up_rst.stage1),
        copies_differ & (differ_steps == SKEW - 1)
    };

    assign episode = (episode_start ? 10'd0 : episode_before) | (episode_now & {10{started}});

    force_past #(.WIDTH(10)) u_episode (
        .d (episode),
        .q (episode_before)
    );

    wire cfg_fell = episode[9];
    wire core_fell = episode[8];
    wire overlap = episode[7];
    wire cfg_shortest = episode[6];
    wire core_shortest = episode[5];
    wire response_held = episode[4];
    wire beat_held = episode[3];
    wire gate_shut = episode[2];
    wire apart = episode[1];
    wire skewed = episode[0];

    // Reach each kind of pulse through to the clearing edge
    always @(*) begin
        reach_cfg_alone: cover (port_gap_before & port_cleared & cfg_fell & !core_fell & cfg_shortest & response_held);
        reach_core_alone: cover (port_gap_before & port_cleared & core_fell & !cfg_fell & core_shortest & response_held);
        reach_both: cover (port_gap_before & port_cleared & overlap & response_held);
        reach_uplink_held: cover (up_gap_before & up_cleared & core_shortest & beat_held);
        reach_apart: cover (up_gap_before & up_cleared & apart & beat_held);
        reach_skewed: cover (up_gap_before & up_cleared & skewed & core_shortest & beat_held);
        reach_gate_shut: cover (up_gap_before & up_cleared & gate_shut);
        reach_settled_again: cover (calm & core_fell & cfg_fell);
    end

    // Reach the gap in which release 1.3's force would let a held response
    // out, and a difference between the two uplink forces
    always @(*) begin
        reach_port_differs: cover (port_gap & (cfg_force_n != cfg_force_13) & (u_axil_regs.bvalid_q | u_axil_regs.rvalid_q));
        reach_uplink_differs: cover (started & (up_force_n != up_force_13));
    end
`endif

endmodule

// Formal step delay, starting at 0
module force_past #(
    parameter int WIDTH = 1
) (
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    for (genvar i = 0; i < WIDTH; i++) begin : bits
        force_step u_step (
            .d (d[i]),
            .q (q[i])
        );
    end

endmodule
