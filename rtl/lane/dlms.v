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
    input  wire [15:0]          next_y_a,
    input  wire [8*18*TAPS-1:0] coef,
    output wire [7:0]           write_en,
    output wire [18*TAPS-1:0]   write_row,
    output wire                 busy
);

    localparam ROW = 18 * TAPS;

    reg  [15:0]         desired [1:4];
    reg  [16:0]         difference;
    reg  [16*TAPS-1:0]  window_delay [1:6];
    reg                 error_valid;
    reg  [2:0]          error_phase;
    reg  [24*TAPS-1:0]  error;
    reg                 part_valid;
    reg  [2:0]          part_phase;
    reg                 product_valid;
    reg  [2:0]          product_phase;
    reg  [7:0]          read_select;
    reg  [3:0]          step_size;
    reg  [32:0]         half;
    reg                 step_valid;
    reg  [2:0]          step_phase;
    reg  [16*TAPS-1:0]  step;
    reg  [ROW-1:0]      row_old;
    reg  [ROW-1:0]      row_read;

    // The blend's three fraction bits are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [18:0]  blend;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        [7:0]   enable;
    wire                update;
    wire        [15:0]  difference_limited;
    wire        [23:0]  error_digits;
    wire        [32*TAPS-1:0] product;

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
        for (i = 2; i <= 6; i = i + 1)
            window_delay[i] <= window_delay[i-1];
    end

    // Qualify the update by the pair and the phase's enable. Phase 0 is the
    // reference and has no enable.
    assign enable = {adapt_en, 1'b0};
    assign update = y_valid && y_update && enable[y_phase];

    // Subtract y as it is registered, a cycle ahead of the error
    always @(posedge clk) begin
        difference <= {desired[4][15], desired[4]} - {next_y_a[15], next_y_a};
    end

    // Form the error as radix-4 digits, zero when nothing updates so the
    // products stay quiet. Each tap gets its own copy of the digits to spare
    // the fan-out.
    sat_limit #(
        .IN  (17),
        .OUT (16)
    ) u_limit (
        .value   (difference),
        .limited (difference_limited)
    );

    booth_digits #(
        .WIDTH (16)
    ) u_digits (
        .value  (difference_limited),
        .digits (error_digits)
    );

    always @(posedge clk) begin
        if (!rst_n || clear)
            error_valid <= 1'b0;
        else
            error_valid <= update;
    end

    always @(posedge clk) begin
        error_phase <= y_phase;
        error <= update ? {TAPS{error_digits}} : {24*TAPS{1'b0}};
    end

    // Multiply the error by every tap, in two stages
    genvar j;
    generate
        for (j = 0; j < TAPS; j = j + 1) begin : g_tap
            booth_product #(
                .DIGITS (8),
                .PART   (3)
            ) u_product (
                .clk     (clk),
                .digits  (error[24*j +: 24]),
                .sample  (window_delay[6][16*j +: 16]),
                .product (product[32*j +: 32])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            part_valid <= 1'b0;
            product_valid <= 1'b0;
        end else begin
            part_valid <= error_valid;
            product_valid <= part_valid;
        end
    end

    always @(posedge clk) begin
        part_phase <= error_phase;
        product_phase <= part_phase;
    end

    // Hold the step size and its rounding half
    always @(posedge clk) begin
        step_size <= mu;
        half <= 33'd1 << (5'd15 + {1'b0, mu});
    end

    // Round and scale by 2^-(16+mu). The rounded sum needs a 33rd bit.
    generate
        for (j = 0; j < TAPS; j = j + 1) begin : g_step
            // Only the low half survives a shift of 16 or more
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [32:0] scaled;
            /* verilator lint_on UNUSEDSIGNAL */

            assign scaled = ($signed({product[32*j+31], product[32*j +: 32]}) + $signed(half)) >>> (5'd16 + {1'b0, step_size});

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

    // Read the row a cycle ahead of its write. No other write can reach the
    // same row in between, because a row is written at most once a pair.
    always @(posedge clk) begin
        read_select <= 8'd1 << part_phase;
    end

    integer r;
    always @* begin
        row_read = {ROW{1'b0}};
        for (r = 0; r < 8; r = r + 1)
            row_read = row_read | ({ROW{read_select[r]}} & coef[ROW*r +: ROW]);
    end

    always @(posedge clk) begin
        row_old <= row_read;
    end

    // Accumulate into the row in one cycle, saturating at 18 bits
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

    assign busy = error_valid | part_valid | product_valid | step_valid;

endmodule
