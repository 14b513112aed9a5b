// Divide-by-two clock
module clk_div2 (
    input  wire clk,
    input  wire rst_n,
    output wire clk_out
);

    reg toggle;

    always @(posedge clk) begin
        if (!rst_n)
            toggle <= 1'b0;
        else
            toggle <= ~toggle;
    end

    // the divided clock is defined on this buffer's output, not on the flop
    BUFx4_ASAP7_75t_R u_buf (
        .A (toggle),
        .Y (clk_out)
    );

endmodule
