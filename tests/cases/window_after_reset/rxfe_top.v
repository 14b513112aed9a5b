// Receive front-end top, window controller on the top's core reset
module rxfe_top #(
    parameter TAPS = 11
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         cfg_rst_n,
    output wire         cfg_phase,
    input  wire         rx_window,
    input  wire         adc_clk0,
    input  wire         adc_rst_n0,
    input  wire [95:0]  adc_data0,
    input  wire         adc_sync0,
    input  wire         adc_clk1,
    input  wire         adc_rst_n1,
    input  wire [95:0]  adc_data1,
    input  wire         adc_sync1,
    input  wire         adc_clk2,
    input  wire         adc_rst_n2,
    input  wire [95:0]  adc_data2,
    input  wire         adc_sync2,
    input  wire         adc_clk3,
    input  wire         adc_rst_n3,
    input  wire [95:0]  adc_data3,
    input  wire         adc_sync3,
    output wire [127:0] up_data,
    output wire [7:0]   up_half,
    output wire         up_valid,
    output wire         up_last,
    input  wire         up_ready,
    input  wire [11:0]  s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [11:0]  s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [39:0]  scan_in,
    output wire [39:0]  scan_out
);

    // Clocks and resets
    wire          core_root;
    wire          cfg_root;
    wire [3:0]    lane_core_clk;
    wire [3:0]    lane_cfg_clk;
    wire          fb_clk;
    wire          core_reset_n;
    wire          cfg_reset_n;
    wire          cfg_force_n;
    wire          up_force_n;
    wire          up_reset_unused;
    wire          up_valid_q;
    wire          lane_cfg_rst_n;
    wire          lane_core_rst_n;
    wire          win_reset_n;
    wire [3:0]    lane_core_on;
    wire          fb_on;
    wire [3:0]    lane_cfg_on;

    // Window
    wire          win_open;
    wire          win_start;
    wire          win_stop;
    wire [3:0]    win_sync;
    wire [3:0]    win_busy;
    wire          fb_clear;
    wire          fb_busy;
    wire          stop_seen;
    wire [7:0]    last_half;
    wire          draining;
    wire [15:0]   overrun_count;
    wire          overrun_clear;
    wire          discard;
    wire [7:0]    fill_half;

    // Lane samples
    wire [3:0]    smp_valid;
    wire [63:0]   smp_data0;
    wire [63:0]   smp_data1;
    wire [23:0]   smp_elem;
    wire [23:0]   smp_time;

    // Register bus
    wire [3:0]    reg_req;
    wire          reg_we;
    wire [6:0]    reg_addr;
    wire [31:0]   reg_wdata;
    wire [3:0]    reg_ack;
    wire [127:0]  reg_rdata;

    // Corner-turn buffers
    wire [3:0]    ct_wen;
    wire [23:0]   ct_waddr;
    wire [255:0]  ct_wdata;
    wire [255:0]  ct_wmask;
    wire [3:0]    ct_ren;
    wire [23:0]   ct_raddr;
    wire [255:0]  ct_rdata;

    // Frame banks and reader
    wire [1:0]    entry_valid;
    wire [1:0]    entry_keep;
    wire [1:0]    entry_slot;
    wire [1:0]    entry_wait;
    wire [3:0]    column_pass;
    wire          plan_valid;
    wire [1:0]    plan_column;
    wire          plan_slot;
    wire [7:0]    plan_addr;
    wire [15:0]   bank_ce;
    wire [15:0]   bank_we;
    wire [127:0]  bank_addr;
    wire [255:0]  bank_wdata;
    wire [1023:0] bank_rdata;
    wire [511:0]  column_beat;
    wire [3:0]    column_done;
    wire [3:0]    column_parity;
    wire [3:0]    column_active;

    // Chains are stitched into the netlist, so the top's own outputs stay low here
    assign scan_out[7:0] = 8'd0;

    // Clock unit

    clk_rst u_clk_rst (
        .core_clk       (core_clk),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .lane_core_on   (lane_core_on),
        .fb_on          (fb_on),
        .lane_cfg_on    (lane_cfg_on),
        .core_root      (core_root),
        .cfg_root       (cfg_root),
        .lane_core_clk  (lane_core_clk),
        .lane_cfg_clk   (lane_cfg_clk),
        .fb_clk         (fb_clk),
        .core_reset_n   (core_reset_n),
        .cfg_reset_n    (cfg_reset_n),
        .cfg_force_n    (cfg_force_n),
        .lane_cfg_rst_n (lane_cfg_rst_n),
        .lane_core_rst_n (lane_core_rst_n),
        .win_reset_n     (win_reset_n),
        .cfg_phase      (cfg_phase)
    );

    // Window control

    win_ctrl u_win_ctrl (
        .clk           (core_root),
        .rst_n         (core_reset_n),
        .rx_window     (rx_window),
        .win_sync      (win_sync),
        .win_busy      (win_busy),
        .fb_busy       (fb_busy),
        .discard       (discard),
        .overrun_clear (overrun_clear),
        .win_open      (win_open),
        .win_start     (win_start),
        .win_stop      (win_stop),
        .lane_core_on  (lane_core_on),
        .fb_on         (fb_on),
        .fb_clear      (fb_clear),
        .stop_seen     (stop_seen),
        .last_half     (last_half),
        .draining      (draining),
        .overrun_count (overrun_count)
    );

    // Register port

    axil_regs #(
        .TAPS (TAPS)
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

    // Lane partitions

    rxfe_lane u_lane0 (
        .adc_clk    (adc_clk0),
        .adc_rst_n  (adc_rst_n0),
        .adc_data   (adc_data0),
        .adc_sync   (adc_sync0),
        .core_clk   (lane_core_clk[0]),
        .cfg_clk    (lane_cfg_clk[0]),
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .core_rst_n (lane_core_rst_n),
        .cfg_rst_n  (lane_cfg_rst_n),
        .win_open   (win_open),
        .win_start  (win_start),
        .win_stop   (win_stop),
        .win_sync   (win_sync[0]),
        .win_busy   (win_busy[0]),
        .smp_valid  (smp_valid[0]),
        .smp_data0  (smp_data0[15:0]),
        .smp_data1  (smp_data1[15:0]),
        .smp_elem   (smp_elem[5:0]),
        .smp_time   (smp_time[5:0]),
        .reg_req    (reg_req[0]),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack[0]),
        .reg_rdata  (reg_rdata[31:0]),
        .scan_in    (scan_in[15:8]),
        .scan_out   (scan_out[15:8])
    );

    rxfe_lane u_lane1 (
        .adc_clk    (adc_clk1),
        .adc_rst_n  (adc_rst_n1),
        .adc_data   (adc_data1),
        .adc_sync   (adc_sync1),
        .core_clk   (lane_core_clk[1]),
        .cfg_clk    (lane_cfg_clk[1]),
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .core_rst_n (lane_core_rst_n),
        .cfg_rst_n  (lane_cfg_rst_n),
        .win_open   (win_open),
        .win_start  (win_start),
        .win_stop   (win_stop),
        .win_sync   (win_sync[1]),
        .win_busy   (win_busy[1]),
        .smp_valid  (smp_valid[1]),
        .smp_data0  (smp_data0[31:16]),
        .smp_data1  (smp_data1[31:16]),
        .smp_elem   (smp_elem[11:6]),
        .smp_time   (smp_time[11:6]),
        .reg_req    (reg_req[1]),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack[1]),
        .reg_rdata  (reg_rdata[63:32]),
        .scan_in    (scan_in[23:16]),
        .scan_out   (scan_out[23:16])
    );

    rxfe_lane u_lane2 (
        .adc_clk    (adc_clk2),
        .adc_rst_n  (adc_rst_n2),
        .adc_data   (adc_data2),
        .adc_sync   (adc_sync2),
        .core_clk   (lane_core_clk[2]),
        .cfg_clk    (lane_cfg_clk[2]),
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .core_rst_n (lane_core_rst_n),
        .cfg_rst_n  (lane_cfg_rst_n),
        .win_open   (win_open),
        .win_start  (win_start),
        .win_stop   (win_stop),
        .win_sync   (win_sync[2]),
        .win_busy   (win_busy[2]),
        .smp_valid  (smp_valid[2]),
        .smp_data0  (smp_data0[47:32]),
        .smp_data1  (smp_data1[47:32]),
        .smp_elem   (smp_elem[17:12]),
        .smp_time   (smp_time[17:12]),
        .reg_req    (reg_req[2]),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack[2]),
        .reg_rdata  (reg_rdata[95:64]),
        .scan_in    (scan_in[31:24]),
        .scan_out   (scan_out[31:24])
    );

    rxfe_lane u_lane3 (
        .adc_clk    (adc_clk3),
        .adc_rst_n  (adc_rst_n3),
        .adc_data   (adc_data3),
        .adc_sync   (adc_sync3),
        .core_clk   (lane_core_clk[3]),
        .cfg_clk    (lane_cfg_clk[3]),
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .core_rst_n (lane_core_rst_n),
        .cfg_rst_n  (lane_cfg_rst_n),
        .win_open   (win_open),
        .win_start  (win_start),
        .win_stop   (win_stop),
        .win_sync   (win_sync[3]),
        .win_busy   (win_busy[3]),
        .smp_valid  (smp_valid[3]),
        .smp_data0  (smp_data0[63:48]),
        .smp_data1  (smp_data1[63:48]),
        .smp_elem   (smp_elem[23:18]),
        .smp_time   (smp_time[23:18]),
        .reg_req    (reg_req[3]),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack[3]),
        .reg_rdata  (reg_rdata[127:96]),
        .scan_in    (scan_in[39:32]),
        .scan_out   (scan_out[39:32])
    );

    // Corner-turn buffers

    ctram_64x64 u_ctram0 (
        .wclk  (lane_core_clk[0]),
        .wen   (ct_wen[0]),
        .waddr (ct_waddr[5:0]),
        .wdata (ct_wdata[63:0]),
        .wmask (ct_wmask[63:0]),
        .rclk  (fb_clk),
        .ren   (ct_ren[0]),
        .raddr (ct_raddr[5:0]),
        .rdata (ct_rdata[63:0])
    );

    ctram_64x64 u_ctram1 (
        .wclk  (lane_core_clk[1]),
        .wen   (ct_wen[1]),
        .waddr (ct_waddr[11:6]),
        .wdata (ct_wdata[127:64]),
        .wmask (ct_wmask[127:64]),
        .rclk  (fb_clk),
        .ren   (ct_ren[1]),
        .raddr (ct_raddr[11:6]),
        .rdata (ct_rdata[127:64])
    );

    ctram_64x64 u_ctram2 (
        .wclk  (lane_core_clk[2]),
        .wen   (ct_wen[2]),
        .waddr (ct_waddr[17:12]),
        .wdata (ct_wdata[191:128]),
        .wmask (ct_wmask[191:128]),
        .rclk  (fb_clk),
        .ren   (ct_ren[2]),
        .raddr (ct_raddr[17:12]),
        .rdata (ct_rdata[191:128])
    );

    ctram_64x64 u_ctram3 (
        .wclk  (lane_core_clk[3]),
        .wen   (ct_wen[3]),
        .waddr (ct_waddr[23:18]),
        .wdata (ct_wdata[255:192]),
        .wmask (ct_wmask[255:192]),
        .rclk  (fb_clk),
        .ren   (ct_ren[3]),
        .raddr (ct_raddr[23:18]),
        .rdata (ct_rdata[255:192])
    );

    // Column slices

    fb_xbar #(
        .COLUMN (0)
    ) u_xbar0 (
        .lane_clk      (lane_core_clk[0]),
        .fb_clk        (fb_clk),
        .rst_n         (core_reset_n),
        .clear         (fb_clear),
        .smp_valid     (smp_valid[0]),
        .smp_data0     (smp_data0[15:0]),
        .smp_data1     (smp_data1[15:0]),
        .smp_elem      (smp_elem[5:0]),
        .smp_time      (smp_time[5:0]),
        .ct_wen        (ct_wen[0]),
        .ct_waddr      (ct_waddr[5:0]),
        .ct_wdata      (ct_wdata[63:0]),
        .ct_wmask      (ct_wmask[63:0]),
        .ct_ren        (ct_ren[0]),
        .ct_raddr      (ct_raddr[5:0]),
        .ct_rdata      (ct_rdata[63:0]),
        .entry_valid   (entry_valid),
        .entry_keep    (entry_keep),
        .entry_slot    (entry_slot),
        .entry_wait    (entry_wait),
        .column_pass   (column_pass),
        .plan_valid    (plan_valid),
        .plan_column   (plan_column),
        .plan_slot     (plan_slot),
        .plan_addr     (plan_addr),
        .bank_ce       (bank_ce[3:0]),
        .bank_we       (bank_we[3:0]),
        .bank_addr     (bank_addr[31:0]),
        .bank_wdata    (bank_wdata[63:0]),
        .bank_rdata    (bank_rdata[255:0]),
        .beat          (column_beat[127:0]),
        .done          (column_done[0]),
        .done_parity   (column_parity[0]),
        .active        (column_active[0])
    );

    fb_xbar #(
        .COLUMN (1)
    ) u_xbar1 (
        .lane_clk      (lane_core_clk[1]),
        .fb_clk        (fb_clk),
        .rst_n         (core_reset_n),
        .clear         (fb_clear),
        .smp_valid     (smp_valid[1]),
        .smp_data0     (smp_data0[31:16]),
        .smp_data1     (smp_data1[31:16]),
        .smp_elem      (smp_elem[11:6]),
        .smp_time      (smp_time[11:6]),
        .ct_wen        (ct_wen[1]),
        .ct_waddr      (ct_waddr[11:6]),
        .ct_wdata      (ct_wdata[127:64]),
        .ct_wmask      (ct_wmask[127:64]),
        .ct_ren        (ct_ren[1]),
        .ct_raddr      (ct_raddr[11:6]),
        .ct_rdata      (ct_rdata[127:64]),
        .entry_valid   (entry_valid),
        .entry_keep    (entry_keep),
        .entry_slot    (entry_slot),
        .entry_wait    (entry_wait),
        .column_pass   (column_pass),
        .plan_valid    (plan_valid),
        .plan_column   (plan_column),
        .plan_slot     (plan_slot),
        .plan_addr     (plan_addr),
        .bank_ce       (bank_ce[7:4]),
        .bank_we       (bank_we[7:4]),
        .bank_addr     (bank_addr[63:32]),
        .bank_wdata    (bank_wdata[127:64]),
        .bank_rdata    (bank_rdata[511:256]),
        .beat          (column_beat[255:128]),
        .done          (column_done[1]),
        .done_parity   (column_parity[1]),
        .active        (column_active[1])
    );

    fb_xbar #(
        .COLUMN (2)
    ) u_xbar2 (
        .lane_clk      (lane_core_clk[2]),
        .fb_clk        (fb_clk),
        .rst_n         (core_reset_n),
        .clear         (fb_clear),
        .smp_valid     (smp_valid[2]),
        .smp_data0     (smp_data0[47:32]),
        .smp_data1     (smp_data1[47:32]),
        .smp_elem      (smp_elem[17:12]),
        .smp_time      (smp_time[17:12]),
        .ct_wen        (ct_wen[2]),
        .ct_waddr      (ct_waddr[17:12]),
        .ct_wdata      (ct_wdata[191:128]),
        .ct_wmask      (ct_wmask[191:128]),
        .ct_ren        (ct_ren[2]),
        .ct_raddr      (ct_raddr[17:12]),
        .ct_rdata      (ct_rdata[191:128]),
        .entry_valid   (entry_valid),
        .entry_keep    (entry_keep),
        .entry_slot    (entry_slot),
        .entry_wait    (entry_wait),
        .column_pass   (column_pass),
        .plan_valid    (plan_valid),
        .plan_column   (plan_column),
        .plan_slot     (plan_slot),
        .plan_addr     (plan_addr),
        .bank_ce       (bank_ce[11:8]),
        .bank_we       (bank_we[11:8]),
        .bank_addr     (bank_addr[95:64]),
        .bank_wdata    (bank_wdata[191:128]),
        .bank_rdata    (bank_rdata[767:512]),
        .beat          (column_beat[383:256]),
        .done          (column_done[2]),
        .done_parity   (column_parity[2]),
        .active        (column_active[2])
    );

    fb_xbar #(
        .COLUMN (3)
    ) u_xbar3 (
        .lane_clk      (lane_core_clk[3]),
        .fb_clk        (fb_clk),
        .rst_n         (core_reset_n),
        .clear         (fb_clear),
        .smp_valid     (smp_valid[3]),
        .smp_data0     (smp_data0[63:48]),
        .smp_data1     (smp_data1[63:48]),
        .smp_elem      (smp_elem[23:18]),
        .smp_time      (smp_time[23:18]),
        .ct_wen        (ct_wen[3]),
        .ct_waddr      (ct_waddr[23:18]),
        .ct_wdata      (ct_wdata[255:192]),
        .ct_wmask      (ct_wmask[255:192]),
        .ct_ren        (ct_ren[3]),
        .ct_raddr      (ct_raddr[23:18]),
        .ct_rdata      (ct_rdata[255:192]),
        .entry_valid   (entry_valid),
        .entry_keep    (entry_keep),
        .entry_slot    (entry_slot),
        .entry_wait    (entry_wait),
        .column_pass   (column_pass),
        .plan_valid    (plan_valid),
        .plan_column   (plan_column),
        .plan_slot     (plan_slot),
        .plan_addr     (plan_addr),
        .bank_ce       (bank_ce[15:12]),
        .bank_we       (bank_we[15:12]),
        .bank_addr     (bank_addr[127:96]),
        .bank_wdata    (bank_wdata[255:192]),
        .bank_rdata    (bank_rdata[1023:768]),
        .beat          (column_beat[511:384]),
        .done          (column_done[3]),
        .done_parity   (column_parity[3]),
        .active        (column_active[3])
    );

    // Frame banks, bank 4k+2s+b in column k, slot s

    fbank_256x64 u_fbank0 (
        .clk   (fb_clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[7:0]),
        .wdata (bank_wdata[63:0]),
        .rdata (bank_rdata[63:0])
    );

    fbank_256x64 u_fbank1 (
        .clk   (fb_clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[15:8]),
        .wdata (bank_wdata[63:0]),
        .rdata (bank_rdata[127:64])
    );

    fbank_256x64 u_fbank2 (
        .clk   (fb_clk),
        .ce    (bank_ce[2]),
        .we    (bank_we[2]),
        .addr  (bank_addr[23:16]),
        .wdata (bank_wdata[63:0]),
        .rdata (bank_rdata[191:128])
    );

    fbank_256x64 u_fbank3 (
        .clk   (fb_clk),
        .ce    (bank_ce[3]),
        .we    (bank_we[3]),
        .addr  (bank_addr[31:24]),
        .wdata (bank_wdata[63:0]),
        .rdata (bank_rdata[255:192])
    );

    fbank_256x64 u_fbank4 (
        .clk   (fb_clk),
        .ce    (bank_ce[4]),
        .we    (bank_we[4]),
        .addr  (bank_addr[39:32]),
        .wdata (bank_wdata[127:64]),
        .rdata (bank_rdata[319:256])
    );

    fbank_256x64 u_fbank5 (
        .clk   (fb_clk),
        .ce    (bank_ce[5]),
        .we    (bank_we[5]),
        .addr  (bank_addr[47:40]),
        .wdata (bank_wdata[127:64]),
        .rdata (bank_rdata[383:320])
    );

    fbank_256x64 u_fbank6 (
        .clk   (fb_clk),
        .ce    (bank_ce[6]),
        .we    (bank_we[6]),
        .addr  (bank_addr[55:48]),
        .wdata (bank_wdata[127:64]),
        .rdata (bank_rdata[447:384])
    );

    fbank_256x64 u_fbank7 (
        .clk   (fb_clk),
        .ce    (bank_ce[7]),
        .we    (bank_we[7]),
        .addr  (bank_addr[63:56]),
        .wdata (bank_wdata[127:64]),
        .rdata (bank_rdata[511:448])
    );

    fbank_256x64 u_fbank8 (
        .clk   (fb_clk),
        .ce    (bank_ce[8]),
        .we    (bank_we[8]),
        .addr  (bank_addr[71:64]),
        .wdata (bank_wdata[191:128]),
        .rdata (bank_rdata[575:512])
    );

    fbank_256x64 u_fbank9 (
        .clk   (fb_clk),
        .ce    (bank_ce[9]),
        .we    (bank_we[9]),
        .addr  (bank_addr[79:72]),
        .wdata (bank_wdata[191:128]),
        .rdata (bank_rdata[639:576])
    );

    fbank_256x64 u_fbank10 (
        .clk   (fb_clk),
        .ce    (bank_ce[10]),
        .we    (bank_we[10]),
        .addr  (bank_addr[87:80]),
        .wdata (bank_wdata[191:128]),
        .rdata (bank_rdata[703:640])
    );

    fbank_256x64 u_fbank11 (
        .clk   (fb_clk),
        .ce    (bank_ce[11]),
        .we    (bank_we[11]),
        .addr  (bank_addr[95:88]),
        .wdata (bank_wdata[191:128]),
        .rdata (bank_rdata[767:704])
    );

    fbank_256x64 u_fbank12 (
        .clk   (fb_clk),
        .ce    (bank_ce[12]),
        .we    (bank_we[12]),
        .addr  (bank_addr[103:96]),
        .wdata (bank_wdata[255:192]),
        .rdata (bank_rdata[831:768])
    );

    fbank_256x64 u_fbank13 (
        .clk   (fb_clk),
        .ce    (bank_ce[13]),
        .we    (bank_we[13]),
        .addr  (bank_addr[111:104]),
        .wdata (bank_wdata[255:192]),
        .rdata (bank_rdata[895:832])
    );

    fbank_256x64 u_fbank14 (
        .clk   (fb_clk),
        .ce    (bank_ce[14]),
        .we    (bank_we[14]),
        .addr  (bank_addr[119:112]),
        .wdata (bank_wdata[255:192]),
        .rdata (bank_rdata[959:896])
    );

    fbank_256x64 u_fbank15 (
        .clk   (fb_clk),
        .ce    (bank_ce[15]),
        .we    (bank_we[15]),
        .addr  (bank_addr[127:120]),
        .wdata (bank_wdata[255:192]),
        .rdata (bank_rdata[1023:960])
    );

    // Read sequencer

    // Drop the uplink valid as soon as the core reset is asserted, so that
    // no beat can be taken while the reader is in reset. The synchronizer
    // sits by the uplink registers, away from the clock unit.
    rst_sync u_up_rst (
        .clk         (fb_clk),
        .rst_in_n    (core_rst_n),
        .scan_mode   (scan_mode),
        .rst_n       (up_reset_unused),
        .rst_force_n (up_force_n)
    );

    assign up_valid = up_valid_q & up_force_n;

    fb_rdseq u_rdseq (
        .clk           (fb_clk),
        .rst_n         (core_reset_n),
        .clear         (fb_clear),
        .stop_seen     (stop_seen),
        .last_half     (last_half),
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
        .fill_half     (fill_half),
        .busy          (fb_busy),
        .up_data       (up_data),
        .up_half       (up_half),
        .up_valid      (up_valid_q),
        .up_last       (up_last),
        .up_ready      (up_ready)
    );

endmodule
