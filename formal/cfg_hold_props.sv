// Configuration hold properties
module cfg_hold_props (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         cfg_rst_n,
    input  wire         rx_window,
    input  wire         adc_clk0,
    input  wire         adc_clk1,
    input  wire         adc_clk2,
    input  wire         adc_clk3,
    input  wire [3:0]   adc_rst_n,
    input  wire [383:0] adc_data,
    input  wire [3:0]   adc_sync,
    input  wire         up_ready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    input  wire [31:0]  s_axil_wdata,
    input  wire         s_axil_wvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    input  wire         s_axil_rready
);

    wire         cfg_phase;
    wire [127:0] up_data;
    wire [7:0]   up_half;
    wire         up_valid;
    wire         up_last;
    wire         s_axil_awready;
    wire         s_axil_wready;
    wire [1:0]   s_axil_bresp;
    wire         s_axil_bvalid;
    wire         s_axil_arready;
    wire [31:0]  s_axil_rdata;
    wire [1:0]   s_axil_rresp;
    wire         s_axil_rvalid;
    wire [39:0]  scan_out;

    // Functional mode only
    rxfe_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .cfg_phase      (cfg_phase),
        .rx_window      (rx_window),
        .adc_clk0       (adc_clk0),
        .adc_rst_n0     (adc_rst_n[0]),
        .adc_data0      (adc_data[95:0]),
        .adc_sync0      (adc_sync[0]),
        .adc_clk1       (adc_clk1),
        .adc_rst_n1     (adc_rst_n[1]),
        .adc_data1      (adc_data[191:96]),
        .adc_sync1      (adc_sync[1]),
        .adc_clk2       (adc_clk2),
        .adc_rst_n2     (adc_rst_n[2]),
        .adc_data2      (adc_data[287:192]),
        .adc_sync2      (adc_sync[2]),
        .adc_clk3       (adc_clk3),
        .adc_rst_n3     (adc_rst_n[3]),
        .adc_data3      (adc_data[383:288]),
        .adc_sync3      (adc_sync[3]),
        .up_data        (up_data),
        .up_half        (up_half),
        .up_valid       (up_valid),
        .up_last        (up_last),
        .up_ready       (up_ready),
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
        .scan_clk       (1'b0),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (40'd0),
        .scan_out       (scan_out)
    );

    // Check every property, or only the one that a bad case names
`ifndef ONLY
`define ONLY 0
`endif
    localparam int ONLY = `ONLY;

    wire hold_n = dut.u_clk_rst.cfg_hold_n;
    wire cfg_level = !dut.u_clk_rst.u_div.toggle_n;

    wire [4:0] handshakes = {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid};
    wire [3:0] lane_cfg_reset_n = {dut.u_lane3.u_cfg_rst.stage2, dut.u_lane2.u_cfg_rst.stage2,
                                   dut.u_lane1.u_cfg_rst.stage2, dut.u_lane0.u_cfg_rst.stage2};
    wire [3:0] lane_ack = {dut.u_lane3.reg_ack, dut.u_lane2.reg_ack, dut.u_lane1.reg_ack, dut.u_lane0.reg_ack};

    // Power-up: the core reset is held for the first 8 core edges
    reg [3:0] edges = 4'd0;
    reg       started = 1'b0;

    always @(posedge core_clk) begin
        if (edges != 4'd8)
            edges <= edges + 4'd1;
        started <= (edges == 4'd8);
    end

    always @(*) begin
        if (!started)
            assume (!core_rst_n);
    end

    // Remember each signal as it was before the last core edge
    reg hold_before = 1'b0;
    reg divider_run_before = 1'b0;

    always @(posedge core_clk) begin
        hold_before <= hold_n;
        divider_run_before <= dut.u_clk_rst.divider_run;
    end

    wire hold_rose = started & ~hold_before & hold_n;
    wire hold_fell = started & hold_before & ~hold_n;

    // Judge the rises after the first, once every synchronizer has been
    // clocked through a reset since power-up
    reg warm = 1'b0;

    always @(posedge core_clk) begin
        if (hold_rose)
            warm <= 1'b1;
    end

    // Check the rise: everything it reaches is already forced low, and
    // cfg_clk falls at the same core edge
    always @(*) begin
        if (hold_rose) begin
            if (ONLY == 0 || ONLY == 1)
                rose_handshakes_low: assert (handshakes == 5'd0);
            if (ONLY == 0 || ONLY == 2)
                rose_cfg_reset_held: assert (!dut.u_clk_rst.cfg_reset_n);
            if (ONLY == 0 || ONLY == 5)
                rose_with_cfg_fall: assert (!cfg_level);
        end
    end

    // A lane's acknowledge flop holds its power-up value until its first
    // cfg_clk edge in reset, so the lanes are judged from the second rise
    always @(*) begin
        if (hold_rose & warm) begin
            if (ONLY == 0 || ONLY == 3)
                rose_lane_acks_low: assert (lane_ack == 4'd0);
        end
    end

    // Reach both edges after power-up
    always @(*) begin
        reach_warm_rise: cover (hold_rose & warm);
        reach_fall: cover (hold_fell);
    end

    // Check the fall: only while the divider is stopped by the core reset
    always @(*) begin
        if (hold_fell) begin
            if (ONLY == 0 || ONLY == 4)
                fell_in_core_reset: assert (!divider_run_before);
        end
    end

    // Follow each reset that the top's cfg synchronizer takes, and the lane
    // banks that have taken it since
    wire top_sync_n = dut.u_clk_rst.u_cfg_sync.stage2;
    wire top_reset_n = dut.u_clk_rst.cfg_reset_n;

    reg       sync_before = 1'b1;
    reg       top_reset_before = 1'b0;
    reg [3:0] lanes_taken = 4'h0;

    always @(posedge core_clk) begin
        sync_before <= top_sync_n;
        top_reset_before <= top_reset_n;
        if (sync_before & ~top_sync_n)
            lanes_taken <= ~lane_cfg_reset_n;
        else
            lanes_taken <= lanes_taken | ~lane_cfg_reset_n;
    end

    wire top_released = warm & ~top_reset_before & top_reset_n;

    // Check that the port accepts nothing while a lane bank is in reset, and
    // that the top leaves its cfg reset only after every lane bank has taken
    // the reset and left it
    always @(*) begin
        if (warm) begin
            if (ONLY == 0 || ONLY == 6)
                ready_lanes_running: assert (handshakes[4:2] == 3'd0 || lane_cfg_reset_n == 4'hF);
        end
        if (top_released) begin
            if (ONLY == 0 || ONLY == 7)
                released_lanes_taken: assert (lanes_taken == 4'hF && lane_cfg_reset_n == 4'hF);
        end
    end

    always @(*) begin
        reach_top_release: cover (top_released);
    end

`ifdef LANE_RESET
    // Check that each lane's own cfg reset is still asserted at the rise
    // The lanes take the reset only once their gates have opened, after the
    // rise, so this does not hold. released_lanes_taken is what holds.
    always @(*) begin
        if (hold_rose & warm) begin
            rose_lane_resets_held: assert (lane_cfg_reset_n == 4'd0);
        end
    end
`endif

`ifdef CFG_PHASE
    // Check that the rise meets a rising cfg_clk edge
    always @(*) begin
        if (hold_rose & warm) begin
            rose_with_cfg_clk: assert (cfg_level);
        end
    end
`endif

endmodule
