// Lane register bank
module lane_regs #(
    parameter TAPS = 10
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 rst_force_n,
    input  wire                 reg_req,
    input  wire                 reg_we,
    input  wire [6:0]           reg_addr,
    input  wire [31:0]          reg_wdata,
    output wire                 reg_ack,
    output reg  [31:0]          reg_rdata,
    input  wire [3:0]           distance,
    input  wire                 conv_run,
    input  wire                 win_busy,
    input  wire [8*12-1:0]      offset,
    input  wire [8*TAPS*18-1:0] coef,
    output reg                  offset_en,
    output reg  [3:0]           offset_shift,
    output reg  [3:0]           mu,
    output reg  [7:1]           adapt_en,
    output reg  [8*18-1:0]      gain
);

    localparam [3:0] TAP_COUNT = TAPS;

    // Register word addresses
    localparam [6:0] ADDR_LANE_INFO = 7'd0;
    localparam [6:0] ADDR_CTRL = 7'd1;
    localparam [6:0] ADDR_ADAPT_EN = 7'd2;
    localparam [6:0] ADDR_STATUS = 7'd3;
    localparam ADDR_GAIN = 16;
    localparam ADDR_OFFSET = 24;
    localparam ADDR_COEF = 32;
    localparam COEF_STRIDE = 12;

    reg        ack_q;
    reg [31:0] read_word;

    wire [31:0] word_addr = {25'd0, reg_addr};

    integer p;
    integer j;

    // Serve a request on the cycle it is first seen. The cycle after an
    // acknowledge is skipped because the request is still high in it.
    wire access = reg_req & ~ack_q;

    // Both clocks stop during a core reset, so the acknowledge is cut by
    // the reset's asynchronous assertion rather than by a clock edge.
    assign reg_ack = ack_q & rst_force_n;

    // select the read data
    always @(*) begin
        read_word = 32'd0;
        if (reg_addr == ADDR_LANE_INFO)
            read_word[3:0] = TAP_COUNT;
        if (reg_addr == ADDR_CTRL) begin
            read_word[0] = offset_en;
            read_word[11:8] = offset_shift;
            read_word[19:16] = mu;
        end
        if (reg_addr == ADDR_ADAPT_EN)
            read_word[7:1] = adapt_en;
        if (reg_addr == ADDR_STATUS) begin
            read_word[3:0] = distance;
            read_word[8] = ~conv_run;
            read_word[9] = 1'b0;
        end
        for (p = 0; p < 8; p = p + 1) begin
            if (word_addr == ADDR_GAIN + p)
                read_word = read_word | {{14{gain[18*p+17]}}, gain[18*p +: 18]};
            if (word_addr == ADDR_OFFSET + p)
                read_word = read_word | {{20{offset[12*p+11]}}, offset[12*p +: 12]};
            for (j = 0; j < TAPS; j = j + 1) begin
                if (word_addr == ADDR_COEF + COEF_STRIDE * p + j)
                    read_word = read_word | {{14{coef[(p*TAPS+j)*18+17]}}, coef[(p*TAPS+j)*18 +: 18]};
            end
        end
    end

    // acknowledge, and hold read data until the next read
    always @(posedge clk) begin
        if (!rst_n) begin
            ack_q <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            ack_q <= access;
            if (access & ~reg_we)
                reg_rdata <= read_word;
        end
    end

    // write the control registers
    always @(posedge clk) begin
        if (!rst_n) begin
            offset_en <= 1'b1;
            offset_shift <= 4'd10;
            mu <= 4'd1;
            adapt_en <= 7'd0;
        end else if (access & reg_we) begin
            if (reg_addr == ADDR_CTRL) begin
                offset_en <= reg_wdata[0];
                offset_shift <= reg_wdata[11:8];
                mu <= reg_wdata[19:16];
            end
            if (reg_addr == ADDR_ADAPT_EN)
                adapt_en <= reg_wdata[7:1];
        end
    end

    // write the gains
    always @(posedge clk) begin
        for (p = 0; p < 8; p = p + 1) begin
            if (!rst_n)
                gain[18*p +: 18] <= 18'h10000;
            else if (access & reg_we & (word_addr == ADDR_GAIN + p))
                gain[18*p +: 18] <= reg_wdata[17:0];
        end
    end

endmodule
