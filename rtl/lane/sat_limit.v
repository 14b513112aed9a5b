// Signed saturation
module sat_limit #(
    parameter IN = 17,
    parameter OUT = 16
) (
    input  wire [IN-1:0]  value,
    output wire [OUT-1:0] limited
);

    wire fits;

    // The value fits when every bit above the output's sign copies the sign
    assign fits = (value[IN-1:OUT-1] == {(IN-OUT+1){value[IN-1]}});
    assign limited = fits ? value[OUT-1:0] : {value[IN-1], {(OUT-1){~value[IN-1]}}};

endmodule
