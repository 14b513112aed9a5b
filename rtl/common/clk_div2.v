// Divide-by-two clock
module clk_div2 (
    input  wire clk,
    input  wire rst_n,
    output wire clk_out
);

    // The flop holds the inverse of the divided clock, so that a flop with
    // only an inverting output drives the clock buffer without an inverter
    // between them. Its reset value is the inverse of the clock's, which
    // stays low in reset and rises on the first edge after it.
    reg toggle_n;

    always @(posedge clk) begin
        if (!rst_n)
            toggle_n <= 1'b1;
        else
            toggle_n <= ~toggle_n;
    end

    // the divided clock is defined on this buffer's output, not on the flop
    BUFx4_ASAP7_75t_R u_buf (
        .A (~toggle_n),
        .Y (clk_out)
    );

endmodule
