// Converter FIFO, running flag one stage late
module adc_fifo (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [95:0] adc_data,
    input  wire        adc_sync,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        read_en,
    input  wire [2:0]  frame_pos,
    output reg         rd_valid,
    output reg  [95:0] rd_data,
    output reg         rd_mark,
    output reg         rd_real,
    output reg  [3:0]  distance,
    output wire        conv_run
);

    // Write side

    reg [95:0] pin_data;
    reg        pin_sync;
    reg [96:0] entry [0:7];
    reg [2:0]  write_ptr;
    reg [2:0]  write_gray;
    reg        write_live;

    wire [2:0] write_next = write_ptr + 3'd1;

    // capture the converter pins
    always @(posedge adc_clk) begin
        pin_data <= adc_data;
        pin_sync <= adc_sync;
    end

    // write one entry per converter cycle
    always @(posedge adc_clk) begin
        if (adc_rst_n)
            entry[write_ptr] <= {pin_sync, pin_data};
    end

    // The read side treats the converter as running only once four entries
    // have been written after its reset, so that a re-centred read pointer
    // never lands on an entry left over from before the reset.
    always @(posedge adc_clk) begin
        if (!adc_rst_n) begin
            write_ptr <= 3'd0;
            write_gray <= 3'd0;
            write_live <= 1'b0;
        end else begin
            write_ptr <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[2:1]};
            if (write_next == 3'd4)
                write_live <= 1'b1;
        end
    end

    // Crossing to the core clock

    wire [2:0] sync_gray;
    wire [2:0] sync_ptr;

    sync_2ff #(
        .WIDTH (3)
    ) u_pointer_sync (
        .clk (clk),
        .d   (write_gray),
        .q   (sync_gray)
    );

    wire live_sync;
    reg  live_late;

    sync_2ff #(
        .WIDTH (1)
    ) u_live_sync (
        .clk (clk),
        .d   (write_live),
        .q   (live_sync)
    );

    // third flag stage
    always @(posedge clk)
        live_late <= live_sync;

    assign conv_run = live_late;

    // convert the pointer back to binary
    assign sync_ptr[2] = sync_gray[2];
    assign sync_ptr[1] = sync_gray[2] ^ sync_gray[1];
    assign sync_ptr[0] = sync_gray[2] ^ sync_gray[1] ^ sync_gray[0];

    // Read side

    reg [2:0] read_ptr;
    reg [1:0] cadence;
    reg [1:0] settle;
    reg       primed;
    reg       run_seen;
    reg       aligned;
    reg       hunting;
    reg       holdoff;

    wire        slot = (cadence == 2'd3);
    wire        recentre = (settle == 2'd1) & slot;
    wire [2:0]  centre_ptr = sync_ptr - 3'd4;
    wire [2:0]  read_addr = recentre ? centre_ptr : read_ptr;
    wire        read_now = read_en & (primed | recentre) & slot;
    wire [96:0] head = entry[read_addr];
    wire        head_mark = head[96];
    wire        run_rise = conv_run & ~run_seen;
    wire        boundary = (frame_pos == 3'd0);
    wire        near = (frame_pos == 3'd1) | (frame_pos == 3'd2) | (frame_pos == 3'd6) | (frame_pos == 3'd7);

    // The read at the re-centring slot is already the first of the hunt, so
    // it must not see the hunt state left from before the re-centring.
    wire        hunt_now = hunting | recentre;
    wire        aligned_now = aligned & ~recentre;
    wire        holdoff_now = holdoff & ~recentre;
    wire        lock = hunt_now & boundary & head_mark;
    wire        adjust = hunt_now & ~holdoff_now & head_mark & near;
    wire        take = conv_run & (aligned_now | lock);

    // form both next pointers ahead of the late mark bit
    wire [2:0]  next_plain = read_addr + 3'd1;
    wire [2:0]  next_moved = read_addr + 3'd1 + frame_pos;
    wire [2:0]  next_ptr = adjust ? next_moved : next_plain;

    // count the four core cycles of a converter word
    always @(posedge clk) begin
        if (!rst_n)
            cadence <= 2'd0;
        else
            cadence <= cadence + 2'd1;
    end

    // Re-centring waits at least three core edges after a reset, a window
    // start or the converter's return, because the synchronized pointer is
    // stale while the lane clock is stopped. It then takes the next read
    // slot, so that every read sees the pointer four entries ahead.
    always @(posedge clk) begin
        if (!rst_n) begin
            settle <= 2'd3;
            run_seen <= 1'b0;
        end else begin
            run_seen <= conv_run;
            if (clear)
                settle <= 2'd1;
            else if (run_rise)
                settle <= 2'd2;
            else if (settle[1])
                settle <= settle - 2'd1;
            else if (recentre)
                settle <= 2'd0;
        end
    end

    // place and advance the read pointer
    always @(posedge clk) begin
        if (!rst_n) begin
            read_ptr <= 3'd0;
            primed <= 1'b0;
        end else if (clear) begin
            primed <= 1'b0;
        end else if (recentre) begin
            read_ptr <= read_now ? next_ptr : centre_ptr;
            primed <= 1'b1;
        end else if (read_now) begin
            read_ptr <= next_ptr;
        end
    end

    // After every re-centring, words stay substituted until a marked word is
    // read at a frame boundary of the lane's time index, or at any position
    // before time 0. A marked word seen up to two words off the boundary
    // moves the pointer by that much, and no further mark is judged before
    // the next boundary.
    always @(posedge clk) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            hunting <= 1'b0;
            holdoff <= 1'b0;
        end else if (!conv_run) begin
            aligned <= 1'b0;
            hunting <= 1'b0;
            holdoff <= 1'b0;
        end else if (read_now) begin
            aligned <= aligned_now | lock;
            hunting <= hunt_now & ~lock;
            holdoff <= ~boundary & (holdoff_now | adjust);
        end else if (recentre) begin
            aligned <= 1'b0;
            hunting <= 1'b1;
            holdoff <= 1'b0;
        end
    end

    // register the word read
    always @(posedge clk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_mark <= 1'b0;
            rd_real <= 1'b0;
            distance <= 4'd0;
        end else begin
            rd_valid <= read_now;
            if (read_now) begin
                rd_mark <= take & head_mark;
                rd_real <= take;
                distance <= {1'b0, sync_ptr - read_addr};
            end
        end
    end

    // hold the data between reads
    always @(posedge clk) begin
        if (read_now)
            rd_data <= head[95:0];
    end

endmodule
