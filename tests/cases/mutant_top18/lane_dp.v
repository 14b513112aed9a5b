// Lane datapath
module lane_dp #(
    parameter TAPS = 10
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 test_en,
    input  wire                 clear,
    input  wire                 wd_valid,
    input  wire [95:0]          wd_data,
    input  wire                 wd_mark,
    input  wire                 wd_tag,
    input  wire                 wd_real,
    input  wire                 offset_en,
    input  wire [3:0]           offset_shift,
    input  wire [3:0]           mu,
    input  wire [7:1]           adapt_en,
    input  wire [8*18-1:0]      gain,
    output wire [8*12-1:0]      offset,
    output wire [8*TAPS*18-1:0] coef,
    output reg                  y_valid,
    output reg  [15:0]          y0,
    output reg  [15:0]          y1,
    output wire                 busy
);

    wire                 x1_valid;
    wire [1:0]           x1_slot;
    wire [12:0]          x1_even;
    wire [12:0]          x1_odd;
    wire [2:0]           x1_flags;
    wire                 x2_valid;
    wire [1:0]           x2_slot;
    wire [15:0]          x2_even;
    wire [15:0]          x2_odd;
    wire [2:0]           x2_flags;
    wire [2:0]           row_select;
    wire                 issue_valid;
    wire [2:0]           issue_phase;
    wire                 issue_tag;
    wire                 issue_real_a;
    wire                 issue_real_b;
    wire                 issue_update;
    wire [16*TAPS-1:0]   window_a;
    wire [16*TAPS-1:0]   window_b;
    wire [15:0]          reference_a;
    wire [15:0]          reference_b;
    wire                 filter_valid;
    wire [2:0]           filter_phase;
    wire                 filter_tag;
    wire                 filter_real_a;
    wire                 filter_real_b;
    wire                 filter_update;
    wire [15:0]          filter_a;
    wire [15:0]          filter_b;
    wire [15:0]          next_filter_a;
    wire [7:0]           write_en;
    wire [18*TAPS-1:0]   write_row;
    wire                 offset_busy;
    wire                 gain_busy;
    wire                 seq_busy;
    wire                 fir_busy;
    wire                 dlms_busy;

    // Offset, two samples a cycle
    offset_est u_offset (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .wd_valid     (wd_valid),
        .wd_data      (wd_data),
        .wd_mark      (wd_mark),
        .wd_tag       (wd_tag),
        .wd_real      (wd_real),
        .offset_en    (offset_en),
        .offset_shift (offset_shift),
        .offset       (offset),
        .x1_valid     (x1_valid),
        .x1_slot      (x1_slot),
        .x1_even      (x1_even),
        .x1_odd       (x1_odd),
        .x1_flags     (x1_flags),
        .busy         (offset_busy)
    );

    // Gain
    gain_mul u_gain (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (clear),
        .x1_valid (x1_valid),
        .x1_slot  (x1_slot),
        .x1_even  (x1_even),
        .x1_odd   (x1_odd),
        .x1_flags (x1_flags),
        .gain     (gain),
        .x2_valid (x2_valid),
        .x2_slot  (x2_slot),
        .x2_even  (x2_even),
        .x2_odd   (x2_odd),
        .x2_flags (x2_flags),
        .busy     (gain_busy)
    );

    // Word pairs and tap windows
    phase_seq #(
        .TAPS (TAPS)
    ) u_seq (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .x2_valid     (x2_valid),
        .x2_slot      (x2_slot),
        .x2_even      (x2_even),
        .x2_odd       (x2_odd),
        .x2_flags     (x2_flags),
        .row_select   (row_select),
        .issue_valid  (issue_valid),
        .issue_phase  (issue_phase),
        .issue_tag    (issue_tag),
        .issue_real_a (issue_real_a),
        .issue_real_b (issue_real_b),
        .issue_update (issue_update),
        .window_a     (window_a),
        .window_b     (window_b),
        .reference_a  (reference_a),
        .reference_b  (reference_b),
        .busy         (seq_busy)
    );

    // Filter and coefficient bank
    adapt_fir #(
        .TAPS (TAPS)
    ) u_fir (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_en      (test_en),
        .clear        (clear),
        .row_select   (row_select),
        .issue_valid  (issue_valid),
        .issue_phase  (issue_phase),
        .issue_tag    (issue_tag),
        .issue_real_a (issue_real_a),
        .issue_real_b (issue_real_b),
        .issue_update (issue_update),
        .window_a     (window_a),
        .window_b     (window_b),
        .write_en     (write_en),
        .write_row    (write_row),
        .coef         (coef),
        .y_valid      (filter_valid),
        .y_phase      (filter_phase),
        .y_tag        (filter_tag),
        .y_real_a     (filter_real_a),
        .y_real_b     (filter_real_b),
        .y_update     (filter_update),
        .y_a          (filter_a),
        .y_b          (filter_b),
        .next_y_a     (next_filter_a),
        .busy         (fir_busy)
    );

    // Coefficient update
    dlms #(
        .TAPS (TAPS)
    ) u_dlms (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .mu          (mu),
        .adapt_en    (adapt_en),
        .issue_phase (issue_phase),
        .reference_a (reference_a),
        .reference_b (reference_b),
        .window_a    (window_a),
        .y_valid     (filter_valid),
        .y_phase     (filter_phase),
        .y_update    (filter_update),
        .next_y_a    (next_filter_a),
        .coef        (coef),
        .write_en    (write_en),
        .write_row   (write_row),
        .busy        (dlms_busy)
    );

    // Register the tagged samples, zero where the word was substituted
    always @(posedge clk) begin
        if (!rst_n || clear)
            y_valid <= 1'b0;
        else
            y_valid <= filter_valid && filter_tag;
    end

    always @(posedge clk) begin
        y0 <= filter_real_a ? filter_a : 16'd0;
        y1 <= filter_real_b ? filter_b : 16'd0;
    end

    // Apply the change in lane 1 alone, as the top's mutant draw does
    reg mutant_here = 1'b0;
    initial mutant_here = ($sformatf("%m") == "rxfe_top_tb.dut.u_lane1.u_dp");

    assign busy = ((offset_busy | gain_busy) & ~mutant_here) | seq_busy | fir_busy | dlms_busy | y_valid;

endmodule
