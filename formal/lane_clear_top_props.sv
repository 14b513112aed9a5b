// Window controller fall rule
module lane_clear_top_props (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       rx_window,
    input  wire [3:0] win_sync,
    input  wire [3:0] win_busy,
    input  wire       fb_busy,
    input  wire       discard,
    input  wire       overrun_clear
);

    wire        win_open;
    wire        win_start;
    wire        win_stop;
    wire [3:0]  lane_core_on;
    wire        fb_on;
    wire        fb_clear;
    wire        stop_seen;
    wire [7:0]  last_half;
    wire        draining;
    wire [15:0] overrun_count;

    win_ctrl dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .rx_window     (rx_window),
        .win_sync      (win_sync),
        .win_busy      (win_busy),
        .fb_busy       (fb_busy),
        .discard       (discard),
        .overrun_clear (overrun_clear),
        .win_open      (win_open),
        .win_start     (win_start),
        .win_stop      (win_stop),
        .lane_core_on  (lane_core_on),
        .fb_on         (fb_on),
        .fb_clear      (fb_clear),
        .stop_seen     (stop_seen),
        .last_half     (last_half),
        .draining      (draining),
        .overrun_count (overrun_count)
    );

    // Start in reset
    reg started = 1'b0;

    always @(posedge clk)
        started <= 1'b1;

    always @(*) begin
        if (!started)
            assume (!rst_n);
    end

    // Keep the last two cycles of the window, the reset and the lanes' busy,
    // and count the cycles that the window has been open
    reg       judged = 1'b0;
    reg       open_before = 1'b0;
    reg       reset_before = 1'b0;
    reg [3:0] busy_before = 4'd0;
    reg [3:0] busy_before2 = 4'd0;
    reg [2:0] open_run = 3'd0;

    always @(posedge clk) begin
        if (!rst_n)
            judged <= 1'b1;
        open_before <= win_open;
        reset_before <= !rst_n;
        busy_before <= win_busy;
        busy_before2 <= busy_before;
        if (!win_open)
            open_run <= 3'd0;
        else if (open_run != 3'd7)
            open_run <= open_run + 3'd1;
    end

    wire fall = judged && open_before && !win_open && !reset_before;

    // Check one property alone when ONLY names it
`ifndef ONLY
`define ONLY 0
`endif
    localparam int ONLY = `ONLY;

    always @(*) begin
        // Check that outside reset win_open falls only after every lane's
        // win_busy was low, two cycles before the fall is seen
        if (ONLY == 0 || ONLY == 1)
            top_fall_after_idle: assert (!fall || (busy_before2 == 4'd0));

        // Check that it falls only after at least 6 cycles high
        if (ONLY == 0 || ONLY == 2)
            top_open_lasts: assert (!fall || (open_run >= 3'd6));
    end

`ifdef REACH
    // Reach a fall outside reset
    always @(*) begin
        reach_top_fall: cover (fall);
    end
`endif

endmodule
