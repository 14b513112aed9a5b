// Adaptive FIR, row 0 bank without its reset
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
    output wire [15:0]          next_y_a,
    output wire                 busy
);

    localparam DELAY = TAPS / 2;
    localparam ROW = 18 * TAPS;
    localparam GROUP = 4;
    localparam GROUPS = (TAPS + GROUP - 1) / GROUP;
    localparam DIGITS = 27 * TAPS;
    localparam [ROW-1:0] IDENTITY = {{(ROW-18){1'b0}}, 18'h10000} << (18 * DELAY);

    reg         [ROW-1:0]  row_hold;
    reg         [DIGITS-1:0] digits_a;
    reg         [DIGITS-1:0] digits_b;
    reg                    part_valid;
    reg                    product_valid;
    reg                    sum_valid;
    reg                    round_valid;
    reg         [2:0]      part_phase;
    reg         [2:0]      product_phase;
    reg         [2:0]      sum_phase;
    reg         [2:0]      round_phase;
    reg         [3:0]      part_flags;
    reg         [3:0]      product_flags;
    reg         [3:0]      sum_flags;
    reg         [3:0]      round_flags;
    reg         [37*GROUPS-1:0] part_a;
    reg         [37*GROUPS-1:0] part_b;
    reg         [37*GROUPS-1:0] group_a;
    reg         [37*GROUPS-1:0] group_b;
    reg         [20:0]     round_a;
    reg         [20:0]     round_b;
    // The fraction bits below the rounding point are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    reg         [36:0]     total_a;
    reg         [36:0]     total_b;
    /* verilator lint_on UNUSEDSIGNAL */

    wire        [7:0]      row_clk;
    wire        [DIGITS-1:0] digits;
    wire        [34*TAPS-1:0] product_a;
    wire        [34*TAPS-1:0] product_b;
    wire        [15:0]     limit_a;
    wire        [15:0]     limit_b;

    // Drop row 0's reset in lane 3 alone, as the top's mutant draw does
    reg mutant_here = 1'b0;
    initial mutant_here = ($sformatf("%m") == "rxfe_top_tb.dut.u_lane3.u_dp.u_fir");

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
                if (!rst_n && !(r == 0 && mutant_here))
                    bank <= IDENTITY;
                else
                    bank <= write_row;
            end

            assign coef[ROW*r +: ROW] = bank;
        end
    endgenerate

    // Select the row one cycle before the load
    always @(posedge clk) begin
        row_hold <= coef[ROW*row_select +: ROW];
    end

    // Encode every coefficient as radix-4 digits once, and copy the digits
    // for each sample. The products then start from registered selects.
    genvar j;
    generate
        for (j = 0; j < TAPS; j = j + 1) begin : g_encode
            booth_digits #(
                .WIDTH (18)
            ) u_digits (
                .value  (row_hold[18*j +: 18]),
                .digits (digits[27*j +: 27])
            );
        end
    endgenerate

    always @(posedge clk) begin
        digits_a <= digits;
        digits_b <= digits;
    end

    // Multiply every tap of both samples
    generate
        for (j = 0; j < TAPS; j = j + 1) begin : g_tap
            booth_product #(
                .DIGITS (9),
                .PART   (3)
            ) u_product_a (
                .clk     (clk),
                .digits  (digits_a[27*j +: 27]),
                .sample  (window_a[16*j +: 16]),
                .product (product_a[34*j +: 34])
            );

            booth_product #(
                .DIGITS (9),
                .PART   (3)
            ) u_product_b (
                .clk     (clk),
                .digits  (digits_b[27*j +: 27]),
                .sample  (window_b[16*j +: 16]),
                .product (product_b[34*j +: 34])
            );
        end
    endgenerate

    // Add the products in groups of four taps
    integer k;
    always @* begin
        group_a = {37*GROUPS{1'b0}};
        group_b = {37*GROUPS{1'b0}};
        for (k = 0; k < TAPS; k = k + 1) begin
            group_a[37*(k/GROUP) +: 37] = group_a[37*(k/GROUP) +: 37] + {{3{product_a[34*k+33]}}, product_a[34*k +: 34]};
            group_b[37*(k/GROUP) +: 37] = group_b[37*(k/GROUP) +: 37] + {{3{product_b[34*k+33]}}, product_b[34*k +: 34]};
        end
    end

    always @(posedge clk) begin
        part_a <= group_a;
        part_b <= group_b;
    end

    // Join the groups, round and drop 16 fraction bits
    always @* begin
        total_a = 37'd32768;
        total_b = 37'd32768;
        for (k = 0; k < GROUPS; k = k + 1) begin
            total_a = total_a + part_a[37*k +: 37];
            total_b = total_b + part_b[37*k +: 37];
        end
    end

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

    assign next_y_a = limit_a;

    // Carry the sample flags down the pipeline
    always @(posedge clk) begin
        if (!rst_n || clear) begin
            part_valid <= 1'b0;
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            round_valid <= 1'b0;
            y_valid <= 1'b0;
        end else begin
            part_valid <= issue_valid;
            product_valid <= part_valid;
            sum_valid <= product_valid;
            round_valid <= sum_valid;
            y_valid <= round_valid;
        end
    end

    always @(posedge clk) begin
        part_phase <= issue_phase;
        product_phase <= part_phase;
        sum_phase <= product_phase;
        round_phase <= sum_phase;
        y_phase <= round_phase;
        part_flags <= {issue_update, issue_tag, issue_real_a, issue_real_b};
        product_flags <= part_flags;
        sum_flags <= product_flags;
        round_flags <= sum_flags;
        y_update <= round_flags[3];
        y_tag <= round_flags[2];
        y_real_a <= round_flags[1];
        y_real_b <= round_flags[0];
    end

    assign busy = part_valid | product_valid | sum_valid | round_valid | y_valid;

endmodule
