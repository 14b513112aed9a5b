// Radix-4 digit encoder
module booth_digits #(
    parameter WIDTH = 18
) (
    input  wire [WIDTH-1:0]       value,
    output wire [3*WIDTH/2-1:0]   digits
);

    wire [WIDTH:0] padded;

    assign padded = {value, 1'b0};

    // Encode each bit triple as sign, one and two
    genvar i;
    generate
        for (i = 0; i < WIDTH / 2; i = i + 1) begin : g_digit
            wire high;
            wire middle;
            wire low;

            assign high = padded[2*i+2];
            assign middle = padded[2*i+1];
            assign low = padded[2*i];

            assign digits[3*i] = high;
            assign digits[3*i+1] = middle ^ low;
            assign digits[3*i+2] = (high & ~middle & ~low) | (~high & middle & low);
        end
    endgenerate

endmodule
