// Adaptive filter
module adapt_fir #(
    parameter TAPS = 10
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_en,
    input  wire                 clear,
    input  wire [2:0]           row_select,
    input  wire                 issue_valid,
    input  wire [2:0]           issue_phase,
    input  wire                 issue_tag,
    input  wire                 issue_real_a,
    input  wire                 issue_real_b,
    input  wire                 issue_update,
    input  wire [16*TAPS-1:0]   window_a,
    input  wire [16*TAPS-1:0]   window_b,
    input  wire [7:0]           write_en,
    input  wire [18*TAPS-1:0]   write_row,
    output wire [8*18*TAPS-1:0] coef,
    output reg                  y_valid,
    output reg  [2:0]           y_phase,
    output reg                  y_tag,
    output reg                  y_real_a,
    output reg                  y_real_b,
    output reg                  y_update,
    output reg  [15:0]          y_a,
    output reg  [15:0]          y_b,
    output wire                 busy
);

    localparam DELAY = TAPS / 2;
    localparam ROW = 18 * TAPS;
    localparam HALF = (TAPS + 1) / 2;
    localparam [ROW-1:0] IDENTITY = {{(ROW-18){1'b0}}, 18'h10000} << (18 * DELAY);

    reg         [ROW-1:0]  row_hold;
    reg         [ROW-1:0]  row_a;
    reg         [ROW-1:0]  row_b;
    reg                    product_valid;
    reg                    sum_valid;
    reg                    round_valid;
    reg         [2:0]      product_phase;
    reg         [2:0]      sum_phase;
    reg         [2:0]      round_phase;
    reg         [3:0]      product_flags;
    reg         [3:0]      sum_flags;
    reg         [3:0]      round_flags;
    reg  signed [36:0]     part_a0;
    reg  signed [36:0]     part_a1;
    reg  signed [36:0]     part_b0;
    reg  signed [36:0]     part_b1;
    reg  signed [36:0]     group_a0;
    reg  signed [36:0]     group_a1;
    reg  signed [36:0]     group_b0;
    reg  signed [36:0]     group_b1;
    reg         [20:0]     round_a;
    reg         [20:0]     round_b;

    wire        [7:0]      row_clk;
    wire        [34*TAPS-1:0] product_a;
    wire        [34*TAPS-1:0] product_b;
    // The fraction bits below the rounding point are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [36:0]     total_a;
    wire        [36:0]     total_b;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        [15:0]     limit_a;
    wire        [15:0]     limit_b;

    // Coefficient bank, one clock gate per row. The gate also opens in
    // reset, so every row returns to the identity.
    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_row
            reg [ROW-1:0] bank;

            clk_gate u_gate (
                .clk     (clk),
                .en      (write_en[r] | ~rst_n),
                .test_en (test_en),
                .gclk    (row_clk[r])
            );

            always @(posedge row_clk[r]) begin
                if (!rst_n)
                    bank <= IDENTITY;
                else
                    bank <= write_row;
            end

            assign coef[ROW*r +: ROW] = bank;
        end
    endgenerate

    // Select the row one cycle before the load, then copy it for each sample
    always @(posedge clk) begin
        row_hold <= coef[ROW*row_select +: ROW];
    end

    always @(posedge clk) begin
        row_a <= row_hold;
        row_b <= row_hold;
    end

    // Multiply every tap of both samples
    genvar j;
    generate
        for (j = 0; j < TAPS; j = j + 1) begin : g_tap
            split_product #(
                .WIDTH (18)
            ) u_product_a (
                .clk     (clk),
                .factor  (row_a[18*j +: 18]),
                .sample  (window_a[16*j +: 16]),
                .product (product_a[34*j +: 34])
            );

            split_product #(
                .WIDTH (18)
            ) u_product_b (
                .clk     (clk),
                .factor  (row_b[18*j +: 18]),
                .sample  (window_b[16*j +: 16]),
                .product (product_b[34*j +: 34])
            );
        end
    endgenerate

    // Add the products in two groups per sample
    integer k;
    always @* begin
        group_a0 = 37'sd0;
        group_b0 = 37'sd0;
        for (k = 0; k < HALF; k = k + 1) begin
            group_a0 = group_a0 + $signed({{3{product_a[34*k+33]}}, product_a[34*k +: 34]});
            group_b0 = group_b0 + $signed({{3{product_b[34*k+33]}}, product_b[34*k +: 34]});
        end
    end

    always @* begin
        group_a1 = 37'sd0;
        group_b1 = 37'sd0;
        for (k = HALF; k < TAPS; k = k + 1) begin
            group_a1 = group_a1 + $signed({{3{product_a[34*k+33]}}, product_a[34*k +: 34]});
            group_b1 = group_b1 + $signed({{3{product_b[34*k+33]}}, product_b[34*k +: 34]});
        end
    end

    always @(posedge clk) begin
        part_a0 <= group_a0;
        part_a1 <= group_a1;
        part_b0 <= group_b0;
        part_b1 <= group_b1;
    end

    // Join the groups, round and drop 16 fraction bits
    assign total_a = part_a0 + part_a1 + 37'sd32768;
    assign total_b = part_b0 + part_b1 + 37'sd32768;

    always @(posedge clk) begin
        round_a <= total_a[36:16];
        round_b <= total_b[36:16];
    end

    // Saturate to 16 bits
    sat_limit #(
        .IN  (21),
        .OUT (16)
    ) u_limit_a (
        .value   (round_a),
        .limited (limit_a)
    );

    sat_limit #(
        .IN  (21),
        .OUT (16)
    ) u_limit_b (
        .value   (round_b),
        .limited (limit_b)
    );

    always @(posedge clk) begin
        y_a <= limit_a;
        y_b <= limit_b;
    end

    // Carry the sample flags down the pipeline
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            round_valid <= 1'b0;
            y_valid <= 1'b0;
        end else begin
            product_valid <= issue_valid;
            sum_valid <= product_valid;
            round_valid <= sum_valid;
            y_valid <= round_valid;
        end
    end

    always @(posedge clk) begin
        product_phase <= issue_phase;
        sum_phase <= product_phase;
        round_phase <= sum_phase;
        y_phase <= round_phase;
        product_flags <= {issue_update, issue_tag, issue_real_a, issue_real_b};
        sum_flags <= product_flags;
        round_flags <= sum_flags;
        y_update <= round_flags[3];
        y_tag <= round_flags[2];
        y_real_a <= round_flags[1];
        y_real_b <= round_flags[0];
    end

    assign busy = product_valid | sum_valid | round_valid | y_valid;

endmodule
