// Two-stage product
module split_product #(
    parameter WIDTH = 18
) (
    input  wire              clk,
    input  wire [WIDTH-1:0]  factor,
    input  wire [15:0]       sample,
    output wire [WIDTH+15:0] product
);

    reg signed [WIDTH+7:0] low;
    reg signed [WIDTH+7:0] high;

    // Multiply by each byte of the sample, low byte unsigned
    always @(posedge clk) begin
        low <= $signed(factor) * $signed({1'b0, sample[7:0]});
        high <= $signed(factor) * $signed(sample[15:8]);
    end

    // Join the halves, left to the adder tree that follows
    assign product = {high, 8'd0} + {{8{low[WIDTH+7]}}, low};

endmodule
