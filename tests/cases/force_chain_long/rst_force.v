// Reset force chain, one stage long
module rst_force #(
    parameter STAGES = 2
) (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire force_n
);

    wire clear_n = rst_in_n | scan_mode;

    reg [STAGES:0] chain;

    // Assert at once and let go on the clock, one stage an edge
    // A pulse that the domain's synchronizer takes at a single edge is held
    // after the pin rises by these flops alone, so no output that the force
    // gates can return before the domain's registers have taken the reset.
    // scan_mode holds the chain released in test.
    always @(posedge clk or negedge clear_n) begin
        if (!clear_n)
            chain <= {(STAGES + 1){1'b0}};
        else
            chain <= {chain[STAGES-1:0], 1'b1};
    end

    assign force_n = (chain[STAGES] & rst_in_n) | scan_mode;

endmodule
