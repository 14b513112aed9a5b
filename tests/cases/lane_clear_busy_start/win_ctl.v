// Lane window control, busy raised by win_start
module win_ctl (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       win_open,
    input  wire       win_start,
    input  wire       win_stop,
    input  wire       rd_valid,
    input  wire       rd_mark,
    input  wire       rd_real,
    input  wire       conv_run,
    input  wire       dp_busy,
    input  wire       y_valid,
    output reg        clear,
    output reg        read_en,
    output wire [2:0] frame_pos,
    output wire       wd_mark,
    output wire       wd_tag,
    output reg        win_sync,
    output reg        win_busy
);

    reg       open_seen;
    reg       timed;
    reg       armed;
    reg       blind;
    reg [2:0] armed_reads;
    reg [7:0] word_count;
    reg       stop_seen;
    reg       done;

    wire rise = win_open & ~open_seen;

    // A lane whose converter is in reset at the window start has no marked
    // word to start on. It takes a substituted sixth word after win_start
    // (or fourteenth, and so on) as time 0, the middle of the range in which
    // the lanes' marked words arrive, and the converter rejoins later
    // through the FIFO's alignment. A running converter still hunting for
    // its frame must wait for its marked word instead.
    wire nominal = blind & ~rd_real & (armed_reads == 3'd5);
    wire start_word = rd_valid & armed & (rd_real ? rd_mark : nominal);
    wire from_start = timed | start_word;
    wire lookahead = stop_seen & (word_count == 8'd0);
    wire stop_now = win_open & win_stop & ~stop_seen & ~done;
    wire stop_early = stop_now & ~from_start;
    wire last_read = rd_valid & lookahead;
    wire done_next = done | stop_early | last_read;
    wire drained = (done | ~win_open) & ~rd_valid & ~dp_busy & ~y_valid;

    assign frame_pos = word_count[2:0];

    // mark and tag the word on its way to the datapath
    assign wd_tag = rd_valid & from_start & ~lookahead;
    assign wd_mark = rd_real ? rd_mark : (timed ? (frame_pos == 3'd0) : start_word);

    // detect the window start
    always @(posedge clk) begin
        if (!rst_n) begin
            open_seen <= 1'b0;
            clear <= 1'b0;
        end else begin
            open_seen <= win_open;
            clear <= rise;
        end
    end

    // find time 0
    always @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
            blind <= 1'b0;
            armed_reads <= 3'd0;
            timed <= 1'b0;
        end else if (rise) begin
            armed <= 1'b0;
            blind <= 1'b0;
            timed <= 1'b0;
        end else begin
            if (armed & ~conv_run)
                blind <= 1'b1;
            if (rd_valid & armed)
                armed_reads <= armed_reads + 3'd1;
            if (start_word) begin
                armed <= 1'b0;
                timed <= 1'b1;
            end
            if (win_start & win_open & ~timed & ~done_next) begin
                armed <= 1'b1;
                blind <= ~conv_run;
                armed_reads <= 3'd0;
            end
            if (stop_early)
                armed <= 1'b0;
        end
    end

    // count words from time 0
    always @(posedge clk) begin
        if (!rst_n)
            word_count <= 8'd0;
        else if (rise)
            word_count <= 8'd0;
        else if (start_word)
            word_count <= 8'd1;
        else if (rd_valid & timed)
            word_count <= word_count + 8'd1;
    end

    // Stopping finishes the half of the last word delivered before win_stop
    // was first seen, and then reads the first word of the next half for
    // the filter's look-ahead.
    always @(posedge clk) begin
        if (!rst_n) begin
            stop_seen <= 1'b0;
            done <= 1'b0;
            read_en <= 1'b0;
        end else if (rise) begin
            stop_seen <= 1'b0;
            done <= 1'b0;
            read_en <= 1'b0;
        end else begin
            if (stop_now & from_start)
                stop_seen <= 1'b1;
            done <= done_next;
            read_en <= win_open & ~done_next;
        end
    end

    // report marked words and the drain
    always @(posedge clk) begin
        if (!rst_n) begin
            win_sync <= 1'b0;
            win_busy <= 1'b0;
        end else begin
            win_sync <= win_open & rd_valid & rd_real & rd_mark;
            if (rise | win_start)
                win_busy <= 1'b1;
            else if (drained)
                win_busy <= 1'b0;
        end
    end

endmodule
