// Receive lane partition
module rxfe_lane #(
    parameter TAPS = 11
) (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [95:0] adc_data,
    input  wire        adc_sync,
    input  wire        core_clk,
    input  wire        cfg_clk,
    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        core_rst_n,
    input  wire        cfg_rst_n,
    input  wire        win_open,
    input  wire        win_start,
    input  wire        win_stop,
    output wire        win_sync,
    output wire        win_busy,
    output wire        smp_valid,
    output wire [15:0] smp_data0,
    output wire [15:0] smp_data1,
    output wire [5:0]  smp_elem,
    output wire [5:0]  smp_time,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [6:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    wire                   core_root;
    wire                   cfg_root;
    wire                   adc_root;
    wire                   core_reset_n;
    wire                   cfg_reset_n;
    wire                   cfg_force_n;
    wire                   adc_reset_n;

    wire                   clear;
    wire                   read_en;
    wire [2:0]             frame_pos;
    wire                   rd_valid;
    wire [95:0]            rd_data;
    wire                   rd_mark;
    wire                   rd_real;
    wire [3:0]             distance;
    wire                   conv_run;
    wire                   wd_mark;
    wire                   wd_tag;

    wire                   offset_en;
    wire [3:0]             offset_shift;
    wire [3:0]             mu;
    wire [7:1]             adapt_en;
    wire [8*18-1:0]        gain;
    wire [8*12-1:0]        offset;
    wire [8*TAPS*18-1:0]   coef;
    wire                   y_valid;
    wire [15:0]            y0;
    wire [15:0]            y1;
    wire                   dp_busy;

    // Chains are stitched into the netlist, so the outputs stay tied low here
    assign scan_out = 8'd0;

    // Root clock muxes

    clk_mux u_core_mux (
        .clk0    (core_clk),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (core_root)
    );

    clk_mux u_cfg_mux (
        .clk0    (cfg_clk),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (cfg_root)
    );

    clk_mux u_adc_mux (
        .clk0    (adc_clk),
        .clk1    (scan_clk),
        .sel     (scan_mode),
        .clk_out (adc_root)
    );

    // Reset synchronizers

    rst_sync u_core_rst (
        .clk         (core_root),
        .rst_in_n    (core_rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (core_reset_n),
        .rst_force_n ()
    );

    rst_sync u_cfg_rst (
        .clk         (cfg_root),
        .rst_in_n    (cfg_rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (cfg_reset_n),
        .rst_force_n (cfg_force_n)
    );

    rst_sync u_adc_rst (
        .clk         (adc_root),
        .rst_in_n    (adc_rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (adc_reset_n),
        .rst_force_n ()
    );

    // Converter FIFO

    adc_fifo u_fifo (
        .adc_clk   (adc_root),
        .adc_rst_n (adc_reset_n),
        .adc_data  (adc_data),
        .adc_sync  (adc_sync),
        .clk       (core_root),
        .rst_n     (core_reset_n),
        .clear     (clear),
        .read_en   (read_en),
        .frame_pos (frame_pos),
        .rd_valid  (rd_valid),
        .rd_data   (rd_data),
        .rd_mark   (rd_mark),
        .rd_real   (rd_real),
        .distance  (distance),
        .conv_run  (conv_run)
    );

    // Window control

    win_ctl u_win (
        .clk       (core_root),
        .rst_n     (core_reset_n),
        .win_open  (win_open),
        .win_start (win_start),
        .win_stop  (win_stop),
        .rd_valid  (rd_valid),
        .rd_mark   (rd_mark),
        .rd_real   (rd_real),
        .conv_run  (conv_run),
        .dp_busy   (dp_busy),
        .y_valid   (y_valid),
        .clear     (clear),
        .read_en   (read_en),
        .frame_pos (frame_pos),
        .wd_mark   (wd_mark),
        .wd_tag    (wd_tag),
        .win_sync  (win_sync),
        .win_busy  (win_busy)
    );

    // Correction datapath

    lane_dp #(
        .TAPS (TAPS)
    ) u_dp (
        .clk          (core_root),
        .rst_n        (core_reset_n),
        .test_en      (scan_en),
        .clear        (clear),
        .wd_valid     (rd_valid),
        .wd_data      (rd_data),
        .wd_mark      (wd_mark),
        .wd_tag       (wd_tag),
        .wd_real      (rd_real),
        .offset_en    (offset_en),
        .offset_shift (offset_shift),
        .mu           (mu),
        .adapt_en     (adapt_en),
        .gain         (gain),
        .offset       (offset),
        .coef         (coef),
        .y_valid      (y_valid),
        .y0           (y0),
        .y1           (y1),
        .busy         (dp_busy)
    );

    // Channel tags

    chan_tag u_tag (
        .clk       (core_root),
        .rst_n     (core_reset_n),
        .clear     (clear),
        .y_valid   (y_valid),
        .y0        (y0),
        .y1        (y1),
        .smp_valid (smp_valid),
        .smp_data0 (smp_data0),
        .smp_data1 (smp_data1),
        .smp_elem  (smp_elem),
        .smp_time  (smp_time)
    );

    // Register bank

    lane_regs #(
        .TAPS (TAPS)
    ) u_regs (
        .clk          (cfg_root),
        .rst_n        (cfg_reset_n),
        .rst_force_n  (cfg_force_n),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .distance     (distance),
        .conv_run     (conv_run),
        .win_busy     (win_busy),
        .offset       (offset),
        .coef         (coef),
        .offset_en    (offset_en),
        .offset_shift (offset_shift),
        .mu           (mu),
        .adapt_en     (adapt_en),
        .gain         (gain)
    );

endmodule
