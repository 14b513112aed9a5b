// Delayed-LMS coefficient update
module dlms #(
    parameter TAPS = 10
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 clear,
    input  wire [3:0]           mu,
    input  wire [7:1]           adapt_en,
    input  wire [2:0]           issue_phase,
    input  wire [15:0]          reference_a,
    input  wire [15:0]          reference_b,
    input  wire [16*TAPS-1:0]   window_a,
    input  wire                 y_valid,
    input  wire [2:0]           y_phase,
    input  wire                 y_update,
    input  wire [15:0]          y_a,
    input  wire [8*18*TAPS-1:0] coef,
    output wire [7:0]           write_en,
    output wire [18*TAPS-1:0]   write_row,
    output wire                 busy
);

    localparam ROW = 18 * TAPS;

    reg  [15:0]         desired [1:4];
    reg  [16*TAPS-1:0]  window_delay [1:5];
    reg                 error_valid;
    reg  [2:0]          error_phase;
    reg  signed [15:0]  error;
    reg                 product_valid;
    reg  [2:0]          product_phase;
    reg                 step_valid;
    reg  [2:0]          step_phase;
    reg  [16*TAPS-1:0]  step;

    // The blend's three fraction bits are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [18:0]  blend;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        [7:0]   enable;
    wire                update;
    wire signed [16:0]  difference;
    wire        [15:0]  difference_limited;
    wire        [32*TAPS-1:0] product;
    wire        [ROW-1:0] row_old;

    // Interpolate phase 0 to the sample's instant
    assign blend = $signed({1'b0, 4'd8 - {1'b0, issue_phase}}) * $signed(reference_a) + $signed({2'b0, issue_phase}) * $signed(reference_b);

    // Delay the reference to meet y, and the taps to meet the error
    integer i;
    always @(posedge clk) begin
        desired[1] <= blend[18:3];
        for (i = 2; i <= 4; i = i + 1)
            desired[i] <= desired[i-1];
    end

    always @(posedge clk) begin
        window_delay[1] <= window_a;
        for (i = 2; i <= 5; i = i + 1)
            window_delay[i] <= window_delay[i-1];
    end

    // Qualify the update by the pair and the phase's enable. Phase 0 is the
    // reference and has no enable.
    assign enable = {adapt_en, 1'b0};
    assign update = y_valid && y_update && enable[y_phase];

    // Form the error, zero when nothing updates so the products stay quiet
    assign difference = $signed({desired[4][15], desired[4]}) - $signed({y_a[15], y_a});

    sat_limit #(
        .IN  (17),
        .OUT (16)
    ) u_limit (
        .value   (difference),
        .limited (difference_limited)
    );

    always @(posedge clk) begin
        if (!rst_n || clear)
            error_valid <= 1'b0;
        else
            error_valid <= update;
    end

    always @(posedge clk) begin
        error_phase <= y_phase;
        error <= update ? $signed(difference_limited) : 16'sd0;
    end

    // Multiply the error by every tap, in two stages
    genvar j;
    generate
        for (j = 0; j < TAPS; j = j + 1) begin : g_tap
            split_product #(
                .WIDTH (16)
            ) u_product (
                .clk     (clk),
                .factor  (error),
                .sample  (window_delay[5][16*j +: 16]),
                .product (product[32*j +: 32])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || clear)
            product_valid <= 1'b0;
        else
            product_valid <= error_valid;
    end

    always @(posedge clk) begin
        product_phase <= error_phase;
    end

    // Scale by 2^-(16+mu)
    generate
        for (j = 0; j < TAPS; j = j + 1) begin : g_step
            // Only the low half survives a shift of 16 or more
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [31:0] scaled;
            /* verilator lint_on UNUSEDSIGNAL */

            assign scaled = $signed(product[32*j +: 32]) >>> (5'd16 + {1'b0, mu});

            always @(posedge clk) begin
                step[16*j +: 16] <= scaled[15:0];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || clear)
            step_valid <= 1'b0;
        else
            step_valid <= product_valid;
    end

    always @(posedge clk) begin
        step_phase <= product_phase;
    end

    // Accumulate into the row in one cycle, saturating at 18 bits
    assign row_old = coef[ROW*step_phase +: ROW];

    generate
        for (j = 0; j < TAPS; j = j + 1) begin : g_accumulate
            wire signed [18:0] sum;

            assign sum = $signed({row_old[18*j+17], row_old[18*j +: 18]}) + $signed({{3{step[16*j+15]}}, step[16*j +: 16]});

            sat_limit #(
                .IN  (19),
                .OUT (18)
            ) u_limit (
                .value   (sum),
                .limited (write_row[18*j +: 18])
            );
        end
    endgenerate

    assign write_en = step_valid ? (8'd1 << step_phase) : 8'd0;

    assign busy = error_valid | product_valid | step_valid;

endmodule
