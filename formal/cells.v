// Kit cell models for proofs

module BUFx4_ASAP7_75t_R (
    input  wire A,
    output wire Y
);
    assign Y = A;
endmodule

module INVx1_ASAP7_75t_R (
    input  wire A,
    output wire Y
);
    assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_R (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);
    assign Y = (A1 & A2) | (B1 & B2);
endmodule

// The enable latch is open while the clock is low
module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);
    reg open;

    always @(*) begin
        if (!CLK)
            open = ENA | SE;
    end

    assign GCLK = CLK & open;
endmodule
