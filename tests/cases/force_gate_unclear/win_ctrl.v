// Receive window control, gate shut busy and woken without fb_clear
module win_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rx_window,
    input  wire [3:0]  win_sync,
    input  wire [3:0]  win_busy,
    input  wire        fb_busy,
    input  wire        discard,
    input  wire        overrun_clear,
    output reg         win_open,
    output reg         win_start,
    output reg         win_stop,
    output reg  [3:0]  lane_core_on,
    output reg         fb_on,
    output reg         fb_clear,
    output reg         stop_seen,
    output reg  [7:0]  last_half,
    output wire        draining,
    output reg  [15:0] overrun_count
);

    localparam IDLE  = 3'd0;
    localparam WAKE  = 3'd1;
    localparam OPEN  = 3'd2;
    localparam STOP  = 3'd3;
    localparam FLUSH = 3'd4;

    reg  [2:0] state;
    reg  [2:0] dwell;
    reg        rx_q;
    reg  [3:0] sync_q;
    reg  [3:0] busy_q;
    reg        sync_seen;
    reg  [4:0] lead;
    reg        ref_run;
    reg  [9:0] ref_pos;
    reg  [7:0] ref_half;
    reg        close_req;
    reg        clear_seen;

    wire closing = close_req | ~rx_q;

    // Compare one position early, so the registered win_stop rises at a
    // reference position from 32 to 1000
    wire stop_window = ref_run & (ref_pos >= 10'd31) & (ref_pos <= 10'd999);

    wire dwell_done = (dwell == 3'd4);
    wire clear_pulse = overrun_clear & ~clear_seen;

    assign draining = (state == STOP) | (state == FLUSH);

    // Register the window strobe and the lane reports

    always @(posedge clk) begin
        if (!rst_n) begin
            rx_q <= 1'b0;
            sync_q <= 4'd0;
            busy_q <= 4'd0;
        end else begin
            rx_q <= rx_window;
            sync_q <= win_sync;
            busy_q <= win_busy;
        end
    end

    // Step through the window

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= IDLE;
            dwell <= 3'd0;
            win_open <= 1'b0;
            win_stop <= 1'b0;
            lane_core_on <= 4'd0;
            fb_on <= 1'b0;
            fb_clear <= 1'b0;
            close_req <= 1'b0;
            stop_seen <= 1'b0;
            last_half <= 8'd0;
        end else begin
            fb_clear <= 1'b0;
            if (!dwell_done)
                dwell <= dwell + 3'd1;
            case (state)
                IDLE: begin
                    if (rx_q) begin
                        state <= WAKE;
                        dwell <= 3'd0;
                        lane_core_on <= 4'hF;
                        fb_on <= 1'b1;
                    end
                end
                // The gates open two cycles ahead of win_open, so the lanes
                // and the frame buffer see the window start on a live clock.
                WAKE: begin
                    if (dwell == 3'd1) begin
                        state <= OPEN;
                        win_open <= 1'b1;
                        close_req <= 1'b0;
                        stop_seen <= 1'b0;
                        last_half <= 8'd0;
                    end
                end
                OPEN: begin
                    if (closing)
                        close_req <= 1'b1;
                    if (closing & ~sync_seen) begin
                        state <= STOP;
                        dwell <= 3'd0;
                        win_stop <= 1'b1;
                        stop_seen <= 1'b1;
                    end else if (closing & stop_window) begin
                        state <= STOP;
                        dwell <= 3'd0;
                        win_stop <= 1'b1;
                        stop_seen <= 1'b1;
                        last_half <= ref_half;
                    end
                end
                // Wait for the lanes to see win_stop before trusting win_busy
                STOP: begin
                    if (dwell_done & (busy_q == 4'd0)) begin
                        state <= FLUSH;
                        dwell <= 3'd0;
                        win_open <= 1'b0;
                        win_stop <= 1'b0;
                    end
                end
                // Keep the lane clocks for the last corner-turn writes
                FLUSH: begin
                    if (dwell == 3'd3)
                        lane_core_on <= 4'd0;
                    if (dwell_done) begin
                        state <= IDLE;
                        fb_on <= 1'b0;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Time the start and the reference half

    always @(posedge clk) begin
        if (!rst_n) begin
            sync_seen <= 1'b0;
            lead <= 5'd0;
            win_start <= 1'b0;
            ref_run <= 1'b0;
            ref_pos <= 10'd0;
            ref_half <= 8'd0;
        end else if (state != OPEN & state != STOP) begin
            sync_seen <= 1'b0;
            lead <= 5'd0;
            win_start <= 1'b0;
            ref_run <= 1'b0;
            ref_pos <= 10'd0;
            ref_half <= 8'd0;
        end else begin
            if (state == OPEN & ~sync_seen & (sync_q != 4'd0) & ~closing)
                sync_seen <= 1'b1;
            // The pulse reaches sync_q one cycle late and lead counts from the
            // cycle after that, so lead 13 puts win_start 16 cycles after the
            // pulse, and lead 29 starts the reference half 16 cycles later.
            if (sync_seen & ~ref_run)
                lead <= lead + 5'd1;
            win_start <= sync_seen & ~ref_run & (lead == 5'd13);
            if (sync_seen & ~ref_run & (lead == 5'd29))
                ref_run <= 1'b1;
            if (ref_run) begin
                ref_pos <= ref_pos + 10'd1;
                if (ref_pos == 10'd1023)
                    ref_half <= ref_half + 8'd1;
            end
        end
    end

    // Count discarded halves. A discard in the cycle of a clear still counts.

    always @(posedge clk) begin
        if (!rst_n) begin
            clear_seen <= 1'b0;
            overrun_count <= 16'd0;
        end else begin
            clear_seen <= overrun_clear;
            if (clear_pulse)
                overrun_count <= {15'd0, discard};
            else if (discard & (overrun_count != 16'hFFFF))
                overrun_count <= overrun_count + 16'd1;
        end
    end

endmodule
