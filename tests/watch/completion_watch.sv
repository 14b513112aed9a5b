// Half completion watch
module completion_watch (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       clear,
    input  wire       complete,
    input  wire       complete_parity,
    input  wire       decide,
    input  wire [1:0] entry_valid,
    input  wire       verdict_wait
);

    // Window state as the completion rules see it
    bit     cleared = 1'b0;
    bit     completed = 1'b0;
    bit     ended = 1'b0;
    bit     last_parity = 1'b0;
    longint since = 0;

    longint watched = 0;
    longint completions = 0;
    longint closest = 0;
    longint misses = 0;
    string  spacing;

    function automatic string broken_rule();
        if (!cleared || ended)
            return "outside a window";
        if (complete_parity != (completed ? ~last_parity : 1'b0))
            return "out of order";
        if (completed && (since < 63))
            return "within 63 cycles of the last";
        if (!entry_valid[complete_parity])
            return "with no placed entry";
        if (verdict_wait)
            return "before the last verdict";
        return "";
    endfunction

    // Check each completion against the rules and the slot table
    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            cleared <= 1'b0;
            completed <= 1'b0;
            ended <= 1'b0;
        end else if (clear === 1'b1) begin
            cleared <= 1'b1;
            completed <= 1'b0;
            ended <= 1'b0;
        end else begin
            watched <= watched + 1;
            since <= since + 1;
            if (complete !== 1'b0) begin
                if (broken_rule() != "") begin
                    if (misses == 0)
                        $display("WATCH FAIL completion %m: half of parity %0d completes %s at %t",
                                 complete_parity, broken_rule(), $realtime);
                    misses <= misses + 1;
                end
                if (completed && ((closest == 0) || (since < closest)))
                    closest <= since;
                completions <= completions + 1;
                completed <= 1'b1;
                last_parity <= complete_parity;
                ended <= ~decide;
                since <= 0;
            end
        end
    end

    // Report at the end of the run
    final begin
        spacing = (closest == 0) ? "none" : $sformatf("%0d", closest);
        if (misses == 0)
            $display("WATCH completion %m held cycles %0d completions %0d closest %s misses 0",
                     watched, completions, spacing);
        else
            $display("WATCH completion %m failed cycles %0d completions %0d closest %s misses %0d",
                     watched, completions, spacing, misses);
    end

endmodule

bind fb_rdseq completion_watch u_completion_watch (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .complete        (complete),
    .complete_parity (complete_parity),
    .decide          (decide),
    .entry_valid     (entry_valid),
    .verdict_wait    (verdict_wait)
);
