// Channel tagger
module chan_tag (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        y_valid,
    input  wire [15:0] y0,
    input  wire [15:0] y1,
    output reg         smp_valid,
    output reg  [15:0] smp_data0,
    output reg  [15:0] smp_data1,
    output reg  [5:0]  smp_elem,
    output reg  [5:0]  smp_time
);

    // Cycle p of pair m is count 8m + p. Sample A is then n = 16m + p, so
    // its element and time are bit fields of the count.
    reg [10:0] count;

    wire [5:0] element = {count[4:3], 1'b0, count[2:0]};
    wire [5:0] frame = count[10:5];

    // count tagged cycles from time 0
    always @(posedge clk) begin
        if (!rst_n)
            count <= 11'd0;
        else if (clear)
            count <= 11'd0;
        else if (y_valid)
            count <= count + 11'd1;
    end

    // register the samples and their tags
    always @(posedge clk) begin
        if (!rst_n) begin
            smp_valid <= 1'b0;
            smp_data0 <= 16'd0;
            smp_data1 <= 16'd0;
            smp_elem <= 6'd0;
            smp_time <= 6'd0;
        end else begin
            smp_valid <= y_valid;
            if (y_valid) begin
                smp_data0 <= y0;
                smp_data1 <= y1;
                smp_elem <= element;
                smp_time <= frame;
            end
        end
    end

endmodule
