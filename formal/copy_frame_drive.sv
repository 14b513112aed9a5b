// Frame-buffer completion model drive
module copy_frame_drive;

    bit          clk = 1'b0;
    bit          rst_n = 1'b0;
    bit          clear = 1'b0;
    bit          stop_seen = 1'b0;
    bit [7:0]    last_half = 8'd0;
    bit          up_ready = 1'b1;
    bit          window_go = 1'b0;
    bit          window_stop = 1'b0;
    bit [15:0]   lane_delay = 16'd0;
    bit [1023:0] bank_rdata = '0;

    int cycles = 0;
    int completions = 0;
    int waits = 0;
    int discards = 0;
    int shared_column = 0;
    int seed = 1;

    copy_frame_props model (
        .clk         (clk),
        .rst_n       (rst_n),
        .clear       (clear),
        .stop_seen   (stop_seen),
        .last_half   (last_half),
        .up_ready    (up_ready),
        .window_go   (window_go),
        .window_stop (window_stop),
        .lane_delay  (lane_delay),
        .idle_elem   (24'd0),
        .idle_time   (24'd0),
        .smp_data0   (64'd0),
        .smp_data1   (64'd0),
        .ct_rdata    (256'd0),
        .bank_rdata  (bank_rdata)
    );

    always #1 clk = ~clk;

    // Hold back every later half once the window ends, as the sequencer's stop does
    always @(*) begin
        stop_seen = model.ending;
        last_half = model.u_rdseq.next_half + 8'd1;
    end

    // Count what the model reaches
    always @(posedge clk) begin
        cycles <= cycles + 1;
        if (model.complete)
            completions <= completions + 1;
        if (model.u_rdseq.decide & model.u_rdseq.place & ~model.u_rdseq.settled)
            waits <= waits + 1;
        if (model.u_rdseq.verdict & ~model.u_rdseq.released)
            discards <= discards + 1;
        for (int k = 0; k < 4; k++)
            if (model.copy_active[k] & model.plan_valid & (model.plan_column == k))
                shared_column <= shared_column + 1;
    end

    task automatic tick(int count);
        repeat (count) @(negedge clk);
    endtask

    // Run one window of some halves, with uplink stalls of the given length
    task automatic run_window(int halves, int stall);
        while (!(~model.busy & (~model.live | ((model.lane_done == 4'hF) & (model.end_age == 7'd127)))))
            tick(1);
        clear = 1'b1;
        tick(1);
        clear = 1'b0;
        tick(3);
        lane_delay = {4'($urandom_range(0, 12)), 4'($urandom_range(0, 12)), 4'($urandom_range(0, 12)),
                      4'($urandom_range(0, 12))};
        window_go = 1'b1;
        tick(1);
        window_go = 1'b0;
        for (int h = 0; h < halves; h++) begin
            tick(300);
            up_ready = 1'b0;
            tick(stall);
            up_ready = 1'b1;
            tick(724 - stall);
        end
        window_stop = 1'b1;
        tick(1);
        window_stop = 1'b0;
        $display("window of %0d halves with %0d-cycle stalls, delays %h, %0d cycles", halves, stall, lane_delay, cycles);
    endtask

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        tick(4);
        rst_n = 1'b1;
        run_window(4, 0);
        run_window(3, 41);
        run_window(4, 300);
        run_window(2, 45);
        run_window(1, 0);
        tick(3000);
        $display("model: %0d cycles, %0d completions, %0d waiting placements, %0d discards, %0d cycles with a copy and the reader in one column",
                 cycles, completions, waits, discards, shared_column);
        if ((completions == 0) || (waits == 0) || (discards == 0))
            $error("the model did not reach a completion, a waiting placement and a discard");
        $finish;
    end

endmodule
