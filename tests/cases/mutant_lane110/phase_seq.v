// Phase sequencer
module phase_seq #(
    parameter TAPS = 10
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               clear,
    input  wire               x2_valid,
    input  wire [1:0]         x2_slot,
    input  wire [15:0]        x2_even,
    input  wire [15:0]        x2_odd,
    input  wire [2:0]         x2_flags,
    output reg  [2:0]         row_select,
    output reg                issue_valid,
    output reg  [2:0]         issue_phase,
    output reg                issue_tag,
    output reg                issue_real_a,
    output reg                issue_real_b,
    output reg                issue_update,
    output wire [16*TAPS-1:0] window_a,
    output wire [16*TAPS-1:0] window_b,
    output reg  [15:0]        reference_a,
    output reg  [15:0]        reference_b,
    output wire               busy
);

    localparam DELAY = TAPS / 2;
    localparam SPAN = TAPS + 15;
    localparam FIRST = 8 - DELAY;

    // Word flags: mark, tag, real. Flag bit 0 is the newest held word.
    localparam MARK = 2;
    localparam TAG = 1;
    localparam REAL = 0;

    reg  [95:0]        assembly;
    reg  [511:16*FIRST] held;
    reg  [1:0]         held_valid;
    reg  [1:0]         held_opener;
    reg  [2:0]         held_tag;
    reg  [3:0]         held_real;
    reg                select_valid;
    reg                load_valid;
    reg  [2:0]         load_phase;
    reg  [16*SPAN-1:0] taps;

    wire               word_done;
    wire [127:0]       word;
    wire               opener;
    wire               start;

    // Collect the first three pairs of a word
    always @(posedge clk) begin
        if (x2_valid && (x2_slot == 2'd0))
            assembly[31:0] <= {x2_odd, x2_even};
        if (x2_valid && (x2_slot == 2'd1))
            assembly[63:32] <= {x2_odd, x2_even};
        if (x2_valid && (x2_slot == 2'd2))
            assembly[95:64] <= {x2_odd, x2_even};
    end

    assign word_done = x2_valid && (x2_slot == 2'd3);
    assign word = {x2_odd, x2_even, assembly};

    // A marked word opens a pair, and so does the word after a pair's second
    assign opener = x2_flags[MARK] || !(held_valid[0] && held_opener[0]);

    // Shift the finished word in at the top, so sample order follows bit
    // order: previous word, the pair, then the next pair's first word. Only
    // the last DELAY samples of the previous word are kept.
    always @(posedge clk) begin
        if (clear)
            held <= {(512-16*FIRST){1'b0}};
        else if (word_done)
            held <= {word, held[511:128+16*FIRST]};
    end

    always @(posedge clk) begin
        if (!rst_n || clear)
            held_valid <= 2'd0;
        else if (word_done)
            held_valid <= {held_valid[0], 1'b1};
    end

    // Cleared history counts as substituted data
    always @(posedge clk) begin
        if (!rst_n || clear)
            held_real <= 4'd0;
        else if (word_done)
            held_real <= {held_real[2:0], x2_flags[REAL]};
    end

    always @(posedge clk) begin
        if (word_done) begin
            held_opener <= {held_opener[0], opener};
            held_tag <= {held_tag[1:0], x2_flags[TAG]};

        end
    end

    // Start a pair once the word after its second has arrived. An opener
    // followed by another opener is history that is never issued, but it
    // still serves as the previous word of the next pair.
    assign start = word_done && held_valid[1] && held_opener[1] && held_valid[0] && 1'b1;

    // Step the row select one cycle ahead of the load
    always @(posedge clk) begin
        if (!rst_n || clear)
            select_valid <= 1'b0;
        else if (start)
            select_valid <= 1'b1;
        else if (row_select == 3'd7)
            select_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (!rst_n || clear)
            row_select <= 3'd0;
        else if (start)
            row_select <= 3'd0;
        else if (select_valid)
            row_select <= row_select + 3'd1;
    end

    always @(posedge clk) begin
        if (!rst_n || clear)
            load_valid <= 1'b0;
        else
            load_valid <= select_valid;
    end

    always @(posedge clk) begin
        load_phase <= row_select;
    end

    // Load the tap span at phase 0, then slide it one sample a cycle.
    // The span starts DELAY samples ahead of the pair's first sample, in the
    // previous word, and the held words cannot move before the load because
    // words come at most once every 4 cycles.
    always @(posedge clk) begin
        if (load_valid && (load_phase == 3'd0))
            taps <= held[16*FIRST +: 16*SPAN];
        else
            taps <= {16'd0, taps[16*SPAN-1:16]};
    end

    // Register the pair's flags and phase-0 references with the load. A pair
    // updates only when its taps and reference hold no substituted word.
    always @(posedge clk) begin
        if (load_valid && (load_phase == 3'd0)) begin
            issue_tag <= held_tag[2];
            issue_real_a <= held_real[2];
            issue_real_b <= held_real[1];
            issue_update <= held_tag[2] && (held_real[3:1] == 3'b111);
            reference_a <= held[128 +: 16];
            reference_b <= held[256 +: 16];
        end
    end

    always @(posedge clk) begin
        if (!rst_n || clear)
            issue_valid <= 1'b0;
        else
            issue_valid <= load_valid;
    end

    always @(posedge clk) begin
        issue_phase <= load_phase;
    end

    assign window_a = taps[0 +: 16*TAPS];
    assign window_b = taps[128 +: 16*TAPS];

    assign busy = select_valid | load_valid | issue_valid;

endmodule
