// Frame-buffer read sequencer, up_valid cleared by the core reset only
module fb_rdseq (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         up_rst_n,
    input  wire         clear,
    input  wire         stop_seen,
    input  wire [7:0]   last_half,
    input  wire [3:0]   column_done,
    input  wire [3:0]   column_parity,
    input  wire [3:0]   column_active,
    input  wire [511:0] column_beat,
    output reg  [1:0]   entry_valid,
    output reg  [1:0]   entry_keep,
    output reg  [1:0]   entry_slot,
    output reg  [1:0]   entry_wait,
    output reg  [3:0]   column_pass,
    output reg          plan_valid,
    output reg  [1:0]   plan_column,
    output reg          plan_slot,
    output reg  [7:0]   plan_addr,
    output reg          discard,
    output reg  [7:0]   fill_half,
    output wire         busy,
    output reg  [127:0] up_data,
    output reg  [7:0]   up_half,
    output reg          up_valid,
    output reg          up_last,
    input  wire         up_ready
);

    // Every beat issued and not yet accepted has a place in the queue or
    // the output register
    localparam QUEUE = 8;
    localparam CREDITS = 4'd9;

    // Cycles from a half's completion to the verdict on the next half
    localparam VERDICT_DELAY = 6'd40;

    reg  [7:0]   entry_half [0:1];
    reg  [1:0]   writing;
    reg  [7:0]   next_half;
    reg          last_slot;
    reg  [3:0]   done_flags [0:1];
    reg          complete;
    reg          complete_parity;
    reg          verdict_wait;
    reg  [5:0]   verdict_count;
    reg          verdict_parity;

    reg  [1:0]   pending_valid;
    reg  [1:0]   pending_slot;
    reg  [7:0]   pending_half [0:1];
    reg  [9:0]   read_index;
    reg  [3:0]   credit_used;

    reg  [7:0]   plan_half;
    reg          plan_last;
    reg          a_valid;
    reg  [1:0]   a_column;
    reg  [7:0]   a_half;
    reg          a_last;
    reg          b_valid;
    reg  [1:0]   b_column;
    reg  [7:0]   b_half;
    reg          b_last;
    reg          c_valid;
    reg  [1:0]   c_column;
    reg  [7:0]   c_half;
    reg          c_last;
    reg          mid_valid;
    reg  [127:0] mid_data;
    reg  [7:0]   mid_half;
    reg          mid_last;

    reg  [136:0] queue [0:QUEUE-1];
    reg  [2:0]   queue_head;
    reg  [2:0]   queue_tail;
    reg  [3:0]   queue_count;

    // Gather column completions

    wire [3:0] done_even = column_done & ~column_parity;
    wire [3:0] done_odd = column_done & column_parity;
    wire       all_even = &(done_flags[0] | done_even);
    wire       all_odd = &(done_flags[1] | done_odd);

    always @(posedge clk) begin
        if (!rst_n | clear) begin
            done_flags[0] <= 4'd0;
            done_flags[1] <= 4'd0;
            complete <= 1'b0;
            complete_parity <= 1'b0;
        end else begin
            complete <= all_even | all_odd;
            complete_parity <= all_odd;
            done_flags[0] <= all_even ? 4'd0 : (done_flags[0] | done_even);
            done_flags[1] <= all_odd ? 4'd0 : (done_flags[1] | done_odd);
        end
    end

    // Choose a slot for the next half

    wire       issue = pending_valid[0] & (credit_used < CREDITS);
    wire       read_last = (read_index == 10'd1023);
    wire       pop = issue & read_last;
    wire       transfer = up_valid & up_ready;

    wire       queued_0 = (pending_valid[0] & ~pending_slot[0]) | (pending_valid[1] & ~pending_slot[1]);
    wire       queued_1 = (pending_valid[0] & pending_slot[0]) | (pending_valid[1] & pending_slot[1]);
    wire [1:0] slot_free = ~writing & ~{queued_1, queued_0};
    wire       prefer = ~last_slot;
    wire       take_prefer = slot_free[prefer];
    wire       take_other = slot_free[~prefer];
    wire       take_reading = pending_valid[0] & ~writing[pending_slot[0]];
    wire       chosen = take_prefer ? prefer : (take_other ? ~prefer : pending_slot[0]);
    wire       place = take_prefer | take_other | take_reading;
    wire       settled = take_prefer | take_other;

    wire       decide = complete & (~stop_seen | (next_half == last_half));
    wire       verdict = verdict_wait & (verdict_count == VERDICT_DELAY);
    wire       verdict_slot = entry_slot[verdict_parity];
    wire       released = ~(verdict_slot ? queued_1 : queued_0);

    // A column may copy into a slot that is still being read once the
    // reader has issued its last read of that column

    wire       pass_slot_read = pending_valid[0] & (pending_slot[0] == verdict_slot);
    wire       pass_slot_queued = pending_valid[1] & (pending_slot[1] == verdict_slot);
    wire [3:0] pass_next;

    assign pass_next[0] = ~pass_slot_queued & (~pass_slot_read | (read_index[9:8] > 2'd0));
    assign pass_next[1] = ~pass_slot_queued & (~pass_slot_read | (read_index[9:8] > 2'd1));
    assign pass_next[2] = ~pass_slot_queued & (~pass_slot_read | (read_index[9:8] > 2'd2));
    assign pass_next[3] = ~pass_slot_queued & ~pass_slot_read;

    // Hold every column back in the cycle after a placement, while the
    // pass flags still refer to the previous verdict's slot
    always @(posedge clk) begin
        if (!rst_n | clear | decide)
            column_pass <= 4'd0;
        else
            column_pass <= pass_next;
    end

    // Time the verdict on a half placed in a slot still being read

    always @(posedge clk) begin
        if (!rst_n | clear) begin
            verdict_wait <= 1'b0;
            verdict_count <= 6'd0;
            verdict_parity <= 1'b0;
        end else if (decide & place & ~settled) begin
            verdict_wait <= 1'b1;
            verdict_count <= 6'd1;
            verdict_parity <= next_half[0];
        end else if (verdict) begin
            verdict_wait <= 1'b0;
        end else if (verdict_wait) begin
            verdict_count <= verdict_count + 6'd1;
        end
    end

    // Keep the slot table. At each completion the next half takes the slot
    // that the reader releases first, and keeps it only if the release comes
    // within the verdict delay.

    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 2'b00;
            entry_keep <= 2'b00;
            entry_wait <= 2'b00;
            entry_slot <= 2'b00;
            entry_half[0] <= 8'd0;
            entry_half[1] <= 8'd0;
            writing <= 2'b00;
            next_half <= 8'd0;
            last_slot <= 1'b0;
            discard <= 1'b0;
            fill_half <= 8'd0;
        end else if (clear) begin
            entry_valid <= 2'b01;
            entry_keep <= 2'b01;
            entry_wait <= 2'b00;
            entry_slot <= 2'b00;
            entry_half[0] <= 8'd0;
            entry_half[1] <= 8'd0;
            writing <= 2'b01;
            next_half <= 8'd1;
            last_slot <= 1'b0;
            discard <= 1'b0;
            fill_half <= 8'd0;
        end else begin
            discard <= (decide & ~place) | (verdict & ~released);
            if (complete) begin
                entry_valid[complete_parity] <= 1'b0;
                if (entry_keep[complete_parity])
                    writing[entry_slot[complete_parity]] <= 1'b0;
            end
            if (decide) begin
                entry_valid[next_half[0]] <= 1'b1;
                entry_keep[next_half[0]] <= place;
                entry_wait[next_half[0]] <= place & ~settled;
                entry_slot[next_half[0]] <= chosen;
                entry_half[next_half[0]] <= next_half;
                next_half <= next_half + 8'd1;
                fill_half <= next_half;
                if (place) begin
                    writing[chosen] <= 1'b1;
                    last_slot <= chosen;
                end
            end
            if (verdict) begin
                entry_wait[verdict_parity] <= 1'b0;
                if (!released) begin
                    entry_keep[verdict_parity] <= 1'b0;
                    writing[verdict_slot] <= 1'b0;
                end
            end
        end
    end

    // Queue complete halves, oldest first

    wire push = complete & entry_keep[complete_parity];
    wire push_slot = entry_slot[complete_parity];
    wire [7:0] push_half = entry_half[complete_parity];

    always @(posedge clk) begin
        if (!rst_n | clear) begin
            pending_valid <= 2'b00;
            pending_slot <= 2'b00;
            pending_half[0] <= 8'd0;
            pending_half[1] <= 8'd0;
        end else if (pop) begin
            pending_valid[0] <= pending_valid[1] | push;
            pending_slot[0] <= pending_valid[1] ? pending_slot[1] : push_slot;
            pending_half[0] <= pending_valid[1] ? pending_half[1] : push_half;
            pending_valid[1] <= pending_valid[1] & push;
            pending_slot[1] <= push_slot;
            pending_half[1] <= push_half;
        end else if (push) begin
            if (pending_valid[0]) begin
                pending_valid[1] <= 1'b1;
                pending_slot[1] <= push_slot;
                pending_half[1] <= push_half;
            end else begin
                pending_valid[0] <= 1'b1;
                pending_slot[0] <= push_slot;
                pending_half[0] <= push_half;
            end
        end
    end

    // Issue one beat a cycle in uplink order while credit lasts

    always @(posedge clk) begin
        if (!rst_n | clear)
            read_index <= 10'd0;
        else if (issue)
            read_index <= read_index + 10'd1;
    end

    always @(posedge clk) begin
        if (!rst_n | clear)
            credit_used <= 4'd0;
        else if (issue & ~transfer)
            credit_used <= credit_used + 4'd1;
        else if (transfer & ~issue)
            credit_used <= credit_used - 4'd1;
    end

    always @(posedge clk) begin
        if (!rst_n | clear)
            plan_valid <= 1'b0;
        else
            plan_valid <= issue;
    end

    always @(posedge clk) begin
        if (issue) begin
            plan_column <= read_index[9:8];
            plan_slot <= pending_slot[0];
            plan_addr <= read_index[7:0];
            plan_half <= pending_half[0];
            plan_last <= read_last;
        end
    end

    // Track each beat through the banks

    always @(posedge clk) begin
        if (!rst_n | clear) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            c_valid <= 1'b0;
            mid_valid <= 1'b0;
        end else begin
            a_valid <= plan_valid;
            b_valid <= a_valid;
            c_valid <= b_valid;
            mid_valid <= c_valid;
        end
    end

    always @(posedge clk) begin
        a_column <= plan_column;
        a_half <= plan_half;
        a_last <= plan_last;
        b_column <= a_column;
        b_half <= a_half;
        b_last <= a_last;
        c_column <= b_column;
        c_half <= b_half;
        c_last <= b_last;
    end

    always @(posedge clk) begin
        if (c_valid) begin
            mid_data <= column_beat[128*c_column +: 128];
            mid_half <= c_half;
            mid_last <= c_last;
        end
    end

    // Drive the uplink registers from the queue

    wire out_free = ~up_valid | up_ready;
    wire queue_any = (queue_count != 4'd0);
    wire from_queue = out_free & queue_any;
    wire from_mid = out_free & ~queue_any & mid_valid;
    wire to_queue = mid_valid & ~from_mid;

    // Write the tail entry whenever a beat arrives and advance the tail only
    // when the beat stays, so that up_ready never reaches the queue's enables
    always @(posedge clk) begin
        if (mid_valid)
            queue[queue_tail] <= {mid_last, mid_half, mid_data};
    end

    always @(posedge clk) begin
        if (!rst_n | clear) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (from_queue)
                queue_head <= queue_head + 3'd1;
            if (to_queue)
                queue_tail <= queue_tail + 3'd1;
            if (to_queue & ~from_queue)
                queue_count <= queue_count + 4'd1;
            else if (from_queue & ~to_queue)
                queue_count <= queue_count - 4'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n | clear) begin
            up_valid <= 1'b0;
            up_last <= 1'b0;
            up_half <= 8'd0;
        end else if (from_queue) begin
            up_valid <= 1'b1;
            up_last <= queue[queue_head][136];
            up_half <= queue[queue_head][135:128];
        end else if (from_mid) begin
            up_valid <= 1'b1;
            up_last <= mid_last;
            up_half <= mid_half;
        end else if (out_free) begin
            up_valid <= 1'b0;
        end
    end

    // Select the source without up_ready, so that it gates only the load
    wire [127:0] next_data = queue_any ? queue[queue_head][127:0] : mid_data;
    wire next_ready = queue_any | mid_valid;

    always @(posedge clk) begin
        if (out_free & next_ready)
            up_data <= next_data;
    end

    assign busy = (column_active != 4'd0) | (column_done != 4'd0) | complete | pending_valid[0] | (credit_used != 4'd0);

endmodule
