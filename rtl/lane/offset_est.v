// Offset estimator and subtractor
module offset_est (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        wd_valid,
    input  wire [95:0] wd_data,
    input  wire        wd_mark,
    input  wire        wd_tag,
    input  wire        wd_real,
    input  wire        offset_en,
    input  wire [3:0]  offset_shift,
    output wire [95:0] offset,
    output reg         x1_valid,
    output reg  [1:0]  x1_slot,
    output reg  [12:0] x1_even,
    output reg  [12:0] x1_odd,
    output reg  [2:0]  x1_flags,
    output wire        busy
);

    reg          active;
    reg  [1:0]   slot;
    reg  [95:0]  word;
    reg  [2:0]   flags;
    reg  [3:0]   shift;
    reg          step_valid;
    reg  [1:0]   step_slot;
    reg  [49:0]  difference;
    reg          add_valid;
    reg  [1:0]   add_slot;
    reg  [47:0]  step;
    reg  [95:0]  estimate;

    wire         word_real;
    wire         word_update;
    wire [191:0] acc_all;
    wire [25:0]  corrected;

    // Hold the word and walk its phases, two a cycle
    always @(posedge clk) begin
        if (!rst_n || clear)
            active <= 1'b0;
        else if (wd_valid)
            active <= 1'b1;
        else if (slot == 2'd3)
            active <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n || clear)
            slot <= 2'd0;
        else if (wd_valid)
            slot <= 2'd0;
        else if (active)
            slot <= slot + 2'd1;
    end

    // Shift the word down a pair each cycle, so the pair being corrected is
    // always at the bottom
    always @(posedge clk) begin
        if (wd_valid) begin
            word <= wd_data;
            flags <= {wd_mark, wd_tag, wd_real};
        end else begin
            word <= {24'd0, word[95:24]};
        end
    end

    assign word_real = flags[0];
    assign word_update = active && offset_en && flags[1] && flags[0];

    // Clamp the step shift to at least 4
    always @(posedge clk) begin
        shift <= (offset_shift < 4'd4) ? 4'd4 : offset_shift;
    end

    // The accumulator update of a phase takes three cycles and its offset
    // one more. A phase comes round again only every 4 cycles, so the next
    // word always sees the updated offset.
    genvar k;
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_lane
            wire        [11:0] sample;
            wire        [11:0] current;
            wire        [23:0] acc;
            wire        [24:0] target;

            assign sample = word[12*k +: 12];
            assign current = estimate[24*slot + 12*k +: 12];
            assign acc = acc_all[48*slot + 24*k +: 24];

            // Subtract the offset held before this word's own update
            assign corrected[13*k +: 13] = {sample[11], sample} - {current[11], current};

            // Take the distance to the sample
            assign target = {sample[11], sample, 12'd0};

            always @(posedge clk) begin
                difference[25*k +: 25] <= target - {acc[23], acc};
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || clear)
            step_valid <= 1'b0;
        else
            step_valid <= word_update;
    end

    always @(posedge clk) begin
        step_slot <= slot;
    end

    // Scale the distance by 2^-shift. The step never leaves 24 bits.
    generate
        for (k = 0; k < 2; k = k + 1) begin : g_step
            // The scaled distance's sign is repeated in bit 23
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [24:0] scaled;
            /* verilator lint_on UNUSEDSIGNAL */

            assign scaled = $signed(difference[25*k +: 25]) >>> shift;

            always @(posedge clk) begin
                step[24*k +: 24] <= scaled[23:0];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n || clear)
            add_valid <= 1'b0;
        else
            add_valid <= step_valid;
    end

    always @(posedge clk) begin
        add_slot <= step_slot;
    end

    // Add the step to the slot's two accumulators, then round each to its
    // offset a cycle later. The accumulator only moves between its old value
    // and s << 12, so the rounded value always fits 12 bits.
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_acc
            localparam integer SLOT = p / 2;

            reg [23:0] acc;

            always @(posedge clk) begin
                if (!rst_n)
                    acc <= 24'd0;
                else if (add_valid && (add_slot == SLOT[1:0]))
                    acc <= acc + step[24*(p%2) +: 24];
            end

            always @(posedge clk) begin
                if (!rst_n)
                    estimate[12*p +: 12] <= 12'd0;
                else
                    estimate[12*p +: 12] <= acc[23:12] + {11'd0, acc[11]};
            end

            assign acc_all[24*p +: 24] = acc;
        end
    endgenerate

    assign offset = estimate;

    // Register the corrected pair, zero for a substituted word
    always @(posedge clk) begin
        if (!rst_n || clear)
            x1_valid <= 1'b0;
        else
            x1_valid <= active;
    end

    always @(posedge clk) begin
        x1_slot <= slot;
        x1_flags <= flags;
        x1_even <= word_real ? corrected[12:0] : 13'd0;
        x1_odd <= word_real ? corrected[25:13] : 13'd0;
    end

    assign busy = active | x1_valid | step_valid | add_valid;

endmodule
