// Reader slot table properties
module copy_slots_props (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         stop_seen,
    input  wire [7:0]   last_half,
    input  wire [3:0]   column_done,
    input  wire [3:0]   column_parity,
    input  wire [3:0]   column_active,
    input  wire [511:0] column_beat,
    input  wire         up_ready
);

    wire [1:0]   entry_valid;
    wire [1:0]   entry_keep;
    wire [1:0]   entry_slot;
    wire [1:0]   entry_wait;
    wire [3:0]   column_pass;
    wire         plan_valid;
    wire [1:0]   plan_column;
    wire         plan_slot;
    wire [7:0]   plan_addr;
    wire         discard;
    wire [7:0]   fill_half;
    wire         busy;
    wire [127:0] up_data;
    wire [7:0]   up_half;
    wire         up_valid;
    wire         up_last;

    fb_rdseq u_rdseq (
        .clk           (clk),
        .rst_n         (rst_n),
        .clear         (clear),
        .stop_seen     (stop_seen),
        .last_half     (last_half),
        .column_done   (column_done),
        .column_parity (column_parity),
        .column_active (column_active),
        .column_beat   (column_beat),
        .entry_valid   (entry_valid),
        .entry_keep    (entry_keep),
        .entry_slot    (entry_slot),
        .entry_wait    (entry_wait),
        .column_pass   (column_pass),
        .plan_valid    (plan_valid),
        .plan_column   (plan_column),
        .plan_slot     (plan_slot),
        .plan_addr     (plan_addr),
        .discard       (discard),
        .fill_half     (fill_half),
        .busy          (busy),
        .up_data       (up_data),
        .up_half       (up_half),
        .up_valid      (up_valid),
        .up_last       (up_last),
        .up_ready      (up_ready)
    );

    // Power-up: the first edge is in reset
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        if (!started)
            assume (!rst_n);
    end

    // Assume the completions that the frame buffer chapter gives: within a
    // window halves complete in order from half 0, 1,024 cycles apart, and
    // none after the last half. Only 64 cycles of spacing are needed.
    wire complete = u_rdseq.complete;
    wire complete_parity = u_rdseq.complete_parity;
    wire verdict_wait = u_rdseq.verdict_wait;
    wire decide = u_rdseq.decide;

    reg       cleared;
    reg       completed;
    reg       last_parity;
    reg [5:0] since;
    reg       ended;

    always @(posedge clk) begin
        if (!rst_n) begin
            cleared <= 1'b0;
            completed <= 1'b0;
            ended <= 1'b0;
            since <= 6'd0;
        end else if (clear) begin
            cleared <= 1'b1;
            completed <= 1'b0;
            ended <= 1'b0;
            since <= 6'd0;
        end else if (complete) begin
            completed <= 1'b1;
            last_parity <= complete_parity;
            ended <= ~decide;
            since <= 6'd0;
        end else if (since != 6'd63) begin
            since <= since + 6'd1;
        end
    end

    always @(*) begin
        if (started & rst_n & ~clear & complete) begin
            complete_in_window: assume (cleared & ~ended);
            complete_in_order: assume (complete_parity == (completed ? ~last_parity : 1'b0));
            complete_spaced: assume (!completed | (since == 6'd63));
        end
    end

    // Completion facts that the slot table relies on
    always @(*) begin
        if (started & rst_n & ~clear & complete) begin
            completes_placed: assert (entry_valid[complete_parity]);
            completes_after_verdict: assert (!verdict_wait);
        end
    end

    // Slot table terms
    wire       pending0 = u_rdseq.pending_valid[0];
    wire       pending1 = u_rdseq.pending_valid[1];
    wire       pending_slot0 = u_rdseq.pending_slot[0];
    wire       pending_slot1 = u_rdseq.pending_slot[1];
    wire [1:0] writing = u_rdseq.writing;
    wire       verdict_parity = u_rdseq.verdict_parity;
    wire [5:0] verdict_count = u_rdseq.verdict_count;
    wire [9:0] read_index = u_rdseq.read_index;
    wire [9:0] read_previous = read_index - 10'd1;

    function automatic queued(input s);
        queued = (pending0 & (pending_slot0 == s)) | (pending1 & (pending_slot1 == s));
    endfunction

    function automatic held(input integer p);
        held = entry_valid[p] & entry_keep[p];
    endfunction

    // An entry that may be copied in column c
    function automatic open_for(input integer p, input integer c);
        open_for = held(p) & (~entry_wait[p] | column_pass[c]);
    endfunction

    function automatic meets(input integer p, input integer c);
        meets = open_for(p, c) & plan_valid & (plan_column == c) & (plan_slot == entry_slot[p]);
    endfunction

    always @(*) begin
        if (started) begin
            column0_apart: assert (!meets(0, 0) & !meets(1, 0));
            column1_apart: assert (!meets(0, 1) & !meets(1, 1));
            column2_apart: assert (!meets(0, 2) & !meets(1, 2));
            column3_apart: assert (!meets(0, 3) & !meets(1, 3));
        end
    end

    // Reach a copy that must wait for the reader in its own column and slot
    always @(*) begin
        if (started & rst_n) begin
            waits_for_reader: cover (entry_wait[0] & ~column_pass[0] & plan_valid & (plan_column == 2'd0)
                                     & (plan_slot == entry_slot[0]));
            discards_half: cover (u_rdseq.verdict & ~u_rdseq.released);
        end
    end

    // Strengthening invariants
`ifndef BARE
    always @(*) begin
        if (started & rst_n) begin
            queue_order: assert (!pending1 | pending0);
            one_entry: assert (!(entry_valid[0] & entry_valid[1]));
            entry_latest: assert (!entry_valid[u_rdseq.next_half[0]]);
            held_writing0: assert (!held(0) | writing[entry_slot[0]]);
            held_writing1: assert (!held(1) | writing[entry_slot[1]]);
            writing_held0: assert (!writing[0] | (held(0) & (entry_slot[0] == 1'b0)) | (held(1) & (entry_slot[1] == 1'b0)));
            writing_held1: assert (!writing[1] | (held(0) & (entry_slot[0] == 1'b1)) | (held(1) & (entry_slot[1] == 1'b1)));
            held_apart: assert (!(held(0) & held(1)) | (entry_slot[0] != entry_slot[1]));
            settled_unread0: assert (!(held(0) & ~entry_wait[0]) | (~queued(entry_slot[0]) & ~(plan_valid & (plan_slot == entry_slot[0]))));
            settled_unread1: assert (!(held(1) & ~entry_wait[1]) | (~queued(entry_slot[1]) & ~(plan_valid & (plan_slot == entry_slot[1]))));
            wait_verdict0: assert (!entry_wait[0] | (held(0) & verdict_wait & (verdict_parity == 1'b0)));
            wait_verdict1: assert (!entry_wait[1] | (held(1) & verdict_wait & (verdict_parity == 1'b1)));
            verdict_waits: assert (!verdict_wait | entry_wait[verdict_parity]);
            plan_follows: assert (!plan_valid | (plan_column == read_previous[9:8]));
            window_entry: assert (!cleared | ended | entry_valid[completed ? ~last_parity : 1'b0]);
            window_half: assert (!cleared | ended | (u_rdseq.next_half[0] == (completed ? last_parity : 1'b1)));
            verdict_timer: assert (!verdict_wait | (completed & (verdict_count == since + 6'd1)));
            verdict_bound: assert (!verdict_wait | ((verdict_count != 6'd0) & (verdict_count <= 6'd40)));
        end
    end
`endif

endmodule
