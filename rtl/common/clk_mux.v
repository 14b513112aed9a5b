// Clock mux
module clk_mux (
    input  wire clk0,
    input  wire clk1,
    input  wire sel,
    output wire clk_out
);

    wire sel_n;

    INVx1_ASAP7_75t_R u_inv (
        .A (sel),
        .Y (sel_n)
    );

    // select is static in every mode, so a plain AND-OR serves
    AO22x2_ASAP7_75t_R u_mux (
        .A1 (clk0),
        .A2 (sel_n),
        .B1 (clk1),
        .B2 (sel),
        .Y  (clk_out)
    );

endmodule
