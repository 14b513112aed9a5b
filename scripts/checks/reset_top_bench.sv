// Top reset bench

`timescale 1ns/1ps
module reset_top_bench;

    reg         core_clk = 1'b0;
    reg         adc_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         cfg_rst_n = 1'b0;
    reg         adc_rst_n = 1'b0;
    reg         rx_window = 1'b0;
    reg         up_ready = 1'b1;
    reg  [11:0] s_axil_awaddr = 12'd0;
    reg         s_axil_awvalid = 1'b0;
    reg  [31:0] s_axil_wdata = 32'd0;
    reg         s_axil_wvalid = 1'b0;
    reg         s_axil_bready = 1'b1;
    reg  [11:0] s_axil_araddr = 12'd0;
    reg         s_axil_arvalid = 1'b0;
    reg         s_axil_rready = 1'b1;
    wire        cfg_phase;
    wire [127:0] up_data;
    wire [7:0]  up_half;
    wire        up_valid;
    wire        up_last;
    wire        s_axil_awready;
    wire        s_axil_wready;
    wire [1:0]  s_axil_bresp;
    wire        s_axil_bvalid;
    wire        s_axil_arready;
    wire [31:0] s_axil_rdata;
    wire [1:0]  s_axil_rresp;
    wire        s_axil_rvalid;
    wire [39:0] scan_out;
    integer     edges = 0;

    rxfe_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .cfg_phase      (cfg_phase),
        .rx_window      (rx_window),
        .adc_clk0       (adc_clk),
        .adc_rst_n0     (adc_rst_n),
        .adc_data0      (96'd0),
        .adc_sync0      (1'b0),
        .adc_clk1       (adc_clk),
        .adc_rst_n1     (adc_rst_n),
        .adc_data1      (96'd0),
        .adc_sync1      (1'b0),
        .adc_clk2       (adc_clk),
        .adc_rst_n2     (adc_rst_n),
        .adc_data2      (96'd0),
        .adc_sync2      (1'b0),
        .adc_clk3       (adc_clk),
        .adc_rst_n3     (adc_rst_n),
        .adc_data3      (96'd0),
        .adc_sync3      (1'b0),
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

    // Run the core clock
    initial forever begin
        #0.370 core_clk = 1'b1;
        edges = edges + 1;
        #0.370 core_clk = 1'b0;
    end

    // Run the converter clocks
    always #1.481 adc_clk = ~adc_clk;

    // Hold every reset, release them, then reset the cfg domain alone
    initial begin
        $display("SIGNALS up_valid up_last cfg_phase s_axil_awready s_axil_wready s_axil_arready s_axil_bvalid s_axil_rvalid s_axil_bresp s_axil_rresp lane_smp_valid lane_win_sync lane_win_busy lane_reg_ack");
        repeat (32) @(negedge core_clk);
        $display("PHASE running");
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        adc_rst_n = 1'b1;
        repeat (200) @(negedge core_clk);
        $display("PHASE cfg_reset");
        cfg_rst_n = 1'b0;
        repeat (16) @(negedge core_clk);
        $display("PHASE running");
        cfg_rst_n = 1'b1;
        repeat (100) @(negedge core_clk);
        $display("RESET DONE");
        $finish;
    end

    // Sample once the reset has passed its synchronizers
    // The lanes' outputs are read at each lane's ports, all four in one field.
    always @(negedge core_clk) begin
        if (edges >= 16) begin
            $display("SAMPLE %0d %b %b %b %b %b %b %b %b %b %b %b%b%b%b %b%b%b%b %b%b%b%b %b%b%b%b", edges,
                     up_valid, up_last, cfg_phase, s_axil_awready, s_axil_wready, s_axil_arready,
                     s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp,
                     dut.u_lane0.smp_valid, dut.u_lane1.smp_valid, dut.u_lane2.smp_valid, dut.u_lane3.smp_valid,
                     dut.u_lane0.win_sync, dut.u_lane1.win_sync, dut.u_lane2.win_sync, dut.u_lane3.win_sync,
                     dut.u_lane0.win_busy, dut.u_lane1.win_busy, dut.u_lane2.win_busy, dut.u_lane3.win_busy,
                     dut.u_lane0.reg_ack, dut.u_lane1.reg_ack, dut.u_lane2.reg_ack, dut.u_lane3.reg_ack);
        end
    end

endmodule
