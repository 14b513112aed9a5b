// Lane reset bench

`timescale 1ns/1ps
module reset_lane_bench;

    reg        core_clk = 1'b0;
    reg        cfg_clk = 1'b0;
    reg        adc_clk = 1'b0;
    reg        core_rst_n = 1'b0;
    reg        cfg_rst_n = 1'b0;
    reg        adc_rst_n = 1'b0;
    reg [95:0] adc_data = 96'd0;
    reg        adc_sync = 1'b0;
    reg        win_open = 1'b0;
    reg        win_start = 1'b0;
    reg        win_stop = 1'b0;
    reg        reg_req = 1'b0;
    reg        reg_we = 1'b0;
    reg [6:0]  reg_addr = 7'd0;
    reg [31:0] reg_wdata = 32'd0;
    reg [7:0]  scan_in = 8'd0;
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
    integer     edges = 0;

    rxfe_lane dut (
        .adc_clk    (adc_clk),
        .adc_rst_n  (adc_rst_n),
        .adc_data   (adc_data),
        .adc_sync   (adc_sync),
        .core_clk   (core_clk),
        .cfg_clk    (cfg_clk),
        .scan_clk   (1'b0),
        .scan_en    (1'b0),
        .scan_mode  (1'b0),
        .core_rst_n (core_rst_n),
        .cfg_rst_n  (cfg_rst_n),
        .win_open   (win_open),
        .win_start  (win_start),
        .win_stop   (win_stop),
        .win_sync   (win_sync),
        .win_busy   (win_busy),
        .smp_valid  (smp_valid),
        .smp_data0  (smp_data0),
        .smp_data1  (smp_data1),
        .smp_elem   (smp_elem),
        .smp_time   (smp_time),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Run the core clock, and cfg_clk at half its rate in phase with it
    initial forever begin
        #0.370 core_clk = 1'b1;
        cfg_clk = ~cfg_clk;
        edges = edges + 1;
        #0.370 core_clk = 1'b0;
    end

    // Run the converter clock
    always #1.481 adc_clk = ~adc_clk;

    // Hold every reset, release them, then reset the cfg domain alone
    initial begin
        $display("SIGNALS smp_valid win_sync win_busy reg_ack");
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
    always @(negedge core_clk) begin
        if (edges >= 16) begin
            $display("SAMPLE %0d %b %b %b %b", edges, smp_valid, win_sync, win_busy, reg_ack);
        end
    end

endmodule
