// Per-phase gain, flags one stage early
module gain_mul (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         x1_valid,
    input  wire [1:0]   x1_slot,
    input  wire [12:0]  x1_even,
    input  wire [12:0]  x1_odd,
    input  wire [2:0]   x1_flags,
    input  wire [143:0] gain,
    output reg          x2_valid,
    output reg  [1:0]   x2_slot,
    output reg  [15:0]  x2_even,
    output reg  [15:0]  x2_odd,
    output reg  [2:0]   x2_flags,
    output wire         busy
);

    reg          select_valid;
    reg  [1:0]   select_slot;
    reg  [2:0]   select_flags;
    reg  [25:0]  sample;
    reg  [35:0]  factor;
    reg          product_valid;
    reg  [1:0]   product_slot;
    reg  [2:0]   product_flags;
    reg  [97:0]  partial;

    wire [31:0]  scaled;

    // Register the slot's samples with their two gains
    always @(posedge clk) begin
        if (!rst_n || clear)
            select_valid <= 1'b0;
        else
            select_valid <= x1_valid;
    end

    always @(posedge clk) begin
        select_slot <= x1_slot;
        select_flags <= x1_flags;
        sample <= {x1_odd, x1_even};
        factor <= gain[36*x1_slot +: 36];
    end

    // Multiply by the sample's low 7 bits and its high 6 bits apart
    always @(posedge clk) begin
        if (!rst_n || clear)
            product_valid <= 1'b0;
        else
            product_valid <= select_valid;
    end

    always @(posedge clk) begin
        product_slot <= select_slot;
        product_flags <= select_flags;
    end

    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_lane
            wire signed [17:0] g;
            wire        [12:0] x1;
            wire signed [30:0] joined;
            // Only the bits between the rounding point and the sign remain
            /* verilator lint_off UNUSEDSIGNAL */
            wire        [30:0] rounded;
            /* verilator lint_on UNUSEDSIGNAL */

            assign g = factor[18*k +: 18];
            assign x1 = sample[13*k +: 13];

            always @(posedge clk) begin
                partial[49*k +: 25] <= g * $signed({1'b0, x1[6:0]});
                partial[49*k + 25 +: 24] <= g * $signed(x1[12:7]);
            end

            // Join the halves, round and drop 13 fraction bits
            assign joined = $signed({partial[49*k + 25 +: 24], 7'd0}) + $signed({{6{partial[49*k + 24]}}, partial[49*k +: 25]});
            assign rounded = joined + 31'sd4096;

            sat_limit #(
                .IN  (18),
                .OUT (16)
            ) u_limit (
                .value   (rounded[30:13]),
                .limited (scaled[16*k +: 16])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || clear)
            x2_valid <= 1'b0;
        else
            x2_valid <= product_valid;
    end

    always @(posedge clk) begin
        x2_slot <= product_slot;
        x2_flags <= select_flags;
        x2_even <= scaled[15:0];
        x2_odd <= scaled[31:16];
    end

    assign busy = select_valid | product_valid | x2_valid;

endmodule
