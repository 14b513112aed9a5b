// Lane clear and reset properties
module lane_clear_props (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [95:0] adc_data,
    input  wire        adc_sync,
    input  wire        core_clk,
    input  wire        cfg_clk,
    input  wire        scan_clk,
    input  wire        core_rst_n,
    input  wire        cfg_rst_n,
    input  wire        win_open,
    input  wire        win_start,
    input  wire        win_stop,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [6:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire [7:0]  scan_in
);

    wire        win_sync;
    wire        win_busy;
    wire        smp_valid;
    wire [15:0] smp_data0;
    wire [15:0] smp_data1;
    wire [5:0]  smp_elem;
    wire [5:0]  smp_time;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0]  scan_out;

    // Lane as built, in functional mode
    rxfe_lane dut (
        .adc_clk   (adc_clk),
        .adc_rst_n (adc_rst_n),
        .adc_data  (adc_data),
        .adc_sync  (adc_sync),
        .core_clk  (core_clk),
        .cfg_clk   (cfg_clk),
        .scan_clk  (scan_clk),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .core_rst_n(core_rst_n),
        .cfg_rst_n (cfg_rst_n),
        .win_open  (win_open),
        .win_start (win_start),
        .win_stop  (win_stop),
        .win_sync  (win_sync),
        .win_busy  (win_busy),
        .smp_valid (smp_valid),
        .smp_data0 (smp_data0),
        .smp_data1 (smp_data1),
        .smp_elem  (smp_elem),
        .smp_time  (smp_time),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    wire clk = dut.core_root;
    wire rst_n = dut.core_reset_n;
    wire clear = dut.clear;
    wire product_valid = dut.u_dp.u_gain.product_valid;

    // Hold the core reset for the first 4 edges after power-up
    reg [2:0] edges = 3'd0;

    always @(posedge clk) begin
        if (edges != 3'd4)
            edges <= edges + 3'd1;
    end

    always @(*) begin
        if (edges != 3'd4)
            assume (!core_rst_n);
    end

    // Keep the last three samples of the core reset input
    reg [2:0] reset_in_before = 3'd0;

    always @(posedge clk)
        reset_in_before <= {reset_in_before[1:0], !core_rst_n};

    wire reset_recent = !core_rst_n || (reset_in_before != 3'd0);

`ifdef RESET_WIDTH
    // Hold a core reset input low for at least two samples
    always @(*) begin
        if (reset_in_before[0] && !reset_in_before[1])
            assume (!core_rst_n);
    end
`endif

    // Let win_open fall only after a cycle with win_busy low, or in a core
    // reset. The top's synchronizer may resolve one edge apart from the
    // lane's, so a low sample of the reset input allows a fall for four
    // samples. win_open may rise at any edge, also for a single cycle.
    reg open_before = 1'b0;
    reg open_before2 = 1'b0;
    reg busy_before = 1'b0;

    always @(posedge clk) begin
        open_before <= win_open;
        open_before2 <= open_before;
        busy_before <= win_busy;
    end

`ifndef FREE_FALL
    always @(*) begin
        if (open_before && !win_open)
            assume (!busy_before || reset_recent);
    end
`endif

    // Judge from the first edge at which the power-up reset reaches the
    // flops. Before it the lane holds power-up values.
    reg judged = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            judged <= 1'b1;
    end

    // Track the reset at the last two edges, and whether a clear has been
    // seen since the last reset
    reg reset_before = 1'b0;
    reg reset_before2 = 1'b0;
    reg clear_pending = 1'b0;

    always @(posedge clk) begin
        reset_before <= !rst_n;
        reset_before2 <= reset_before;
        if (!rst_n)
            clear_pending <= 1'b1;
        else if (clear)
            clear_pending <= 1'b0;
    end

    // Follow x2_valid as it would be without its reset and clear. No
    // register of the lane ahead of it reads x2_valid, so this is the value
    // that the gain stage would give with that term removed.
    reg x2_valid_unreset;

    always @(posedge clk)
        x2_valid_unreset <= product_valid;

    wire first_reset_before = reset_before && !reset_before2;

    // Count the samples in which the window is closed, the lane idle and no
    // reset near, as before the top stops the lane's clock
    reg [2:0] quiet_run = 3'd0;

    always @(posedge clk) begin
        if (win_open || win_busy || reset_recent)
            quiet_run <= 3'd0;
        else if (quiet_run != 3'd5)
            quiet_run <= quiet_run + 3'd1;
    end

    // Check one property alone when ONLY names it
`ifndef ONLY
`define ONLY 0
`endif
    localparam int ONLY = `ONLY;

    wire gain_idle = !dut.u_dp.u_gain.select_valid && !product_valid && !dut.u_dp.u_gain.x2_valid;
    wire offset_idle = !dut.u_dp.u_offset.active && !dut.u_dp.u_offset.x1_valid;

    always @(*) begin
        if (judged) begin
            // Check that outside reset the clear never meets a product in
            // the gain stage. At a reset edge the reset decides.
            if (ONLY == 0 || ONLY == 1)
                clear_product_idle: assert (!rst_n || !clear || !product_valid);

            // Check that a product can meet only the first edge of a reset
            if (ONLY == 0 || ONLY == 2)
                reset_second_product_idle: assert (rst_n || !reset_before || !product_valid);

            // Check that from a reset until its clear no word is read or in
            // flight
            if (ONLY == 0 || ONLY == 3)
                reset_until_clear_idle: assert (!clear_pending || (!dut.read_en && !dut.rd_valid && offset_idle && gain_idle));

            // Check that win_busy rises only after an edge that saw win_open
            // rise, so the top's check of win_busy holds until win_open falls
            if (ONLY == 0 || ONLY == 4)
                busy_rises_at_open: assert (!win_busy || busy_before || (open_before && (!open_before2 || reset_before2)));

            // Check that no word is read or in flight once the window has
            // been closed and the lane idle for 5 samples
            if (ONLY == 0 || ONLY == 5)
                quiet_idle: assert ((quiet_run != 3'd5) || (!dut.read_en && !dut.rd_valid && !dut.dp_busy));

            // Check that x2_valid without its reset and clear differs only
            // after the first edge of a reset
            if (ONLY == 0 || ONLY == 6)
                unreset_same: assert (first_reset_before || (x2_valid_unreset == dut.u_dp.u_gain.x2_valid));
        end
`ifdef RESET_WIDTH
        // Check that where it differs, the lane is still in reset
        if ((ONLY == 0 || ONLY == 7) && edges == 3'd4)
            unreset_in_reset: assert (!rst_n || (x2_valid_unreset == dut.u_dp.u_gain.x2_valid));

        // Check that the synchronized reset, once asserted, lasts at least
        // two edges. The synchronizer's power-up value can give one spurious
        // reset edge, so this is judged once the power-up reset has passed
        // both stages.
        if ((ONLY == 0 || ONLY == 8) && edges == 3'd4)
            reset_two_edges: assert (!rst_n || !reset_before || reset_before2);
`endif
    end

`ifdef REACH
    // Reach the cases that the proof covers
    reg product_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            product_seen <= 1'b0;
        else if (product_valid)
            product_seen <= 1'b1;
    end

    always @(*) begin
        if (edges == 3'd4 && rst_n) begin
            reach_clear_after_products: cover (clear && product_seen);
            reach_open_pulse: cover (clear && !win_open);
        end
        if (edges == 3'd4) begin
            reach_reset_product: cover (!rst_n && !reset_before && product_valid);
            reach_unreset_differs: cover (x2_valid_unreset != dut.u_dp.u_gain.x2_valid);
        end
    end
`endif

endmodule
