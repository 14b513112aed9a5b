// Frame-buffer copy properties
module copy_props (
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

    // A copy that the reader would hold back in its own column
    wire column2_blocked = dut.u_xbar2.copy_active & dut.u_xbar2.slot_valid & dut.u_xbar2.slot_keep
                         & (~dut.u_xbar2.slot_wait | dut.u_xbar2.column_pass[2]) & dut.u_xbar2.reader_here;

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

    // Check that the reader never decides a copy in column 2
    always @(*) begin
        if (started)
            column2_reader_never_decides: assert (!column2_blocked);
    end

endmodule
