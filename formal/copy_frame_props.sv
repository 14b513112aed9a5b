// Frame-buffer completion properties
module copy_frame_props (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          clear,
    input  wire          stop_seen,
    input  wire [7:0]    last_half,
    input  wire          up_ready,
    input  wire          window_go,
    input  wire          window_stop,
    input  wire [15:0]   lane_delay,
    input  wire [23:0]   idle_elem,
    input  wire [23:0]   idle_time,
    input  wire [63:0]   smp_data0,
    input  wire [63:0]   smp_data1,
    input  wire [255:0]  ct_rdata,
    input  wire [1023:0] bank_rdata
);

    // Power-up: the first edge is in reset
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        if (!started)
            assume (!rst_n);
    end

    // Lane streams
    // A reference count R runs from the window's time 0. Lane k delivers
    // pair R - d_k in cycle R, with d_k from 0 to 12, two samples a cycle, and
    // every lane stops after the same half.
    reg          armed;
    reg          live;
    reg          early;
    reg          first_half;
    reg  [1:0]   halves;
    reg  [10:0]  ref_pos;
    reg  [3:0]   delay [0:3];
    reg          stopping;
    reg          ending;
    reg  [6:0]   end_age;
    reg  [3:0]   lane_started;
    reg  [3:0]   lane_done;
    reg  [3:0]   lane_prev;

    wire         window_start = armed & ~live & window_go;
    wire         ending_now = live & ~ending & (stopping | window_stop) & (ref_pos[9:0] == 10'd1023);
    wire [3:0]   lane_valid;
    wire [10:0]  lane_pos [0:3];
    wire [3:0]   lane_last;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            assign lane_pos[k] = ref_pos - {7'd0, delay[k]};
            assign lane_valid[k] = live & ~lane_done[k] & (lane_started[k] | (early & (ref_pos == {7'd0, delay[k]})));
            assign lane_last[k] = lane_valid[k] & (lane_pos[k][9:0] == 10'd1023) & (ending | ending_now);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
            live <= 1'b0;
        end else if (clear) begin
            armed <= 1'b1;
            live <= 1'b0;
        end else if (window_start) begin
            armed <= 1'b0;
            live <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (window_start) begin
            ref_pos <= 11'd0;
            early <= 1'b1;
            first_half <= 1'b1;
            halves <= 2'd0;
            stopping <= 1'b0;
            ending <= 1'b0;
            end_age <= 7'd0;
            lane_started <= 4'd0;
            lane_done <= 4'd0;
            delay[0] <= lane_delay[3:0];
            delay[1] <= lane_delay[7:4];
            delay[2] <= lane_delay[11:8];
            delay[3] <= lane_delay[15:12];
        end else if (live) begin
            ref_pos <= ref_pos + 11'd1;
            if (ref_pos == 11'd15)
                early <= 1'b0;
            if (ref_pos[9:0] == 10'd1023)
                first_half <= 1'b0;
            if ((ref_pos[9:0] == 10'd1023) & (halves != 2'd3))
                halves <= halves + 2'd1;
            if (window_stop)
                stopping <= 1'b1;
            if (ending_now)
                ending <= 1'b1;
            if (ending & (end_age != 7'd127))
                end_age <= end_age + 7'd1;
            lane_started <= lane_started | lane_valid;
            lane_done <= lane_done | lane_last;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            lane_prev <= 4'd0;
        else
            lane_prev <= lane_valid;
    end

    // Every lane lags the reference by at most 12 cycles
    always @(*) begin
        if (window_start)
            assume ((lane_delay[3:0] <= 4'd12) & (lane_delay[7:4] <= 4'd12)
                    & (lane_delay[11:8] <= 4'd12) & (lane_delay[15:12] <= 4'd12));
    end

    wire [3:0] delay_01 = (delay[0] > delay[1]) ? delay[0] : delay[1];
    wire [3:0] delay_23 = (delay[2] > delay[3]) ? delay[2] : delay[3];
    wire [3:0] delay_max = (delay_01 > delay_23) ? delay_01 : delay_23;
    wire [9:0] half_pos = ref_pos[9:0];
    wire [3:0] passed;

    // A lane has filled at least one buffer of the window
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_passed
            assign passed[k] = (halves != 2'd0) | (~early & (ref_pos >= 11'd65 + {7'd0, delay[k]}));
        end
    endgenerate
    wire [9:0] placed_at = {6'd0, delay_max} + 10'd34;

    // Reader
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
    wire [3:0]   column_done;
    wire [3:0]   column_parity;
    wire [3:0]   column_active;
    wire [511:0] column_beat;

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

    // The frame buffer is cleared only between windows, once the reader is idle
    always @(*) begin
        if (clear)
            assume ((~live | ((lane_done == 4'hF) & (end_age == 7'd127))) & ~busy);
    end

    // The sequencer places a next half at every completion but the last
    wire complete = u_rdseq.complete;
    wire complete_parity = u_rdseq.complete_parity;
    wire decide = u_rdseq.decide;
    wire verdict_wait = u_rdseq.verdict_wait;

    always @(*) begin
        if (rst_n & ~clear & complete)
            assume (decide == ~ending);
    end

    // Column slices, with the sample data and both memories free
    wire [3:0]  copy_active;
    wire [3:0]  copy_parity;
    wire [3:0]  copy_unit [0:3];
    wire [4:0]  copy_word [0:3];
    wire [10:0] copy_age [0:3];
    wire [3:0]  cap_valid;
    wire [10:0] cap_pos [0:3];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_column
            wire         ct_wen;
            wire [5:0]   ct_waddr;
            wire [63:0]  ct_wdata;
            wire [63:0]  ct_wmask;
            wire         ct_ren;
            wire [5:0]   ct_raddr;
            wire [3:0]   bank_ce;
            wire [3:0]   bank_we;
            wire [31:0]  bank_addr;
            wire [63:0]  bank_wdata;
            wire [5:0]   smp_elem;
            wire [5:0]   smp_time;

            assign smp_elem = lane_valid[k] ? {lane_pos[k][4:3], 1'b0, lane_pos[k][2:0]} : idle_elem[6*k +: 6];
            assign smp_time = lane_valid[k] ? lane_pos[k][10:5] : idle_time[6*k +: 6];

            fb_xbar #(
                .COLUMN (k)
            ) u_xbar (
                .lane_clk    (clk),
                .fb_clk      (clk),
                .rst_n       (rst_n),
                .clear       (clear),
                .smp_valid   (lane_valid[k]),
                .smp_data0   (smp_data0[16*k +: 16]),
                .smp_data1   (smp_data1[16*k +: 16]),
                .smp_elem    (smp_elem),
                .smp_time    (smp_time),
                .ct_wen      (ct_wen),
                .ct_waddr    (ct_waddr),
                .ct_wdata    (ct_wdata),
                .ct_wmask    (ct_wmask),
                .ct_ren      (ct_ren),
                .ct_raddr    (ct_raddr),
                .ct_rdata    (ct_rdata[64*k +: 64]),
                .entry_valid (entry_valid),
                .entry_keep  (entry_keep),
                .entry_slot  (entry_slot),
                .entry_wait  (entry_wait),
                .column_pass (column_pass),
                .plan_valid  (plan_valid),
                .plan_column (plan_column),
                .plan_slot   (plan_slot),
                .plan_addr   (plan_addr),
                .bank_ce     (bank_ce),
                .bank_we     (bank_we),
                .bank_addr   (bank_addr),
                .bank_wdata  (bank_wdata),
                .bank_rdata  (bank_rdata[256*k +: 256]),
                .beat        (column_beat[128*k +: 128]),
                .done        (column_done[k]),
                .done_parity (column_parity[k]),
                .active      (column_active[k])
            );

            assign copy_active[k] = u_xbar.copy_active;
            assign copy_parity[k] = u_xbar.copy_parity;
            assign copy_unit[k] = u_xbar.copy_unit;
            assign copy_word[k] = u_xbar.copy_word;
            assign cap_valid[k] = u_xbar.cap_valid;
            assign cap_pos[k] = {u_xbar.cap_time, u_xbar.cap_pair};

            // Cycles since the copied buffer filled, counted on the lane's own stream
            assign copy_age[k] = lane_pos[k] - 11'd1 - {u_xbar.copy_parity, u_xbar.copy_unit, 6'h3F};

            // Check the slice's own terms: no copy that may write meets the reader
            always @(*) begin
                if (started)
                    reader_apart: assert (!(u_xbar.copy_active & u_xbar.slot_valid & u_xbar.slot_keep
                                            & (~u_xbar.slot_wait | column_pass[k]) & u_xbar.reader_here));
            end
        end
    endgenerate

    // Completion rules that the slot table proof assumes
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
            complete_in_window: assert (cleared & ~ended);
            complete_in_order: assert (complete_parity == (completed ? ~last_parity : 1'b0));
            complete_spaced: assert (!completed | (since == 6'd63));
        end
    end

    // Stream and copy invariants
    wire in_window = started & rst_n & live;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_check
            always @(*) begin
                if (started & rst_n) begin
                    capture_follows: assert (cap_valid[k] == lane_prev[k]);
                    capture_pos: assert (!cap_valid[k] | (live & (cap_pos[k] == lane_pos[k] - 11'd1)));
                    idle_quiet: assert (live | (~copy_active[k] & ~column_done[k] & ~lane_prev[k]));
                end
                if (in_window) begin
                    delay_bound: assert (delay[k] <= 4'd12);
                    stream_running: assert (!(lane_started[k] & ~lane_done[k]) | lane_prev[k]);
                    stream_begun: assert (lane_started[k] ? ((halves != 2'd0) | (ref_pos > {7'd0, delay[k]}))
                                                          : (early & (ref_pos <= {7'd0, delay[k]}) & ~lane_prev[k]));
                    stream_ended: assert ((lane_done[k] == (ending & (end_age >= {3'd0, delay[k]}))) & (!lane_done[k] | lane_started[k]));
                    stream_last: assert (!(lane_prev[k] & lane_done[k]) | (end_age == {3'd0, delay[k]}));
                    copy_pace: assert (!copy_active[k] | (copy_unit[k] == 4'd0) | ({6'd0, copy_word[k]} == copy_age[k] - 11'd1));
                    copy_slip: assert (!copy_active[k] | (passed[k] & ({6'd0, copy_word[k]} + 11'd23 >= copy_age[k])
                                       & ({6'd0, copy_word[k]} < copy_age[k])));
                    copy_placed: assert (!copy_active[k] | entry_valid[copy_parity[k]]);
                    copy_latest: assert (!passed[k] | lane_done[k] | ((copy_age[k] >= 11'd1) & (copy_age[k] <= 11'd64)));
                    copy_last_unit: assert (!passed[k] | !lane_done[k] | (end_age == 7'd127)
                                            | ((end_age == {3'd0, delay[k]}) ? (copy_age[k] == 11'd64)
                                               : ((copy_unit[k] == 4'd15) & (copy_age[k] == {4'd0, end_age} - {7'd0, delay[k]}))));
                    copy_running: assert (!passed[k] | (ending & (end_age == 7'd127)) | (copy_age[k] < 11'd1) | (copy_age[k] > 11'd32) | copy_active[k]);
                    flag_after: assert (!u_rdseq.done_flags[copy_parity[k]][k] | (~copy_active[k] & (copy_unit[k] == 4'd15)
                                        & (copy_age[k] >= 11'd34) & (copy_age[k] <= 11'd33 + {7'd0, delay_max} - {7'd0, delay[k]})));
                    end_quiet: assert (!(ending & (end_age == 7'd127)) | (~copy_active[k] & ~column_done[k]
                                       & ~u_rdseq.done_flags[0][k] & ~u_rdseq.done_flags[1][k] & ~lane_prev[k]));
                    flag_window: assert (!(u_rdseq.done_flags[0][k] | u_rdseq.done_flags[1][k])
                                         | ((halves != 2'd0) & u_rdseq.done_flags[~ref_pos[10]][k]
                                            & (half_pos >= 10'd34 + {6'd0, delay[k]}) & (half_pos <= 10'd33 + {6'd0, delay_max})));
                    done_window: assert (!column_done[k] | ((halves != 2'd0) & (column_parity[k] == ~ref_pos[10])
                                         & (half_pos == 10'd33 + {6'd0, delay[k]})));
                    flag_parity: assert (!u_rdseq.done_flags[~copy_parity[k]][k]);
                    done_after: assert (!column_done[k] | (~copy_active[k] & (copy_unit[k] == 4'd15)
                                        & (copy_parity[k] == column_parity[k]) & (copy_age[k] == 11'd33)));
                    done_due: assert (!((halves != 2'd0) & ~(ending & (end_age == 7'd127)) & (half_pos == 10'd33 + {6'd0, delay[k]}))
                                      | column_done[k]);
                    flag_due: assert (!((halves != 2'd0) & ~(ending & (end_age == 7'd127)) & (half_pos >= 10'd34 + {6'd0, delay[k]})
                                        & (half_pos <= 10'd33 + {6'd0, delay_max})) | u_rdseq.done_flags[~ref_pos[10]][k]);
                end
            end
        end
    endgenerate

    always @(*) begin
        if (started & rst_n) begin
            armed_state: assert (!armed | (~live & cleared & ~completed & ~ended & (entry_valid == 2'b01)
                                 & (u_rdseq.next_half[0] == 1'b1) & ~u_rdseq.pending_valid[0]));
            reset_state: assert (cleared | (~live & ~armed & (entry_valid == 2'b00)));
        end
        if (started & rst_n)
            rest_quiet: assert (live | (~complete & (u_rdseq.done_flags[0] == 4'd0) & (u_rdseq.done_flags[1] == 4'd0) & ~verdict_wait));
        if (in_window) begin
            window_cleared: assert (cleared & (!ended | completed));
            end_count: assert (ending ? ((end_age == 7'd127) | (half_pos == {3'd0, end_age})) : (end_age == 7'd0));
            ended_when: assert (ended == (ending & ({3'd0, end_age} > placed_at)));
            since_when: assert (!completed | ended | (since == 6'd63) | (half_pos == placed_at + {4'd0, since} + 10'd1));
            first_completion: assert (completed == ((halves > 2'd1) | (halves == 2'd1) & (half_pos > placed_at)));
            halves_first: assert ((first_half == (halves == 2'd0)) & (!ending | (halves != 2'd0)));
            last_completion: assert (!completed | ended | (last_parity == ((half_pos > placed_at) ? ~ref_pos[10] : ref_pos[10])));
            early_bound: assert (!early | ((ref_pos <= 11'd15) & (halves == 2'd0)));
            first_half_bound: assert (!first_half | (ref_pos[10] == 1'b0));
            verdict_when: assert (!verdict_wait | ((half_pos > placed_at) & (half_pos <= placed_at + 10'd40)
                                  & (u_rdseq.verdict_count == half_pos - placed_at) & (u_rdseq.verdict_parity == ref_pos[10])));
            complete_when: assert (!complete | (~first_half & (half_pos == placed_at) & (complete_parity == ~ref_pos[10])));
            entry_first: assert (!first_half | (entry_valid == 2'b01));
            entry_current: assert (first_half | (ending & (end_age > {3'd0, delay_max} + 7'd34))
                                   | ((half_pos > placed_at) ? (entry_valid == (2'b01 << ref_pos[10]))
                                                             : (entry_valid == (2'b01 << ~ref_pos[10]))));
            after_end: assert (!(ending & (end_age > {3'd0, delay_max} + 7'd34)) | (entry_valid == 2'b00));
        end
    end

    // Slot table invariants, as in the slot table proof
    wire       pending0 = u_rdseq.pending_valid[0];
    wire       pending1 = u_rdseq.pending_valid[1];
    wire       pending_slot0 = u_rdseq.pending_slot[0];
    wire       pending_slot1 = u_rdseq.pending_slot[1];
    wire [1:0] writing = u_rdseq.writing;
    wire       verdict_parity = u_rdseq.verdict_parity;
    wire [5:0] verdict_count = u_rdseq.verdict_count;
    wire [9:0] read_previous = u_rdseq.read_index - 10'd1;

    function automatic queued(input s);
        queued = (pending0 & (pending_slot0 == s)) | (pending1 & (pending_slot1 == s));
    endfunction

    function automatic held(input integer p);
        held = entry_valid[p] & entry_keep[p];
    endfunction

    function automatic meets(input integer p, input integer c);
        meets = held(p) & (~entry_wait[p] | column_pass[c]) & plan_valid & (plan_column == c) & (plan_slot == entry_slot[p]);
    endfunction

    always @(*) begin
        if (started) begin
            column0_apart: assert (!meets(0, 0) & !meets(1, 0));
            column1_apart: assert (!meets(0, 1) & !meets(1, 1));
            column2_apart: assert (!meets(0, 2) & !meets(1, 2));
            column3_apart: assert (!meets(0, 3) & !meets(1, 3));
        end
        if (started & rst_n) begin
            queue_order: assert (!pending1 | pending0);
            one_entry: assert (!(entry_valid[0] & entry_valid[1]));
            entry_latest: assert (!entry_valid[u_rdseq.next_half[0]]);
            held_writing0: assert (!held(0) | writing[entry_slot[0]]);
            held_writing1: assert (!held(1) | writing[entry_slot[1]]);
            writing_held0: assert (!writing[0] | (held(0) & (entry_slot[0] == 1'b0)) | (held(1) & (entry_slot[1] == 1'b0)));
            writing_held1: assert (!writing[1] | (held(0) & (entry_slot[0] == 1'b1)) | (held(1) & (entry_slot[1] == 1'b1)));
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

endmodule
