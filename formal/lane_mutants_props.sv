// Lane mutant equivalence
module lane_mutants_props (
    input  wire        adc_clk,
    input  wire        adc_rst_n,
    input  wire [95:0] adc_data,
    input  wire        adc_sync,
    input  wire        core_clk,
    input  wire        cfg_clk,
    input  wire        scan_clk,
    input  wire        scan_en,
    input  wire        scan_mode,
    input  wire        core_rst_n,
    input  wire        cfg_rst_n,
    input  wire        win_open,
    input  wire        win_start,
    input  wire        win_stop,
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [6:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    input  wire [7:0]  scan_in
);

    localparam TAPS = 11;

    wire        win_sync;
    wire        win_busy;
    wire        smp_valid;
    wire [15:0] smp_data0;
    wire [15:0] smp_data1;
    wire [5:0]  smp_elem;
    wire [5:0]  smp_time;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [7:0]  scan_out;

    // Lane as built, in functional mode
    rxfe_lane dut (
        .adc_clk   (adc_clk),
        .adc_rst_n (adc_rst_n),
        .adc_data  (adc_data),
        .adc_sync  (adc_sync),
        .core_clk  (core_clk),
        .cfg_clk   (cfg_clk),
        .scan_clk  (scan_clk),
        .scan_en   (1'b0),
        .scan_mode (1'b0),
        .core_rst_n(core_rst_n),
        .cfg_rst_n (cfg_rst_n),
        .win_open  (win_open),
        .win_start (win_start),
        .win_stop  (win_stop),
        .win_sync  (win_sync),
        .win_busy  (win_busy),
        .smp_valid (smp_valid),
        .smp_data0 (smp_data0),
        .smp_data1 (smp_data1),
        .smp_elem  (smp_elem),
        .smp_time  (smp_time),
        .reg_req   (reg_req),
        .reg_we    (reg_we),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata),
        .reg_ack   (reg_ack),
        .reg_rdata (reg_rdata),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    wire clk = dut.core_root;
    wire rst_n = dut.core_reset_n;
    wire clear = dut.clear;

    // Second copies of the gain stage and the sequencer. The configuration
    // below takes the mutated module for them, and the lane keeps its own.
    // Both sequencers see the lane's own gain data, which is cut to a free
    // value, because the mutations leave every data register alone.
    wire         x2_valid;
    wire [1:0]   x2_slot;
    wire [15:0]  x2_even_unused;
    wire [15:0]  x2_odd_unused;
    wire [2:0]   x2_flags;
    wire         gain_busy;

    gain_mul mut_gain (
        .clk      (clk),
        .rst_n    (rst_n),
        .clear    (clear),
        .x1_valid (dut.u_dp.x1_valid),
        .x1_slot  (dut.u_dp.x1_slot),
        .x1_even  (dut.u_dp.x1_even),
        .x1_odd   (dut.u_dp.x1_odd),
        .x1_flags (dut.u_dp.x1_flags),
        .gain     (dut.gain),
        .x2_valid (x2_valid),
        .x2_slot  (x2_slot),
        .x2_even  (x2_even_unused),
        .x2_odd   (x2_odd_unused),
        .x2_flags (x2_flags),
        .busy     (gain_busy)
    );

    wire [2:0]        row_select;
    wire              issue_valid;
    wire [2:0]        issue_phase;
    wire              issue_tag;
    wire              issue_real_a;
    wire              issue_real_b;
    wire              issue_update;
    wire [16*TAPS-1:0] window_a;
    wire [16*TAPS-1:0] window_b;
    wire [15:0]       reference_a;
    wire [15:0]       reference_b;
    wire              seq_busy;

    phase_seq #(
        .TAPS (TAPS)
    ) mut_seq (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (clear),
        .x2_valid     (x2_valid),
        .x2_slot      (x2_slot),
        .x2_even      (dut.u_dp.x2_even),
        .x2_odd       (dut.u_dp.x2_odd),
        .x2_flags     (x2_flags),
        .row_select   (row_select),
        .issue_valid  (issue_valid),
        .issue_phase  (issue_phase),
        .issue_tag    (issue_tag),
        .issue_real_a (issue_real_a),
        .issue_real_b (issue_real_b),
        .issue_update (issue_update),
        .window_a     (window_a),
        .window_b     (window_b),
        .reference_a  (reference_a),
        .reference_b  (reference_b),
        .busy         (seq_busy)
    );

    // The filter's valid chain and the window control, fed by the copies
    wire [7:0]            fir_write_en = 8'd0;
    wire [18*TAPS-1:0]    fir_write_row = {18*TAPS{1'b0}};
    wire [8*18*TAPS-1:0]  fir_coef_unused;
    wire                  fir_valid_unused;
    wire [2:0]            fir_phase_unused;
    wire                  fir_tag_unused;
    wire                  fir_real_a_unused;
    wire                  fir_real_b_unused;
    wire                  fir_update_unused;
    wire [15:0]           fir_a_unused;
    wire [15:0]           fir_b_unused;
    wire [15:0]           fir_next_unused;
    wire                  fir_busy;

    adapt_fir #(
        .TAPS (TAPS)
    ) mut_fir (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_en      (1'b0),
        .clear        (clear),
        .row_select   (row_select),
        .issue_valid  (issue_valid),
        .issue_phase  (issue_phase),
        .issue_tag    (issue_tag),
        .issue_real_a (issue_real_a),
        .issue_real_b (issue_real_b),
        .issue_update (issue_update),
        .window_a     (window_a),
        .window_b     (window_b),
        .write_en     (fir_write_en),
        .write_row    (fir_write_row),
        .coef         (fir_coef_unused),
        .y_valid      (fir_valid_unused),
        .y_phase      (fir_phase_unused),
        .y_tag        (fir_tag_unused),
        .y_real_a     (fir_real_a_unused),
        .y_real_b     (fir_real_b_unused),
        .y_update     (fir_update_unused),
        .y_a          (fir_a_unused),
        .y_b          (fir_b_unused),
        .next_y_a     (fir_next_unused),
        .busy         (fir_busy)
    );

    // The offset stage, the update engine and the output register are the
    // lane's own, because the checks below hold their inputs equal
    wire dp_busy = dut.u_dp.offset_busy | gain_busy | seq_busy | fir_busy | dut.u_dp.dlms_busy | dut.u_dp.y_valid;

    wire       win_clear_unused;
    wire       win_read_unused;
    wire [2:0] win_frame_unused;
    wire       win_mark_unused;
    wire       win_tag_unused;
    wire       win_sync_unused;
    wire       win_busy_copy;

    win_ctl mut_win (
        .clk       (clk),
        .rst_n     (rst_n),
        .win_open  (win_open),
        .win_start (win_start),
        .win_stop  (win_stop),
        .rd_valid  (dut.rd_valid),
        .rd_mark   (dut.rd_mark),
        .rd_real   (dut.rd_real),
        .conv_run  (dut.conv_run),
        .dp_busy   (dp_busy),
        .y_valid   (dut.y_valid),
        .clear     (win_clear_unused),
        .read_en   (win_read_unused),
        .frame_pos (win_frame_unused),
        .wd_mark   (win_mark_unused),
        .wd_tag    (win_tag_unused),
        .win_sync  (win_sync_unused),
        .win_busy  (win_busy_copy)
    );

    // Hold both copies to one power-up state
    reg power_up = 1'b1;

    always @(posedge clk)
        power_up <= 1'b0;

    always @(*) begin
        if (power_up) begin
            assume (mut_gain.select_valid == dut.u_dp.u_gain.select_valid);
            assume (mut_gain.select_slot == dut.u_dp.u_gain.select_slot);
            assume (mut_gain.select_flags == dut.u_dp.u_gain.select_flags);
            assume (mut_gain.product_valid == dut.u_dp.u_gain.product_valid);
            assume (mut_gain.product_slot == dut.u_dp.u_gain.product_slot);
            assume (mut_gain.product_flags == dut.u_dp.u_gain.product_flags);
            assume (mut_gain.x2_valid == dut.u_dp.u_gain.x2_valid);
            assume (mut_gain.x2_slot == dut.u_dp.u_gain.x2_slot);
            assume (mut_gain.x2_flags == dut.u_dp.u_gain.x2_flags);
            assume (mut_seq.assembly == dut.u_dp.u_seq.assembly);
            assume (mut_seq.held == dut.u_dp.u_seq.held);
            assume (mut_seq.held_valid == dut.u_dp.u_seq.held_valid);
            assume (mut_seq.held_opener == dut.u_dp.u_seq.held_opener);
            assume (mut_seq.held_tag == dut.u_dp.u_seq.held_tag);
            assume (mut_seq.held_real == dut.u_dp.u_seq.held_real);
            assume (mut_seq.select_valid == dut.u_dp.u_seq.select_valid);
            assume (mut_seq.load_valid == dut.u_dp.u_seq.load_valid);
            assume (mut_seq.load_phase == dut.u_dp.u_seq.load_phase);
            assume (mut_seq.taps == dut.u_dp.u_seq.taps);
            assume (mut_seq.row_select == dut.u_dp.u_seq.row_select);
            assume (mut_seq.issue_valid == dut.u_dp.u_seq.issue_valid);
            assume (mut_seq.issue_phase == dut.u_dp.u_seq.issue_phase);
            assume (mut_seq.issue_tag == dut.u_dp.u_seq.issue_tag);
            assume (mut_seq.issue_real_a == dut.u_dp.u_seq.issue_real_a);
            assume (mut_seq.issue_real_b == dut.u_dp.u_seq.issue_real_b);
            assume (mut_seq.issue_update == dut.u_dp.u_seq.issue_update);
            assume (mut_seq.reference_a == dut.u_dp.u_seq.reference_a);
            assume (mut_seq.reference_b == dut.u_dp.u_seq.reference_b);
            assume (mut_fir.part_valid == dut.u_dp.u_fir.part_valid);
            assume (mut_fir.product_valid == dut.u_dp.u_fir.product_valid);
            assume (mut_fir.sum_valid == dut.u_dp.u_fir.sum_valid);
            assume (mut_fir.round_valid == dut.u_dp.u_fir.round_valid);
            assume (mut_fir.y_valid == dut.u_dp.u_fir.y_valid);
            assume (mut_win.open_seen == dut.u_win.open_seen);
            assume (mut_win.clear == dut.u_win.clear);
            assume (mut_win.timed == dut.u_win.timed);
            assume (mut_win.armed == dut.u_win.armed);
            assume (mut_win.blind == dut.u_win.blind);
            assume (mut_win.armed_reads == dut.u_win.armed_reads);
            assume (mut_win.word_count == dut.u_win.word_count);
            assume (mut_win.stop_seen == dut.u_win.stop_seen);
            assume (mut_win.done == dut.u_win.done);
            assume (mut_win.read_en == dut.u_win.read_en);
            assume (mut_win.win_sync == dut.u_win.win_sync);
            assume (mut_win.win_busy == dut.u_win.win_busy);
        end
    end

    // Hold the core reset for the first 4 edges after power-up
    reg [2:0] edges = 3'd0;

    always @(posedge clk) begin
        if (edges != 3'd4)
            edges <= edges + 3'd1;
    end

    always @(*) begin
        if (edges != 3'd4)
            assume (!core_rst_n);
    end

`ifdef RTL_READS
    // Let win_open fall only after a cycle with win_busy low, or within four
    // samples of a low core reset input, as the top's own reset lowers it.
    // The FIFO keeps its read slots here, so no read rule is assumed, and
    // its marks and converter state are free.
    reg [2:0] reset_in_before = 3'd0;
    reg       open_before = 1'b0;
    reg       busy_before = 1'b0;

    always @(posedge clk) begin
        reset_in_before <= {reset_in_before[1:0], !core_rst_n};
        open_before <= win_open;
        busy_before <= win_busy;
    end

    wire reset_recent = !core_rst_n || (reset_in_before != 3'd0);

    always @(*) begin
        if (open_before && !win_open)
            assume (!busy_before || reset_recent);
    end

`else
    // The top lowers win_open only after it has seen win_busy low
    reg open_before = 1'b0;
    reg busy_before = 1'b0;

    always @(posedge clk) begin
        open_before <= win_open;
        busy_before <= win_busy;
    end

    always @(*) begin
        if (open_before && !win_open)
            assume (!busy_before);
    end

    // The FIFO's read side is cut to free outputs. It reads only after a
    // cycle with read_en high and the core reset released, and only in
    // its read slot, at most once every 4 cycles.
    reg       read_en_before = 1'b0;
    reg       reset_before = 1'b0;
    reg [1:0] since_read = 2'd0;

    always @(posedge clk) begin
        read_en_before <= dut.read_en;
        reset_before <= !rst_n;
        if (dut.rd_valid)
            since_read <= 2'd0;
        else if (since_read != 2'd3)
            since_read <= since_read + 2'd1;
    end

    // A read carries converter data only if the converter was running at
    // the read slot, and only such a read can carry a mark
    reg run_before = 1'b0;

    always @(posedge clk)
        run_before <= dut.conv_run;

    // After a window start the FIFO hunts, so its first word with converter
    // data is marked, until the converter stops
    reg locked = 1'b0;

    always @(posedge clk) begin
        if (!rst_n || clear || !dut.conv_run)
            locked <= 1'b0;
        else if (dut.rd_valid && dut.rd_real && dut.rd_mark)
            locked <= 1'b1;
    end

    always @(*) begin
        if (dut.rd_valid) begin
            if (dut.rd_real && !dut.rd_mark)
                assume (locked);
            assume (read_en_before);
            assume (!reset_before);
            assume (since_read == 2'd3);
            if (dut.rd_real)
                assume (run_before);
            if (dut.rd_mark)
                assume (dut.rd_real);
        end
    end

`endif

`ifdef FRAMED
    // The converter marks one word in 8, so marked reads are 8 reads apart
    reg [2:0] reads_since_mark = 3'd7;

    always @(posedge clk) begin
        if (dut.rd_valid && dut.rd_mark)
            reads_since_mark <= 3'd0;
        else if (dut.rd_valid && reads_since_mark != 3'd7)
            reads_since_mark <= reads_since_mark + 3'd1;
    end

    // A mark locks the lane only at a frame boundary, and a locked lane then
    // meets every mark at one
    reg boundary_before = 1'b1;

    always @(posedge clk)
        boundary_before <= (dut.frame_pos == 3'd0);

    always @(*) begin
        if (dut.rd_valid && dut.rd_mark) begin
            assume (reads_since_mark == 3'd7);
            assume (boundary_before);
        end
    end
`endif

    // Keep one bit of every sample, bit 0. The sequencer only moves whole
    // samples and never adds them, so each bit position is a copy of the
    // same network, and a difference at any bit shows at bit 0 with that
    // bit's data.
    localparam [463:0] HELD_BITS = {29{16'h0001}};
    localparam [415:0] TAP_BITS = {26{16'h0001}};
    localparam [95:0] WORD_BITS = {6{16'h0001}};

    always @(*) begin
        assume (dut.u_dp.x2_even[15:1] == 15'd0);
        assume (dut.u_dp.x2_odd[15:1] == 15'd0);
        assume ((dut.u_dp.u_seq.held & ~HELD_BITS) == 464'd0);
        assume ((mut_seq.held & ~HELD_BITS) == 464'd0);
        assume ((dut.u_dp.u_seq.taps & ~TAP_BITS) == 416'd0);
        assume ((mut_seq.taps & ~TAP_BITS) == 416'd0);
        assume ((dut.u_dp.u_seq.assembly & ~WORD_BITS) == 96'd0);
        assume ((mut_seq.assembly & ~WORD_BITS) == 96'd0);
        assume (dut.u_dp.u_seq.reference_a[15:1] == 15'd0);
        assume (mut_seq.reference_a[15:1] == 15'd0);
        assume (dut.u_dp.u_seq.reference_b[15:1] == 15'd0);
        assume (mut_seq.reference_b[15:1] == 15'd0);
    end

    // Judge from the first edge at which the power-up reset reaches the
    // flops. Before it the lane's outputs hold power-up values.
    reg judged = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            judged <= 1'b1;
    end

`ifdef BUSY_LEMMAS
    // Check that the copies' control registers follow the lane's. x2_valid
    // may differ only after the first edge of a reset. After a reset that
    // lasts one edge, the held word flags may differ until the next clear,
    // while no word is in flight. These strengthen the proof of
    // win_busy_same.
    reg reset_before_copy = 1'b0;
    reg reset_before_copy2 = 1'b0;
    reg clear_pending = 1'b0;

    always @(posedge clk) begin
        reset_before_copy <= !rst_n;
        reset_before_copy2 <= reset_before_copy;
        if (!rst_n)
            clear_pending <= 1'b1;
        else if (clear)
            clear_pending <= 1'b0;
    end

    wire first_reset_before = reset_before_copy && !reset_before_copy2;
    wire [1:0] held_valid = dut.u_dp.u_seq.held_valid;
    wire [1:0] copy_held_valid = mut_seq.held_valid;

    always @(*) begin
        if (judged && edges == 3'd4) begin
            gain_same: assert ({mut_gain.select_valid, mut_gain.product_valid, mut_gain.select_flags, mut_gain.product_flags, mut_gain.x2_flags, mut_gain.select_slot, mut_gain.product_slot, mut_gain.x2_slot} == {dut.u_dp.u_gain.select_valid, dut.u_dp.u_gain.product_valid, dut.u_dp.u_gain.select_flags, dut.u_dp.u_gain.product_flags, dut.u_dp.u_gain.x2_flags, dut.u_dp.u_gain.select_slot, dut.u_dp.u_gain.product_slot, dut.u_dp.u_gain.x2_slot});
            x2_valid_same: assert ((x2_valid == dut.u_dp.u_gain.x2_valid) || first_reset_before);
            held_same: assert (clear_pending || ({copy_held_valid, mut_seq.held_real} == {held_valid, dut.u_dp.u_seq.held_real}));
            pending_idle: assert (!clear_pending || (!dut.read_en && !dut.rd_valid && !dut.u_dp.u_offset.active && !dut.u_dp.u_offset.x1_valid && !dut.u_dp.u_gain.select_valid && !dut.u_dp.u_gain.product_valid && !dut.u_dp.u_gain.x2_valid && !mut_seq.select_valid));
            sequencer_same: assert ({mut_seq.select_valid, mut_seq.row_select, mut_seq.load_valid, mut_seq.load_phase, mut_seq.issue_valid, mut_seq.issue_phase} == {dut.u_dp.u_seq.select_valid, dut.u_dp.u_seq.row_select, dut.u_dp.u_seq.load_valid, dut.u_dp.u_seq.load_phase, dut.u_dp.u_seq.issue_valid, dut.u_dp.u_seq.issue_phase});
            opener0_same: assert (!held_valid[0] || !copy_held_valid[0] || (mut_seq.held_opener[0] == dut.u_dp.u_seq.held_opener[0]));
            opener1_same: assert (!held_valid[1] || !copy_held_valid[1] || (mut_seq.held_opener[1] == dut.u_dp.u_seq.held_opener[1]));
            filter_valid_same: assert ({mut_fir.part_valid, mut_fir.product_valid, mut_fir.sum_valid, mut_fir.round_valid, mut_fir.y_valid} == {dut.u_dp.u_fir.part_valid, dut.u_dp.u_fir.product_valid, dut.u_dp.u_fir.sum_valid, dut.u_dp.u_fir.round_valid, dut.u_dp.u_fir.y_valid});
            window_control_same: assert ({mut_win.open_seen, mut_win.clear, mut_win.timed, mut_win.armed, mut_win.blind, mut_win.armed_reads, mut_win.word_count, mut_win.stop_seen, mut_win.done, mut_win.read_en, mut_win.win_sync} == {dut.u_win.open_seen, dut.u_win.clear, dut.u_win.timed, dut.u_win.armed, dut.u_win.blind, dut.u_win.armed_reads, dut.u_win.word_count, dut.u_win.stop_seen, dut.u_win.done, dut.u_win.read_en, dut.u_win.win_sync});
        end
    end
`endif

    // Compare what the filter and the update engine take from a tagged
    // issue. They read row_select two cycles before the issue, and it is
    // issue_phase by then. Untagged issues give no sample and no update.
    wire dut_tagged = dut.u_dp.issue_valid & dut.u_dp.issue_tag;
    wire mut_tagged = issue_valid & issue_tag;

    always @(*) begin
        if (judged) begin
            tagged_issue_same: assert (mut_tagged == dut_tagged);
            if (dut_tagged) begin
                issue_phase_same: assert (issue_phase == dut.u_dp.issue_phase);
                issue_flags_same: assert ({issue_real_a, issue_real_b, issue_update} == {dut.u_dp.issue_real_a, dut.u_dp.issue_real_b, dut.u_dp.issue_update});
`ifndef CONTROL_ONLY
                window_same: assert ({window_a, window_b} == {dut.u_dp.window_a, dut.u_dp.window_b});
                reference_same: assert ({reference_a, reference_b} == {dut.u_dp.reference_a, dut.u_dp.reference_b});
`endif
            end
`ifndef TAGS_ONLY
            win_busy_same: assert (win_busy_copy == win_busy);
`endif
        end
    end

endmodule

config lane_mutants;
    design work.lane_mutants_props;
    default liblist work;
    instance lane_mutants_props.mut_gain liblist mutant work;
    instance lane_mutants_props.mut_seq liblist mutant work;
endconfig
