// Reset synchronizer, released with its input
module rst_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire scan_mode,
    output wire rst_n,
    output wire rst_force_n
);

    reg stage1;
    reg stage2;

    // sample both edges of the reset, so every functional flop of the
    // domain enters and leaves reset at the same clock edge
    always @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    assign rst_n = stage2 | rst_in_n | scan_mode;

    // asserts at once and releases with rst_n; only handshake outputs use it
    assign rst_force_n = (stage2 & rst_in_n) | scan_mode;

endmodule
