// Register port and top register file
module axil_regs #(
    parameter TAPS = 11
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         force_n,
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
    output reg  [3:0]   reg_req,
    output reg          reg_we,
    output reg  [6:0]   reg_addr,
    output reg  [31:0]  reg_wdata,
    input  wire [3:0]   reg_ack,
    input  wire [127:0] reg_rdata,
    output wire [3:0]   lane_cfg_on,
    input  wire         win_open,
    input  wire         draining,
    input  wire [7:0]   fill_half,
    input  wire [15:0]  overrun_count,
    output reg          overrun_clear
);

    localparam IDLE   = 3'd0;
    localparam WACC   = 3'd1;
    localparam RACC   = 3'd2;
    localparam WAKE   = 3'd3;
    localparam LANE   = 3'd4;
    localparam WRESP  = 3'd5;
    localparam RRESP  = 3'd6;

    localparam [31:0] BLOCK_ID = 32'h52584645;
    localparam [3:0]  TAPS_FIELD = TAPS;

    reg  [2:0]  state;
    reg         awready_q;
    reg         wready_q;
    reg         arready_q;
    reg         bvalid_q;
    reg         rvalid_q;
    reg         slverr_q;
    reg  [31:0] rdata_q;
    reg  [10:2] addr_q;
    reg  [31:0] wdata_q;
    reg         write_q;
    reg  [31:0] scratch;
    reg  [1:0]  linger;
    reg  [1:0]  linger_lane;

    wire [1:0]  lane = addr_q[10:9];
    wire        lane_ack = reg_ack[lane];
    wire        lane_busy = (state == WAKE) | (state == LANE);
    reg  [31:0] local_data;
    reg         open_late;

    // win_open one cfg_clk cycle late
    always @(posedge clk)
        open_late <= win_open;

    // Unmapped offsets of the top and of a lane's window
    wire        write_unmapped = s_axil_awaddr[11] ? (s_axil_awaddr[8:6] == 3'd0) & (s_axil_awaddr[5:4] != 2'd0)
                                                   : (s_axil_awaddr[10:2] > 9'd4);
    wire        read_unmapped = s_axil_araddr[11] ? (s_axil_araddr[8:6] == 3'd0) & (s_axil_araddr[5:4] != 2'd0)
                                                  : (s_axil_araddr[10:2] > 9'd4);

    // Force the handshakes low in reset

    assign s_axil_awready = awready_q & force_n;
    assign s_axil_wready = wready_q & force_n;
    assign s_axil_arready = arready_q & force_n;
    assign s_axil_bvalid = bvalid_q & force_n;
    assign s_axil_rvalid = rvalid_q & force_n;
    assign s_axil_bresp = {slverr_q & s_axil_bvalid, 1'b0};
    assign s_axil_rresp = {slverr_q & s_axil_rvalid, 1'b0};
    assign s_axil_rdata = rdata_q;

    // Keep a lane's cfg clock running through its access and two cycles more

    assign lane_cfg_on[0] = (lane_busy & (lane == 2'd0)) | ((linger != 2'd0) & (linger_lane == 2'd0));
    assign lane_cfg_on[1] = (lane_busy & (lane == 2'd1)) | ((linger != 2'd0) & (linger_lane == 2'd1));
    assign lane_cfg_on[2] = (lane_busy & (lane == 2'd2)) | ((linger != 2'd0) & (linger_lane == 2'd2));
    assign lane_cfg_on[3] = (lane_busy & (lane == 2'd3)) | ((linger != 2'd0) & (linger_lane == 2'd3));

    // Read the top registers

    always @(*) begin
        case (addr_q[10:2])
            9'd0: local_data = BLOCK_ID;
            9'd1: local_data = {24'd0, 4'd4, TAPS_FIELD};
            9'd2: local_data = {16'd0, fill_half, 6'd0, draining, open_late};
            9'd3: local_data = {16'd0, overrun_count};
            9'd4: local_data = scratch;
            default: local_data = 32'd0;
        endcase
    end

    // Serve one transaction, writes first

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            awready_q <= 1'b0;
            wready_q <= 1'b0;
            arready_q <= 1'b0;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
            slverr_q <= 1'b0;
            rdata_q <= 32'd0;
            addr_q <= 9'd0;
            wdata_q <= 32'd0;
            write_q <= 1'b0;
            reg_req <= 4'd0;
            reg_we <= 1'b0;
            reg_addr <= 7'd0;
            reg_wdata <= 32'd0;
            scratch <= 32'd0;
            overrun_clear <= 1'b0;
            linger <= 2'd0;
            linger_lane <= 2'd0;
        end else begin
            overrun_clear <= 1'b0;
            if (linger != 2'd0)
                linger <= linger - 2'd1;
            case (state)
                IDLE: begin
                    if (s_axil_awvalid & s_axil_wvalid) begin
                        state <= WACC;
                        awready_q <= 1'b1;
                        wready_q <= 1'b1;
                    end else if (s_axil_arvalid) begin
                        state <= RACC;
                        arready_q <= 1'b1;
                    end
                end
                WACC: begin
                    awready_q <= 1'b0;
                    wready_q <= 1'b0;
                    addr_q <= s_axil_awaddr[10:2];
                    wdata_q <= s_axil_wdata;
                    write_q <= 1'b1;
                    slverr_q <= write_unmapped;
                    if (s_axil_awaddr[11]) begin
                        state <= WAKE;
                    end else begin
                        state <= WRESP;
                        bvalid_q <= 1'b1;
                        if (s_axil_awaddr[10:2] == 9'd3)
                            overrun_clear <= 1'b1;
                        if (s_axil_awaddr[10:2] == 9'd4)
                            scratch <= s_axil_wdata;
                    end
                end
                RACC: begin
                    arready_q <= 1'b0;
                    addr_q <= s_axil_araddr[10:2];
                    write_q <= 1'b0;
                    slverr_q <= read_unmapped;
                    state <= s_axil_araddr[11] ? WAKE : RRESP;
                end
                // The lane's cfg gate opens during this cycle
                WAKE: begin
                    state <= LANE;
                    reg_req[lane] <= 1'b1;
                    reg_we <= write_q;
                    reg_addr <= addr_q[8:2];
                    reg_wdata <= wdata_q;
                end
                LANE: begin
                    if (lane_ack) begin
                        reg_req <= 4'd0;
                        linger <= 2'd2;
                        linger_lane <= lane;
                        if (write_q) begin
                            state <= WRESP;
                            bvalid_q <= 1'b1;
                        end else begin
                            state <= RRESP;
                            rvalid_q <= 1'b1;
                            rdata_q <= reg_rdata[32*lane +: 32];
                        end
                    end
                end
                WRESP: begin
                    if (s_axil_bready) begin
                        state <= IDLE;
                        bvalid_q <= 1'b0;
                    end
                end
                RRESP: begin
                    if (!rvalid_q) begin
                        rvalid_q <= 1'b1;
                        rdata_q <= local_data;
                    end else if (s_axil_rready) begin
                        state <= IDLE;
                        rvalid_q <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

endmodule
