// Two-stage radix-4 product
module booth_product #(
    parameter DIGITS = 9,
    parameter PART = 3
) (
    input  wire                  clk,
    input  wire [3*DIGITS-1:0]   digits,
    input  wire [15:0]           sample,
    output reg  [2*DIGITS+15:0]  product
);

    localparam PARTS = (DIGITS + PART - 1) / PART;
    localparam WIDTH = 2 * DIGITS + 16;
    localparam PART_WIDTH = 2 * PART + 16;

    reg  [WIDTH-1:0]          joined;

    wire [17*DIGITS-1:0]      rows;
    wire [PART_WIDTH*PARTS-1:0] parts;

    // Select 0, x or 2x per digit, inverted for a negative digit. The missing
    // +1 of each inversion is added as one word of single bits.
    genvar i;
    generate
        for (i = 0; i < DIGITS; i = i + 1) begin : g_row
            wire [16:0] magnitude;

            assign magnitude = ({17{digits[3*i+1]}} & {sample[15], sample}) | ({17{digits[3*i+2]}} & {sample, 1'b0});
            assign rows[17*i +: 17] = magnitude ^ {17{digits[3*i]}};
        end
    endgenerate

    // Add the rows of each group of PART digits apart, then register the
    // group sums. A group of n digits needs 2n+16 bits.
    genvar g;
    generate
        for (g = 0; g < PARTS; g = g + 1) begin : g_part
            localparam FIRST = g * PART;
            localparam COUNT = (DIGITS - FIRST < PART) ? DIGITS - FIRST : PART;
            localparam SIZE = 2 * COUNT + 16;

            reg [SIZE-1:0]    sum;
            reg [SIZE-1:0]    part;
            reg [2*COUNT-1:0] negate;
            integer           k;

            always @* begin
                for (k = 0; k < COUNT; k = k + 1)
                    negate[2*k +: 2] = {1'b0, digits[3*(FIRST+k)]};
            end

            always @* begin
                sum = {{(SIZE-2*COUNT){1'b0}}, negate};
                for (k = 0; k < COUNT; k = k + 1)
                    sum = sum + ({{(SIZE-17){rows[17*(FIRST+k)+16]}}, rows[17*(FIRST+k) +: 17]} << (2 * k));
            end

            always @(posedge clk) begin
                part <= sum;
            end

            assign parts[PART_WIDTH*g +: PART_WIDTH] = {{(PART_WIDTH-SIZE){part[SIZE-1]}}, part};
        end
    endgenerate

    // Join the group sums into the product
    integer n;
    always @* begin
        joined = {WIDTH{1'b0}};
        for (n = 0; n < PARTS; n = n + 1)
            joined = joined + ({{(WIDTH-PART_WIDTH){parts[PART_WIDTH*n+PART_WIDTH-1]}}, parts[PART_WIDTH*n +: PART_WIDTH]} << (2 * PART * n));
    end

    always @(posedge clk) begin
        product <= joined;
    end

endmodule
