// Lane stand-in with an unreset valid

// Every output is reset except smp_valid, whose register only follows
// win_open and so stays unknown until a window opens.
module rxfe_lane (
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
    output reg         win_sync,
    output reg         win_busy,
    output reg         smp_valid,
    output wire [15:0] smp_data0,
    output wire [15:0] smp_data1,
    output wire [5:0]  smp_elem,
    output wire [5:0]  smp_time,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [6:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output wire [31:0] reg_rdata,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            win_sync <= 1'b0;
            win_busy <= 1'b0;
        end else begin
            win_sync <= win_start;
            win_busy <= win_open;
        end
    end

    always @(posedge core_clk) begin
        if (win_open) begin
            smp_valid <= 1'b1;
        end
    end

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            reg_ack <= 1'b0;
        end else begin
            reg_ack <= reg_req;
        end
    end

    assign smp_data0 = 16'd0;
    assign smp_data1 = 16'd0;
    assign smp_elem = 6'd0;
    assign smp_time = 6'd0;
    assign reg_rdata = 32'd0;
    assign scan_out = 8'd0;

endmodule
