`timescale 1ns / 1ps

// Lane partition testbench

module rxfe_lane_tb;

    localparam int MAX_WORDS   = 65536;
    localparam int MAX_CYCLES  = 8192;
    localparam int MAX_SLOTS   = MAX_CYCLES / 4 + 4;
    localparam int MAX_PAIRS   = MAX_CYCLES / 8;
    localparam int MAX_TAPS    = 12;
    localparam int MAX_READS   = 512;
    localparam int HALF        = 1024;
    localparam int NO_SLOT     = 1 << 30;

    localparam bit [6:0] A_LANE_INFO = 7'h00;
    localparam bit [6:0] A_CTRL      = 7'h01;
    localparam bit [6:0] A_ADAPT_EN  = 7'h02;
    localparam bit [6:0] A_STATUS    = 7'h03;
    localparam bit [6:0] A_GAIN      = 7'h10;
    localparam bit [6:0] A_OFFSET    = 7'h18;
    localparam bit [6:0] A_COEF      = 7'h20;

    localparam int UNITY = 32'h10000;

    localparam int TONE    = 0;
    localparam int UNIFORM = 1;
    localparam int EXTREME = 2;
    localparam int GOLDEN  = 3;
    localparam int LEVER   = 4;

    // Lane ports
    logic        adc_clk = 1'b0;
    logic        adc_rst_n = 1'b0;
    logic [95:0] adc_data = '0;
    logic        adc_sync = 1'b0;
    logic        core_clk = 1'b0;
    logic        cfg_clk = 1'b0;
    logic        scan_clk = 1'b0;
    logic        scan_en = 1'b0;
    logic        scan_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;
    logic        core_rst_n = 1'b0;
    logic        cfg_rst_n = 1'b0;
    logic        win_open = 1'b0;
    logic        win_start = 1'b0;
    logic        win_stop = 1'b0;
    wire         win_sync;
    wire         win_busy;
    wire         smp_valid;
    wire  [15:0] smp_data0;
    wire  [15:0] smp_data1;
    wire  [5:0]  smp_elem;
    wire  [5:0]  smp_time;
    logic        reg_req = 1'b0;
    logic        reg_we = 1'b0;
    logic [6:0]  reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    wire         reg_ack;
    wire  [31:0] reg_rdata;

    rxfe_lane dut (
        .adc_clk    (adc_clk),
        .adc_rst_n  (adc_rst_n),
        .adc_data   (adc_data),
        .adc_sync   (adc_sync),
        .core_clk   (core_clk),
        .cfg_clk    (cfg_clk),
        .scan_clk   (scan_clk),
        .scan_en    (scan_en),
        .scan_mode  (scan_mode),
        .core_rst_n (core_rst_n),
        .cfg_rst_n  (cfg_rst_n),
        .win_open   (win_open),
        .win_start  (win_start),
        .win_stop   (win_stop),
        .win_sync   (win_sync),
        .win_busy   (win_busy),
        .smp_valid  (smp_valid),
        .smp_data0  (smp_data0),
        .smp_data1  (smp_data1),
        .smp_elem   (smp_elem),
        .smp_time   (smp_time),
        .reg_req    (reg_req),
        .reg_we     (reg_we),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------
    // Run settings and reporting

    string       test_name;
    int unsigned seed = 0;
    int          half_ps = 0;
    int          adc_phase_ps = 0;
    longint      watchdog_cycles = 200000;
    int          errors = 0;
    int          taps = 0;
    bit          verbose = 1'b0;
    int          centre = 0;
    longint      cycle = 0;

    function automatic void fail(string message);
        errors = errors + 1;
        if (errors <= 25)
            $display("ERROR cycle %0d: %s", cycle, message);
        if (errors == 25)
            $display("further errors are counted only");
    endfunction

    function automatic void note(string message);
        $display("[%0d] %s", cycle, message);
    endfunction

    // Random numbers, one stream for the sequence and one for the converter
    bit [63:0] seq_state = '0;
    bit [63:0] data_state = '0;

    function automatic bit [63:0] mix64(bit [63:0] z);
        z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
        z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
        return z ^ (z >> 31);
    endfunction

    function automatic int pick(int low, int high);
        seq_state = seq_state + 64'h9E3779B97F4A7C15;
        return low + int'(mix64(seq_state) % 64'(high - low + 1));
    endfunction

    function automatic int data_pick(int low, int high);
        data_state = data_state + 64'h9E3779B97F4A7C15;
        return low + int'(mix64(data_state) % 64'(high - low + 1));
    endfunction

    function automatic real data_uniform();
        data_state = data_state + 64'h9E3779B97F4A7C15;
        return real'(mix64(data_state) >> 11) / 9007199254740992.0;
    endfunction

    // ------------------------------------------------------------------
    // Arithmetic

    function automatic longint saturate(longint value, int bits);
        longint high;
        longint low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low = -(longint'(1) <<< (bits - 1));
        if (value > high)
            return high;
        if (value < low)
            return low;
        return value;
    endfunction

    function automatic longint from_bits(longint value, int bits);
        longint mask;
        mask = (longint'(1) <<< bits) - 1;
        value = value & mask;
        if (value >= (longint'(1) <<< (bits - 1)))
            value = value - (longint'(1) <<< bits);
        return value;
    endfunction

    function automatic bit [31:0] extend(longint value, int bits);
        return 32'(from_bits(value, bits));
    endfunction

    // ------------------------------------------------------------------
    // Clocks
    //
    // Every lane clock is derived from one reference edge in this process,
    // so the core and configuration domains sample each other exactly as the
    // gates and the divider of the top would present them.

    bit     ref_clk = 1'b0;
    bit     gate_window = 1'b0;
    bit     gate_reset = 1'b0;
    bit     gate_access = 1'b0;
    bit     gate_cfg = 1'b0;
    bit     divider = 1'b0;
    bit     next_divider = 1'b0;
    bit [1:0] divider_sync = '0;
    bit     core_edge = 1'b0;
    bit     cfg_edge = 1'b0;
    longint cfg_edges = 0;
    bit     clocked_since_release = 1'b0;

    // lane clock edges by reference cycle, for crossings that span a stop
    localparam int MAX_EDGES = 1 << 18;
    bit     lane_edge [MAX_EDGES];

    initial begin : clock_source
        for (int c = 0; c < MAX_EDGES; c++)
            lane_edge[c] = 1'b0;
        ref_clk = 1'b0;
        core_clk = 1'b0;
        cfg_clk = 1'b0;
        cycle = 0;
        cfg_edges = 0;
        divider = 1'b0;
        divider_sync = 2'b00;
        core_edge = 1'b0;
        cfg_edge = 1'b0;
        wait (half_ps > 0);
        forever begin
            #(half_ps * 1ps);
            cycle = cycle + 1;
            next_divider = divider_sync[1] ? !divider : 1'b0;
            divider_sync = {divider_sync[0], core_rst_n};
            core_edge = gate_window || gate_reset;
            if (cycle < MAX_EDGES)
                lane_edge[cycle] = core_edge;
            if (!core_edge)
                clocked_since_release = 1'b0;
            cfg_edge = !divider && next_divider && (gate_access || gate_cfg);
            ref_clk = 1'b1;
            if (core_edge)
                core_clk = 1'b1;
            if (cfg_edge)
                cfg_clk = 1'b1;
            else if (divider && !next_divider)
                cfg_clk = 1'b0;
            divider = next_divider;
            if (cfg_edge)
                cfg_edges = cfg_edges + 1;
            if (cycle > watchdog_cycles) begin
                $display("BENCH FAIL watchdog after %0d cycles", cycle);
                $fatal(1, "watchdog");
            end
            #(half_ps * 1ps);
            ref_clk = 1'b0;
            core_clk = 1'b0;
        end
    end

    function automatic longint now_ps();
        return longint'($realtime * 1000.0);
    endfunction

    task automatic tick();
        @(negedge ref_clk);
    endtask

    task automatic wait_cycles(int count);
        repeat (count) @(negedge ref_clk);
    endtask

    // ------------------------------------------------------------------
    // Converter

    bit [95:0] conv_data [MAX_WORDS];
    bit        conv_mark [MAX_WORDS];
    longint    conv_edge_ps [MAX_WORDS];
    int        stream_index = 0;
    int        stream_jump = 0;
    bit        conv_made [MAX_WORDS];
    int        mark_phase = 0;
    int        signal_mode = 0;
    int        lever_sign = 1;
    int        golden_base = 0;

    real tone_freq = 0.0;
    real tone_overtone = 0.0;
    real tone_amp = 0.0;
    real tone_gain [8];
    real tone_skew [8];
    real tone_offset [8];
    real tone_noise = 0.0;

    logic [96:0] golden_words [0:4095];
    logic [31:0] golden_samples [0:MAX_CYCLES - 1];
    longint      golden_offset [8];
    longint      golden_coef [8][MAX_TAPS];
    int          golden_count = 0;

    function automatic int tone_sample(int index, int p);
        real n;
        real v;
        n = 8.0 * index + p + tone_skew[p];
        v = tone_amp * $sin(6.283185307179586 * tone_freq * n)
          + 0.25 * tone_amp * $sin(6.283185307179586 * tone_overtone * n);
        v = v * tone_gain[p] + tone_offset[p] + tone_noise * (data_uniform() - 0.5);
        if (v > 2047.0)
            v = 2047.0;
        if (v < -2048.0)
            v = -2048.0;
        return int'(v);
    endfunction

    function automatic void make_word(int index);
        int value;
        bit [95:0] word;
        bit mark;
        word = '0;
        mark = ((index % 8) == mark_phase);
        if ((index - mark_phase) % 2 == 0)
            lever_sign = data_pick(0, 1) ? 1 : -1;
        for (int p = 0; p < 8; p++) begin
            case (signal_mode)
                TONE:    value = tone_sample(index, p);
                UNIFORM: value = data_pick(-2048, 2047);
                EXTREME: begin
                    case (data_pick(0, 3))
                        0: value = 2047;
                        1: value = -2048;
                        default: value = data_pick(-2048, 2047);
                    endcase
                end
                LEVER: begin
                    if ((index - mark_phase) % 2 == 0 && p == 1)
                        value = lever_sign * data_pick(250, 350);
                    else if ((index - mark_phase) % 2 == 1 && p == 0)
                        value = lever_sign * 2047;
                    else
                        value = data_pick(-16, 16);
                end
                default: value = 0;
            endcase
            word[12 * p +: 12] = 12'(value);
        end
        if (signal_mode == GOLDEN) begin
            if (index >= golden_base && index - golden_base < golden_count) begin
                word = golden_words[index - golden_base][95:0];
                mark = golden_words[index - golden_base][96];
            end else begin
                mark = 1'b0;
            end
        end
        conv_data[index] = word;
        conv_mark[index] = mark;
        conv_made[index] = 1'b1;
    endfunction

    initial begin : converter_clock
        adc_clk = 1'b0;
        wait (half_ps > 0);
        #(adc_phase_ps * 1ps);
        forever begin
            adc_clk = 1'b1;
            #(4 * half_ps * 1ps);
            adc_clk = 1'b0;
            #(4 * half_ps * 1ps);
        end
    end

    // drive each word for the next rising converter edge
    always @(negedge adc_clk) begin
        stream_index = stream_index + 1 + stream_jump;
        stream_jump = 0;
        if (stream_index >= MAX_WORDS) begin
            $display("BENCH FAIL converter stream longer than the bench stores");
            $fatal(1, "stream");
        end
        if (!conv_made[stream_index])
            make_word(stream_index);
        adc_data = conv_data[stream_index];
        adc_sync = conv_mark[stream_index];
    end

    always @(posedge adc_clk)
        conv_edge_ps[stream_index] = now_ps();

    // latest marked word written at least two core cycles before a read edge
    function automatic int marked_word_before(longint at_ps);
        int w;
        w = stream_index;
        while (w >= 0 && !(conv_mark[w] && conv_edge_ps[w] != 0 && conv_edge_ps[w] <= at_ps - 4 * half_ps))
            w = w - 1;
        if (w < 0) begin
            fail("win_sync with no marked word written before it");
            return 0;
        end
        if (at_ps - conv_edge_ps[w] > 64 * half_ps)
            fail($sformatf("win_sync %0d ps after its marked word was written", at_ps - conv_edge_ps[w]));
        return w;
    endfunction

    // latest word of the stream written before a time
    function automatic int word_before(longint at_ps);
        int w;
        w = stream_index;
        while (w > 0 && !(conv_edge_ps[w] != 0 && conv_edge_ps[w] <= at_ps))
            w = w - 1;
        return w;
    endfunction

    function automatic longint edge_ps(longint at_cycle);
        return (2 * at_cycle - 1) * half_ps;
    endfunction

    // ------------------------------------------------------------------
    // Register bus master on the lane's cfg_clk

    int     ack_latency = 0;
    bit     relaxed_access = 1'b0;
    longint last_read_edge = 0;

    task automatic await_cfg_edge(output bit timed_out, input int limit);
        longint seen;
        int waited;
        seen = cfg_edges;
        waited = 0;
        timed_out = 1'b0;
        while (cfg_edges == seen) begin
            tick();
            waited = waited + 1;
            if (waited > limit) begin
                timed_out = 1'b1;
                return;
            end
        end
    endtask

    // The protocol runs in one process, so that it is built only once.
    bit        bus_go = 1'b0;
    bit        bus_write = 1'b0;
    bit [6:0]  bus_addr = '0;
    bit [31:0] bus_wdata = '0;
    bit [31:0] bus_rdata = '0;

    always begin : register_master
        bit timed_out;
        int edges;
        int limit;
        wait (bus_go);

        // present the request and open the lane's cfg_clk gate
        reg_req = 1'b1;
        reg_we = bus_write;
        reg_addr = bus_addr;
        reg_wdata = bus_wdata;
        gate_access = 1'b1;
        limit = relaxed_access ? 12 : 4;

        // wait for the acknowledge
        edges = 0;
        forever begin
            await_cfg_edge(timed_out, 8);
            if (timed_out) begin
                fail("cfg_clk stopped during a register access");
                break;
            end
            edges = edges + 1;
            if (reg_ack === 1'b1)
                break;
            if (reg_ack !== 1'b0)
                fail("reg_ack unknown during an access");
            if (edges >= limit) begin
                fail($sformatf("no reg_ack within %0d cfg cycles (addr 0x%02h)", limit, bus_addr));
                break;
            end
        end
        bus_rdata = reg_rdata;
        last_read_edge = cycle;
        if (reg_ack === 1'b1) begin
            if (!bus_write && $isunknown(reg_rdata))
                fail($sformatf("reg_rdata unknown (addr 0x%02h)", bus_addr));
            if (!relaxed_access) begin
                if (ack_latency == 0)
                    ack_latency = edges;
                else if (edges != ack_latency)
                    fail($sformatf("reg_ack after %0d cfg edges, earlier after %0d", edges, ack_latency));
            end
        end

        // hold the request one more cycle, as the top does, and drop it with
        // the other request lines set to values that the lane must ignore
        await_cfg_edge(timed_out, 8);
        if (reg_ack !== 1'b0)
            fail("reg_ack high for more than one cycle");
        reg_req = 1'b0;
        reg_we = 1'b1;
        reg_addr = 7'(pick(0, 127));
        reg_wdata = 32'(pick(0, 32'h7FFFFFFF));
        await_cfg_edge(timed_out, 8);
        if (reg_ack !== 1'b0)
            fail("reg_ack for a request already acknowledged");
        gate_access = 1'b0;
        bus_go = 1'b0;
    end

    task automatic reg_access(input bit write, input bit [6:0] addr, input bit [31:0] wdata,
                              output bit [31:0] rdata);
        bus_write = write;
        bus_addr = addr;
        bus_wdata = wdata;
        bus_go = 1'b1;
        wait (!bus_go);
        rdata = bus_rdata;
    endtask

    task automatic reg_write(bit [6:0] addr, bit [31:0] value);
        bit [31:0] unused;
        reg_access(1'b1, addr, value, unused);
    endtask

    task automatic reg_read(input bit [6:0] addr, output bit [31:0] value);
        reg_access(1'b0, addr, 32'h0, value);
    endtask

    task automatic expect_read(bit [6:0] addr, bit [31:0] expected, string what);
        bit [31:0] value;
        reg_read(addr, value);
        if (value !== expected)
            fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, value, expected));
    endtask

    // ------------------------------------------------------------------
    // Register shadow and model state

    int     shadow_gain [8];
    bit     shadow_offset_en = 1'b0;
    int     shadow_offset_shift = 0;
    int     shadow_mu = 0;
    bit [7:0] shadow_adapt = '0;

    longint model_acc [8];
    longint model_coef [8][MAX_TAPS];

    function automatic void shadow_reset();
        for (int p = 0; p < 8; p++)
            shadow_gain[p] = UNITY;
        shadow_offset_en = 1'b1;
        shadow_offset_shift = 10;
        shadow_mu = 1;
        shadow_adapt = 8'h00;
    endfunction

    function automatic void model_reset();
        for (int p = 0; p < 8; p++) begin
            model_acc[p] = 0;
            for (int j = 0; j < MAX_TAPS; j++)
                model_coef[p][j] = (j == centre) ? UNITY : 0;
        end
    endfunction

    function automatic bit [31:0] shadow_ctrl();
        return {12'h0, 4'(shadow_mu), 4'h0, 4'(shadow_offset_shift), 7'h0, shadow_offset_en};
    endfunction

    function automatic longint model_offset(int p);
        return saturate((model_acc[p] + 2048) >>> 12, 12);
    endfunction

    task automatic write_gain(int p, int value);
        shadow_gain[p] = int'(from_bits(value, 18));
        reg_write(A_GAIN + 7'(p), 32'(value));
    endtask

    task automatic write_ctrl(bit enable, int shift, int mu);
        shadow_offset_en = enable;
        shadow_offset_shift = shift;
        shadow_mu = mu;
        reg_write(A_CTRL, shadow_ctrl());
    endtask

    task automatic write_adapt(bit [7:0] mask);
        shadow_adapt = mask & 8'hFE;
        reg_write(A_ADAPT_EN, {24'h0, mask});
    endtask

    // Read-back runs in one process, so that it is built only once.
    bit    readback_go = 1'b0;
    bit    readback_config = 1'b0;
    string readback_where;

    task automatic check_config(string where);
        readback_where = where;
        readback_config = 1'b1;
        readback_go = 1'b1;
        wait (!readback_go);
    endtask

    task automatic check_state(string where);
        readback_where = where;
        readback_config = 1'b0;
        readback_go = 1'b1;
        wait (!readback_go);
    endtask

    always begin : readback
        wait (readback_go);
        if (readback_config)
            config_now(readback_where);
        else
            state_now(readback_where);
        readback_go = 1'b0;
    end

    task automatic config_now(string where);
        expect_read(A_LANE_INFO, 32'(taps), {where, " LANE_INFO"});
        expect_read(A_CTRL, shadow_ctrl(), {where, " CTRL"});
        expect_read(A_ADAPT_EN, {24'h0, shadow_adapt}, {where, " ADAPT_EN"});
        for (int p = 0; p < 8; p++)
            expect_read(A_GAIN + 7'(p), extend(shadow_gain[p], 18), $sformatf("%s GAIN[%0d]", where, p));
    endtask

    task automatic state_now(string where);
        bit [31:0] value;
        bit [31:0] expected;
        for (int p = 0; p < 8; p++)
            expect_read(A_OFFSET + 7'(p), extend(model_offset(p), 12), $sformatf("%s OFFSET[%0d]", where, p));
        for (int p = 0; p < 8; p++) begin
            for (int j = 0; j < 12; j++) begin
                reg_read(A_COEF + 7'(12 * p + j), value);
                expected = (j < taps) ? extend(model_coef[p][j], 18) : 32'h0;
                if (value !== expected)
                    fail($sformatf("%s COEF[%0d][%0d] reads 0x%08h, model 0x%08h", where, p, j, value, expected));
            end
        end
        note($sformatf("%s: offsets and coefficients read back", where));
    endtask

    // ------------------------------------------------------------------
    // Window bookkeeping
    //
    // The sequence writes the first group, the monitor the second. The
    // monitor runs 1 ps after each falling reference edge, so it sees the
    // inputs that the sequence set at that edge and the outputs of the last
    // rising edge.

    int     window_number = 0;
    bit     window_active = 1'b0;
    longint open_cycle = 0;
    bit     start_given = 1'b0;
    bit     start_early = 1'b0;
    bit     nominal_time0 = 1'b0;
    longint start_cycle = 0;
    bit     stop_given = 1'b0;
    longint stop_cycle = 0;
    bit     aborted = 1'b0;
    longint relax_until = 0;
    longint sync_relax_from = 0;
    longint sync_relax_until = 0;
    bit     adc_reset_seen = 1'b0;
    bit     converter_settled = 1'b0;
    longint adc_up_cycle = 0;
    longint adc_up_ps = -1;
    longint adc_down_ps = 0;
    longint start_down_ps = -1;
    longint start_up_ps = -1;
    longint core_release_cycle = -1;
    longint adc_assert_cycle = 0;
    longint adc_release_cycle = 0;
    int     expected_cycles = 0;
    bit     judging = 1'b0;

    bit     time0_found = 1'b0;
    longint time0_cycle = 0;
    int     time0_word = 0;
    int     syncs_since_open = 0;
    longint last_sync_cycle = 0;
    longint first_sync_cycle = 0;
    int     first_sync_word = 0;
    bit     sync_at_frame [MAX_PAIRS + 8];
    int     out_count = 0;
    longint out_cycle [MAX_CYCLES];
    bit [15:0] out_data0 [MAX_CYCLES];
    bit [15:0] out_data1 [MAX_CYCLES];
    bit     window_done = 1'b0;
    longint done_cycle = 0;
    bit     busy_fell = 1'b0;
    int     output_latency = 0;
    int     busy_tail = 0;
    longint early_fall = 0;
    longint early_fall_other = 0;
    bit     return_timed = 1'b0;
    int     read_lag = 0;
    int     first_latency = 0;

    // window settings for the model
    int     cfg_gain_early [8];
    int     cfg_gain_late [8];
    int     cfg_switch_slot = 0;
    bit     cfg_offset_en = 1'b0;
    int     cfg_offset_shift = 0;
    int     cfg_mu = 0;
    bit [7:0] cfg_adapt = '0;
    int     skip_from = 0;
    int     skip_to = 0;

    // coefficient reads during a window
    int     read_count = 0;
    longint read_edge [MAX_READS];
    int     read_phase [MAX_READS];
    int     read_tap [MAX_READS];
    longint read_value [MAX_READS];

    function automatic void snapshot_config();
        for (int p = 0; p < 8; p++) begin
            cfg_gain_early[p] = shadow_gain[p];
            cfg_gain_late[p] = shadow_gain[p];
        end
        cfg_switch_slot = NO_SLOT;
        cfg_offset_en = shadow_offset_en;
        cfg_offset_shift = (shadow_offset_shift < 4) ? 4 : shadow_offset_shift;
        cfg_mu = shadow_mu;
        cfg_adapt = shadow_adapt & 8'hFE;
    endfunction

    function automatic void clear_window();
        start_given = 1'b0;
        start_early = 1'b0;
        nominal_time0 = 1'b0;
        stop_given = 1'b0;
        aborted = 1'b0;
        adc_reset_seen = 1'b0;
        sync_relax_from = -1;
        sync_relax_until = -1;
        expected_cycles = -1;
        time0_found = 1'b0;
        syncs_since_open = 0;
        last_sync_cycle = -1;
        first_sync_cycle = -1;
        out_count = 0;
        window_done = 1'b0;
        busy_fell = 1'b0;
        early_fall = -1;
        early_fall_other = -1;
        return_timed = 1'b0;
        read_count = 0;
        skip_from = 0;
        skip_to = 0;
        for (int k = 0; k < MAX_PAIRS + 8; k++)
            sync_at_frame[k] = 1'b0;
        snapshot_config();
    endfunction

    // ------------------------------------------------------------------
    // Output monitor

    task automatic monitor_sync();
        longint k;
        int word;
        if (win_sync !== 1'b1)
            return;
        word = marked_word_before(now_ps() - 1 - half_ps);
        if (verbose)
            note($sformatf("win_sync for converter word %0d", word));
        if (!window_active) begin
            if (cycle > relax_until)
                fail("win_sync outside a window");
            return;
        end
        if (aborted)
            return;
        syncs_since_open = syncs_since_open + 1;
        if (syncs_since_open == 1) begin
            first_sync_cycle = cycle;
            first_sync_word = word;
            start_down_ps = adc_down_ps;
            start_up_ps = adc_up_ps;
        end

        // The first read comes within 6 cycles of the open and a marked word
        // within the next 8 words, so a later first pulse means a marked word
        // went by unsignalled.
        if (syncs_since_open == 1 && converter_settled && open_cycle > relax_until && cycle - open_cycle > 34)
            fail($sformatf("first win_sync %0d cycles after the window opened", cycle - open_cycle));
        if (last_sync_cycle >= 0 && cycle - last_sync_cycle != 32 && !adc_reset_seen && cycle > relax_until)
            fail($sformatf("win_sync %0d cycles after the previous one", cycle - last_sync_cycle));
        last_sync_cycle = cycle;
        if (stop_given && !time0_found && cycle > stop_cycle + 3) begin
            fail("win_sync after win_stop before time 0");
            return;
        end
        if (nominal_time0) begin
            if (!time0_found) begin
                fail("win_sync while the converter is in reset");
                return;
            end
            if (time0_word < 0) begin
                if ((cycle - time0_cycle) % 32 != 0) begin
                    fail($sformatf("win_sync %0d cycles after the nominal time 0, off the frame grid", cycle - time0_cycle));
                    return;
                end
                time0_word = word - 8 * int'((cycle - time0_cycle) / 32);
                note($sformatf("window %0d: converter back, time 0 would be converter word %0d", window_number, time0_word));
            end
        end
        if (!time0_found) begin
            if (start_given && (cycle >= start_cycle + 4 || (start_early && cycle > start_cycle))) begin
                time0_found = 1'b1;
                time0_cycle = cycle;
                time0_word = word;
                sync_at_frame[0] = 1'b1;
                read_lag = time0_word - word_before(edge_ps(cycle) - 4 * half_ps);
                note($sformatf("window %0d: time 0 is converter word %0d", window_number, word));
            end else if (start_given && cycle > start_cycle - 4) begin
                fail("bench placed win_start within 4 cycles of a win_sync");
            end
            return;
        end
        k = cycle - time0_cycle;
        if (sync_relax_from >= 0 && cycle >= sync_relax_from && (sync_relax_until < 0 || cycle <= sync_relax_until)) begin
            if (k % 32 == 0 && word == time0_word + 8 * int'(k / 32) && k / 32 < MAX_PAIRS + 8)
                sync_at_frame[k / 32] = 1'b1;
            return;
        end
        if (k % 32 != 0) begin
            fail($sformatf("win_sync %0d cycles after time 0, off the frame grid", k));
            return;
        end
        if (word != time0_word + 8 * int'(k / 32))
            fail($sformatf("win_sync for converter word %0d, expected %0d", word, time0_word + 8 * int'(k / 32)));
        if (expected_cycles >= 0 && k / 32 > expected_cycles / 32)
            fail("win_sync after the look-ahead word");
        if (k / 32 < MAX_PAIRS + 8)
            sync_at_frame[k / 32] = 1'b1;
    endtask

    task automatic monitor_samples();
        int m;
        int p;
        bit [5:0] elem;
        bit [5:0] frame;
        if (smp_valid === 1'b1) begin
            if (!window_active) begin
                if (cycle > relax_until)
                    fail("smp_valid outside a window");
                return;
            end
            if (aborted)
                return;
            if (!time0_found && nominal_time0 && start_given && first_latency > 0) begin
                time0_found = 1'b1;
                time0_cycle = cycle - first_latency;
                time0_word = -1;
                sync_relax_from = time0_cycle;
                if (time0_cycle - start_cycle < 20 || time0_cycle - start_cycle > 30)
                    fail($sformatf("nominal time 0 %0d cycles after win_start", time0_cycle - start_cycle));
                note($sformatf("window %0d: nominal time 0 %0d cycles after win_start", window_number, time0_cycle - start_cycle));
            end
            if (!time0_found) begin
                fail("smp_valid before time 0");
                return;
            end
            if (expected_cycles >= 0 && out_count >= expected_cycles) begin
                if (out_count == expected_cycles)
                    fail("smp_valid after the last half");
                out_count = out_count + 1;
                return;
            end
            if (out_count >= MAX_CYCLES) begin
                fail("window longer than the bench stores");
                return;
            end
            if (out_count > 0 && cycle != out_cycle[out_count - 1] + 1)
                fail($sformatf("gap of %0d cycles in the tagged output", cycle - out_cycle[out_count - 1] - 1));
            if (out_count == 0) begin
                output_latency = int'(cycle - time0_cycle);
                if (first_latency < 0)
                    first_latency = output_latency;
                else if (output_latency != first_latency)
                    fail($sformatf("first sample %0d cycles after time 0, earlier %0d", output_latency, first_latency));
            end
            m = out_count / 8;
            p = out_count % 8;
            elem = 6'(16 * (m % 4) + p);
            frame = 6'(m / 4);
            if (smp_elem !== elem || smp_time !== frame)
                fail($sformatf("sample %0d tagged element %0d time %0d, expected element %0d time %0d",
                               out_count, smp_elem, smp_time, elem, frame));
            if ($isunknown({smp_data0, smp_data1}))
                fail("smp_data unknown while smp_valid");
            out_cycle[out_count] = cycle;
            out_data0[out_count] = smp_data0;
            out_data1[out_count] = smp_data1;
            out_count = out_count + 1;
            if (expected_cycles >= 0 && out_count == expected_cycles) begin
                window_done = 1'b1;
                done_cycle = cycle;
            end
        end else if (window_active && !aborted && out_count > 0 && !window_done) begin
            if (expected_cycles < 0 || out_count < expected_cycles)
                if (out_cycle[out_count - 1] == cycle - 1)
                    fail($sformatf("tagged output stopped after %0d cycles", out_count));
        end
    endtask

    // cycles after the last sample for which the last update keeps win_busy high
    function automatic int busy_hold();
        int hold;
        hold = 1;
        if (nominal_time0)
            return hold;
        for (int p = 1; p < 8; p++)
            if (cfg_adapt[p] && p - 5 > hold)
                hold = p - 5;
        return hold;
    endfunction

    // Pair the words read before time 0 from the first read to the last, and
    // give the edge at which win_busy falls. Marked words are read every 32
    // edges from the first one.
    function automatic longint pairing_fall(longint first, longint marked, longint last);
        longint issued;
        bit     mark;
        bit     opens;
        bit [1:0] held;
        bit [1:0] held_opens;
        held = 2'b00;
        held_opens = 2'b00;
        issued = -1;
        for (longint r = first; r <= last; r += 4) begin
            mark = (r >= marked) && ((r - marked) % 32 == 0);
            opens = mark || !(held[0] && held_opens[0]);
            if (held[1] && held_opens[1] && held[0] && !held_opens[0])
                issued = r;
            held = {held[0], 1'b1};
            held_opens = {held_opens[0], opens};
        end
        if (issued >= 0 && issued + 25 > last + 10)
            return issued + 25;
        return last + 10;
    endfunction

    // Edges at which the read side can first see the converter running,
    // from the release of its reset: two adc_clk stages, four writes and two
    // core_clk stages. A release that comes with an adc_clk edge can be taken
    // one adc_clk edge later. A flag that rises while the lane clock runs can
    // be seen one edge late, but one that rose while the clock was stopped is
    // seen at the second edge after the restart.
    longint return_edge [4];
    int     return_count = 0;

    // first lane clock edge at or after a reference edge, edges to come taken as running
    function automatic longint lane_edge_from(longint from);
        longint at;
        at = from;
        while (at <= cycle && at < MAX_EDGES && !lane_edge[at])
            at = at + 1;
        return at;
    endfunction

    function automatic longint first_adc_edge(longint at_ps);
        longint period;
        period = 8 * half_ps;
        return adc_phase_ps + period * ((at_ps - adc_phase_ps + period - 1) / period);
    endfunction

    function automatic longint edge_after(longint at_ps);
        return (at_ps + half_ps) / (2 * half_ps) + 1;
    endfunction

    function automatic bit with_adc_edge(longint at_ps);
        return first_adc_edge(at_ps) - at_ps <= 1;
    endfunction

    function automatic void return_timing(longint released_ps);
        longint period;
        longint written;
        longint core;
        longint flagged;
        longint seen;
        period = 8 * half_ps;
        return_count = 0;
        for (int late = 0; late < 2; late++) begin
            if (late == 1 && !with_adc_edge(released_ps))
                break;
            written = first_adc_edge(released_ps) + period * (5 + late);
            core = edge_after(written);
            flagged = lane_edge_from(core);
            seen = lane_edge_from(flagged + 1);
            return_edge[return_count] = seen;
            return_count = return_count + 1;
            if (flagged == core) begin
                return_edge[return_count] = lane_edge_from(seen + 1);
                return_count = return_count + 1;
            end
        end
    endfunction

    // Whether the lane saw the running flag low between the converter's
    // reset and its return: 2 surely, 1 perhaps, 0 never. The flag falls at
    // the third adc_clk edge of the reset, and only the first lane edge after
    // that can sample it either way.
    function automatic int flag_low_seen(longint asserted_ps, longint released_ps);
        longint period;
        longint fall;
        longint rise;
        longint at;
        if (asserted_ps < 0 || released_ps < asserted_ps)
            return 0;
        period = 8 * half_ps;
        fall = first_adc_edge(asserted_ps) + 2 * period;
        rise = first_adc_edge(released_ps) + 5 * period;
        at = lane_edge_from(edge_after(fall + (with_adc_edge(asserted_ps) ? period : 0) + 2 * half_ps - 1));
        if (edge_ps(at) < rise)
            return 2;
        at = lane_edge_from(edge_after(fall));
        if (edge_ps(at) < rise + (with_adc_edge(released_ps) ? period : 0))
            return 1;
        return 0;
    endfunction

    // Edges at which win_busy may fall after win_stop before time 0. The first
    // win_sync fixes the read slots, so the prediction needs one before the
    // stop, and it gives -1 without. Reads start at the first slot at least
    // 2 edges after the open and end at the last slot at or before the stop.
    // After a converter return near the open, a return seen 2 edges before
    // that slot, later than the open, delays the first read by one slot. The
    // window start's clear takes precedence over a return seen at the open
    // itself. A later return delays the hunt for the marked word. Each
    // return edge that the release allows and that fits the first win_sync
    // gives one prediction.
    function automatic void early_stop_falls();
        longint marked;
        longint slot;
        longint last;
        longint first;
        longint hunt;
        longint fall;
        early_fall = -1;
        early_fall_other = -1;
        if (first_sync_cycle < 0 || adc_reset_seen)
            return;
        marked = first_sync_cycle - 1;
        if (marked > stop_cycle || marked < open_cycle + 2)
            return;
        slot = marked - 4 * ((marked - open_cycle - 2) / 4);
        last = marked + 4 * ((stop_cycle - marked) / 4);
        if (converter_settled) begin
            early_fall = pairing_fall(slot, marked, last);
            return;
        end
        if (!adc_rst_n || adc_up_ps < 0 || !clocked_since_release)
            return;

        // try each return edge against the first marked word read
        return_timing(adc_up_ps);
        for (int k = 0; k < return_count; k++) begin
            first = slot;
            hunt = slot;
            if (return_edge[k] == slot - 2 && return_edge[k] > open_cycle) begin
                first = slot + 4;
                hunt = slot + 4;
            end else if (return_edge[k] >= slot) begin
                hunt = slot + 4 * ((return_edge[k] + 6 - slot) / 4);
            end
            if (marked < hunt || marked >= hunt + 32)
                continue;
            fall = pairing_fall(first, marked, last);
            if (early_fall < 0)
                early_fall = fall;
            else if (fall != early_fall)
                early_fall_other = fall;
        end
        if (early_fall < 0)
            fail($sformatf("first marked word read %0d edges after the open, which no converter return at edges %0d to %0d gives",
                           marked - open_cycle, return_edge[0] - open_cycle, return_edge[return_count - 1] - open_cycle));
        return_timed = 1'b1;
    endfunction

    task automatic monitor_busy();
        if (!window_active || aborted) begin
            if (win_busy !== 1'b0 && cycle > relax_until && judging)
                fail("win_busy high outside a window");
            return;
        end
        if (stop_given && expected_cycles == 0 && !window_done) begin
            window_done = 1'b1;
            done_cycle = stop_cycle;
        end
        if (cycle < open_cycle || cycle <= relax_until)
            return;
        if (stop_given && expected_cycles == 0 && cycle == stop_cycle + 3)
            early_stop_falls();

        // high from the edge that sees win_open until 3 cycles after the last sample
        if (win_busy === 1'b1) begin
            if (busy_fell)
                fail("win_busy rose again after the window drained");
            else if (window_done && expected_cycles > 0 && cycle >= done_cycle + 4)
                fail($sformatf("win_busy still high %0d cycles after the last sample", cycle - done_cycle));
            else if (window_done && expected_cycles == 0 && early_fall >= 0 && cycle == early_fall && early_fall >= early_fall_other)
                fail($sformatf("win_busy still high %0d cycles after win_stop before time 0, expected low from %0d",
                               cycle - stop_cycle, early_fall - stop_cycle));
            else if (window_done && expected_cycles == 0 && early_fall_other >= 0 && cycle == early_fall_other && early_fall_other > early_fall)
                fail($sformatf("win_busy still high %0d cycles after win_stop before time 0, expected low from %0d or %0d",
                               cycle - stop_cycle, early_fall - stop_cycle, early_fall_other - stop_cycle));
            else if (window_done && expected_cycles == 0 && cycle > done_cycle + 64)
                fail("win_busy still high 64 cycles after win_stop before time 0");
        end else if (!busy_fell) begin
            if (window_done && expected_cycles > 0 && cycle < done_cycle + busy_hold())
                fail($sformatf("win_busy fell %0d cycles after the last sample", cycle - done_cycle));
            else if (!window_done && !(stop_given && !time0_found))
                fail("win_busy low before the last sample");
            else if (window_done && expected_cycles == 0 && early_fall >= 0 && early_fall_other < 0 && cycle != early_fall)
                fail($sformatf("win_busy fell %0d cycles after win_stop before time 0, expected %0d",
                               cycle - stop_cycle, early_fall - stop_cycle));
            else if (window_done && expected_cycles == 0 && early_fall_other >= 0 && cycle != early_fall && cycle != early_fall_other)
                fail($sformatf("win_busy fell %0d cycles after win_stop before time 0, expected %0d or %0d",
                               cycle - stop_cycle, early_fall - stop_cycle, early_fall_other - stop_cycle));
            busy_fell = 1'b1;
            busy_tail = int'(cycle - done_cycle);
        end
    endtask

    always begin : monitor
        @(negedge ref_clk);
        #(1ps);
        if (judging) begin
            if ($isunknown({smp_valid, win_sync, win_busy}))
                fail("a control output is unknown");
            if (core_edge) begin
                monitor_sync();
                monitor_samples();
                monitor_busy();
            end
        end
        if (cfg_rst_n === 1'b0 && reg_ack !== 1'b0 && cycle > 2)
            fail("reg_ack not low during the configuration reset");
        if (judging && $isunknown(reg_ack))
            fail("reg_ack unknown");
    end

    // ------------------------------------------------------------------
    // Model

    int     mx2 [MAX_SLOTS + 2][8];
    bit     mreal [MAX_SLOTS + 2];
    longint wacc [8];
    longint wcoef [8][MAX_TAPS];
    longint mdelta [2][8][MAX_TAPS];
    bit     mdelta_valid [2][8];
    int     mver [MAX_PAIRS][8][MAX_TAPS];
    int     mstart [8][MAX_TAPS];
    int     exp_data0 [MAX_CYCLES];
    int     exp_data1 [MAX_CYCLES];
    int     sub_from = 0;
    int     sub_to = 0;
    bit     hist_zero = 1'b0;

    function automatic int x2_at(int n);
        int w;
        w = (n >= 0) ? n / 8 : -1;
        return mx2[w + 1][n - 8 * w];
    endfunction

    function automatic int filter(int p, int n);
        longint sum;
        sum = 0;
        for (int j = 0; j < taps; j++)
            sum = sum + wcoef[p][j] * longint'(x2_at(n + j - centre));
        return int'(saturate((sum + 32768) >>> 16, 16));
    endfunction

    // coefficient clips per tap, for the arithmetic run's report
    bit     model_final = 1'b0;
    int     high_clips [MAX_TAPS];
    int     low_clips [MAX_TAPS];

    function automatic void apply_update(int pair);
        int b;
        b = pair % 2;
        for (int p = 1; p < 8; p++) begin
            if (mdelta_valid[b][p]) begin
                for (int j = 0; j < taps; j++) begin
                    if (model_final && wcoef[p][j] + mdelta[b][p][j] > 131071)
                        high_clips[j] = high_clips[j] + 1;
                    if (model_final && wcoef[p][j] + mdelta[b][p][j] < -131072)
                        low_clips[j] = low_clips[j] + 1;
                    wcoef[p][j] = saturate(wcoef[p][j] + mdelta[b][p][j], 18);
                end
            end
            mdelta_valid[b][p] = 1'b0;
        end
        if (pair < MAX_PAIRS)
            for (int p = 0; p < 8; p++)
                for (int j = 0; j < taps; j++)
                    mver[pair][p][j] = int'(wcoef[p][j]);
    endfunction

    // A return seen at the edge before the window's first read slot
    // re-centres the read side at that slot and again at the next one. When
    // the first read lands on a marked word, the second hunt substitutes
    // every word up to time 0, word -1 included. Each return edge that the
    // release allows must also fit the first marked word read.
    bit     history_real_ok = 1'b1;
    bit     history_zero_ok = 1'b0;
    int     zero_histories = 0;

    // whether a read slot from the hunt's start up to the first win_sync's
    // read found a marked word, one word a slot
    function automatic bit marked_read_before(longint hunt, longint marked);
        int w;
        for (longint at = hunt; at < marked; at += 4) begin
            w = first_sync_word - int'((marked - at) / 4);
            if (w >= 0 && conv_mark[w])
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void return_histories();
        longint marked;
        longint slot;
        longint hunt;
        longint return_at;
        int     seen;
        bit     near;
        bit     fits;
        history_real_ok = 1'b1;
        history_zero_ok = 1'b0;
        if (start_early || nominal_time0 || first_sync_cycle < 0)
            return;
        marked = first_sync_cycle - 1;
        if (marked < open_cycle + 2)
            return;
        seen = flag_low_seen(start_down_ps, start_up_ps);
        if (seen == 0)
            return;
        return_timing(start_up_ps);
        near = 1'b0;
        for (int k = 0; k < return_count; k++)
            if (return_edge[k] > open_cycle)
                near = 1'b1;
        if (!near)
            return;
        if (core_release_cycle >= 0 && open_cycle <= core_release_cycle + 8) begin
            fail($sformatf("window %0d: no prediction of word -1 for a converter return at a core reset", window_number));
            return;
        end

        // judge each return edge against the first read slot and the first marked word read
        slot = marked - 4 * ((marked - open_cycle - 2) / 4);
        history_real_ok = (seen == 1);
        fits = 1'b0;
        for (int k = 0; k < return_count; k++) begin
            return_at = return_edge[k];
            hunt = slot;
            if (return_at == slot - 2 && return_at > open_cycle)
                hunt = slot + 4;
            else if (return_at >= slot)
                hunt = slot + 4 * ((return_at + 6 - slot) / 4);
            if (marked < hunt || marked_read_before(hunt, marked))
                continue;
            fits = 1'b1;
            if (return_at == slot - 1 && marked == slot)
                history_zero_ok = 1'b1;
            else
                history_real_ok = 1'b1;
        end
        note($sformatf("window %0d: converter return seen %0d to %0d edges after the open, first read slot %0d, first marked word read %0d",
                       window_number, return_edge[0] - open_cycle, return_edge[return_count - 1] - open_cycle,
                       slot - open_cycle, marked - open_cycle));
        if (!fits && seen == 2) begin
            fail($sformatf("window %0d: first marked word read %0d edges after the open, which no converter return at edges %0d to %0d gives",
                           window_number, marked - open_cycle, return_edge[0] - open_cycle, return_edge[return_count - 1] - open_cycle));
            history_real_ok = 1'b1;
        end
    endfunction

    function automatic bit slot_real(int w);
        if (w == -1 && hist_zero)
            return 1'b0;
        return !(w >= sub_from && w < sub_to);
    endfunction

    // corrects and filters the window's words, and compares the outputs
    function automatic int model_window(int words, bit commit, int report);
        int mismatches;
        int s;
        int x1;
        int gain;
        int k;
        int ya;
        int yb;
        longint d;
        longint e;
        longint o;

        mismatches = 0;
        for (int p = 0; p < 8; p++) begin
            wacc[p] = model_acc[p];
            for (int j = 0; j < MAX_TAPS; j++) begin
                wcoef[p][j] = model_coef[p][j];
                mstart[p][j] = int'(model_coef[p][j]);
            end
            mdelta_valid[0][p] = 1'b0;
            mdelta_valid[1][p] = 1'b0;
        end

        // offset and gain, word by word
        for (int w = -1; w <= words; w++) begin
            mreal[w + 1] = slot_real(w);
            for (int p = 0; p < 8; p++) begin
                if (!mreal[w + 1]) begin
                    mx2[w + 1][p] = 0;
                end else begin
                    s = int'(from_bits(longint'(conv_data[time0_word + w][12 * p +: 12]), 12));
                    o = saturate((wacc[p] + 2048) >>> 12, 12);
                    x1 = s - int'(o);
                    gain = (w < cfg_switch_slot) ? cfg_gain_early[p] : cfg_gain_late[p];
                    mx2[w + 1][p] = int'(saturate((longint'(x1) * longint'(gain) + 4096) >>> 13, 16));
                    if (w >= 0 && w < words && cfg_offset_en)
                        wacc[p] = wacc[p] + (((longint'(s) <<< 12) - wacc[p]) >>> cfg_offset_shift);
                end
            end
        end

        // filter and adaptation, pair by pair
        for (int m = 0; m < words / 2; m++) begin
            if (m >= 2)
                apply_update(m - 2);
            for (int p = 0; p < 8; p++) begin
                k = 8 * m + p;
                ya = mreal[2 * m + 1] ? filter(p, 16 * m + p) : 0;
                yb = mreal[2 * m + 2] ? filter(p, 16 * m + 8 + p) : 0;
                exp_data0[k] = ya;
                exp_data1[k] = yb;
                if (k < out_count && !(k >= skip_from && k < skip_to)) begin
                    if (out_data0[k] !== 16'(ya) || out_data1[k] !== 16'(yb)) begin
                        mismatches = mismatches + 1;
                        if (mismatches <= report)
                            fail($sformatf("window %0d cycle %0d pair %0d phase %0d: samples %0d %0d, expected %0d %0d",
                                           window_number, out_cycle[k], m, p,
                                           $signed(out_data0[k]), $signed(out_data1[k]), ya, yb));
                    end
                end
                if (p >= 1 && cfg_adapt[p] && mreal[2 * m] && mreal[2 * m + 1] && mreal[2 * m + 2]) begin
                    d = ((8 - p) * longint'(x2_at(16 * m)) + p * longint'(x2_at(16 * m + 8))) >>> 3;
                    e = saturate(d - ya, 16);
                    for (int j = 0; j < taps; j++)
                        mdelta[m % 2][p][j] = (e * longint'(x2_at(16 * m + p + j - centre))
                                                + (longint'(1) <<< (15 + cfg_mu))) >>> (16 + cfg_mu);
                    mdelta_valid[m % 2][p] = 1'b1;
                end
            end
        end
        if (words / 2 >= 2)
            apply_update(words / 2 - 2);
        if (words / 2 >= 1)
            apply_update(words / 2 - 1);

        if (commit) begin
            for (int p = 0; p < 8; p++) begin
                model_acc[p] = wacc[p];
                for (int j = 0; j < MAX_TAPS; j++)
                    model_coef[p][j] = wcoef[p][j];
            end
        end
        return mismatches;
    endfunction

    function automatic bit slot_all_zero(int w);
        int m;
        m = w / 2;
        if (8 * m + 7 >= out_count)
            return 1'b0;
        for (int p = 0; p < 8; p++) begin
            if ((w % 2 == 0) ? (out_data0[8 * m + p] != 0) : (out_data1[8 * m + p] != 0))
                return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic int slot_at(longint at_cycle);
        return int'((at_cycle - time0_cycle) / 4);
    endfunction

    // zero words that a converter reset substituted, found from the outputs
    function automatic void find_substitution(int words);
        int low;
        int high;
        int latest;
        sub_from = NO_SLOT;
        sub_to = NO_SLOT;
        if (!adc_reset_seen)
            return;
        low = slot_at(adc_assert_cycle) - 2;
        high = slot_at(adc_assert_cycle) + 8;
        if (low < 0)
            low = 0;
        for (int w = low; w <= high && w < words; w++) begin
            if (slot_all_zero(w)) begin
                sub_from = w;
                break;
            end
        end
        if (sub_from == NO_SLOT) begin
            fail("no zero words after the converter reset");
            return;
        end
        for (int w = sub_from + 1; w < words; w++) begin
            if (!slot_all_zero(w)) begin
                sub_to = w;
                break;
            end
        end
        latest = slot_at(adc_release_cycle + 160);
        if (sub_to % 8 != 0)
            fail($sformatf("converter data resumed at slot %0d, not at a frame boundary", sub_to));
        if (sub_to <= slot_at(adc_release_cycle))
            fail("converter data resumed before the converter reset ended");
        if (sub_to > latest)
            fail($sformatf("converter data resumed at slot %0d, later than slot %0d", sub_to, latest));
        note($sformatf("window %0d: zero words from slot %0d to %0d (reset at slots %0d to %0d)",
                       window_number, sub_from, sub_to - 1, slot_at(adc_assert_cycle), slot_at(adc_release_cycle)));
    endfunction

    // coefficient reads during the window against the update timing
    function automatic void check_reads(int pairs);
        int p;
        int j;
        int newest;
        int oldest;
        bit matched;
        for (int r = 0; r < read_count; r++) begin
            p = read_phase[r];
            j = read_tap[r];
            newest = -1;
            oldest = -1;
            for (int m = 0; m < pairs; m++) begin
                if (8 * m + p < out_count && out_cycle[8 * m + p] < read_edge[r])
                    newest = m;
                if (8 * m + p < out_count && out_cycle[8 * m + p] < read_edge[r] - 12)
                    oldest = m;
            end
            matched = 1'b0;
            for (int m = oldest; m <= newest; m++) begin
                if (m < 0 && read_value[r] == mstart[p][j])
                    matched = 1'b1;
                if (m >= 0 && read_value[r] == mver[m][p][j])
                    matched = 1'b1;
            end
            if (!matched)
                fail($sformatf("COEF[%0d][%0d] read at cycle %0d gave %0d, expected the row after pair %0d to %0d",
                               p, j, read_edge[r], read_value[r], oldest, newest));
        end
        if (read_count > 0)
            note($sformatf("window %0d: %0d coefficient reads agree with the one-pair update delay",
                           window_number, read_count));
    endfunction

    // compares the window's samples and frame marks with the model
    bit check_go = 1'b0;

    task automatic check_window();
        check_go = 1'b1;
        wait (!check_go);
    endtask

    always begin : window_checker
        wait (check_go);
        check_window_now();
        check_go = 1'b0;
    end

    task automatic check_window_now();
        int frame;
        int predicted;
        int offset;
        int words;
        int mismatches;
        int real_misses;
        int zero_misses;
        string history;
        int frames;
        bit expect_sync;
        if (!time0_found) begin
            if (out_count != 0)
                fail("samples in a window without time 0");
            if (early_fall_other >= 0)
                note($sformatf("window %0d: no time 0, nothing tagged, win_busy fell %0d cycles after win_stop, predicted %0d or %0d",
                               window_number, busy_tail, early_fall - stop_cycle, early_fall_other - stop_cycle));
            else if (early_fall >= 0)
                note($sformatf("window %0d: no time 0, nothing tagged, win_busy fell %0d cycles after win_stop, predicted %0d",
                               window_number, busy_tail, early_fall - stop_cycle));
            else
                note($sformatf("window %0d: no time 0, nothing tagged, win_busy fell %0d cycles after win_stop, no win_sync before it",
                               window_number, busy_tail));
            return;
        end
        if (nominal_time0) begin
            adc_reset_seen = 1'b1;
            adc_assert_cycle = time0_cycle;

            // offset of the converter's marks from the lane's frame grid
            frame = int'((adc_release_cycle + 64 - time0_cycle) / 32) + 1;
            predicted = word_before(edge_ps(time0_cycle + 32 * frame) - 4 * half_ps) + read_lag;
            offset = ((predicted - mark_phase) % 8 + 8) % 8;
            note($sformatf("window %0d: marks %0d words off the frame grid", window_number, offset));
            if (time0_word < 0 && (offset <= 1 || offset == 7))
                fail($sformatf("window %0d: converter did not rejoin with its marks %0d words off", window_number, offset));
            if (time0_word >= 0 && offset == 4)
                fail($sformatf("window %0d: converter rejoined with its marks 4 words off", window_number));
            if (time0_word < 0) begin
                for (int k = 0; k < out_count; k++)
                    if (out_data0[k] != 0 || out_data1[k] != 0) begin
                        fail($sformatf("window %0d: sample %0d not zero while the converter stayed off the frame", window_number, k));
                        break;
                    end
                note($sformatf("window %0d: converter never rejoined, %0d zero cycles", window_number, out_count));
                return;
            end
        end
        if (aborted)
            words = 2 * ((out_count + 7) / 8);
        else
            words = expected_cycles / 4;
        if (!aborted && out_count != expected_cycles)
            fail($sformatf("window %0d delivered %0d tagged cycles, expected %0d", window_number, out_count, expected_cycles));
        find_substitution(words);
        // after an early start word -1 is a substituted zero, so pair 0 does not update
        hist_zero = start_early;

        // word -1 after a converter return near the open
        return_histories();
        if (history_zero_ok && !history_real_ok) begin
            hist_zero = 1'b1;
            note($sformatf("window %0d: word -1 substituted", window_number));
        end else if (history_zero_ok) begin
            // the release or the crossing allows either edge, so the samples decide
            hist_zero = 1'b0;
            real_misses = model_window(words, 1'b0, 0);
            hist_zero = 1'b1;
            zero_misses = model_window(words, 1'b0, 0);
            hist_zero = (real_misses != 0 && zero_misses == 0);
            history = hist_zero ? "substituted" : "converter data";
            note($sformatf("window %0d: either history allowed, word -1 taken as %s (%0d and %0d mismatching)",
                           window_number, history, real_misses, zero_misses));
        end
        if (hist_zero && !start_early)
            zero_histories = zero_histories + 1;
        model_final = 1'b1;
        mismatches = model_window(words, !aborted, 8);
        model_final = 1'b0;
        check_reads(words / 2);

        // frame marks
        if (!aborted) begin
            frames = words / 8;
            for (int f = 0; f <= frames && f < MAX_PAIRS + 8; f++) begin
                expect_sync = slot_real(8 * f);
                if (expect_sync && !sync_at_frame[f] && !(sub_from != NO_SLOT && 8 * f >= sub_from - 8 && 8 * f < sub_to))
                    fail($sformatf("no win_sync for frame %0d", f));
                if (!expect_sync && sync_at_frame[f])
                    fail($sformatf("win_sync for frame %0d of zero words", f));
            end
        end
        note($sformatf("window %0d checked: %0d tagged cycles, %0d mismatching, first sample %0d cycles after time 0, win_busy fell %0d after the last",
                       window_number, out_count, mismatches, output_latency, busy_tail));
    endtask

    // ------------------------------------------------------------------
    // Window sequence

    task automatic open_window();
        window_number = window_number + 1;
        clear_window();
        window_active = 1'b1;
        open_cycle = cycle + 1;
        converter_settled = adc_rst_n && cycle > adc_up_cycle + 100;
        gate_window = 1'b1;
        win_open = 1'b1;
        note($sformatf("window %0d opens", window_number));
    endtask

    task automatic pulse_start();
        snapshot_config();
        win_start = 1'b1;
        start_given = 1'b1;
        start_cycle = cycle + 1;
        tick();
        win_start = 1'b0;
    endtask

    // pulse win_start a chosen delay after the n-th win_sync of the window
    task automatic start_after_sync(int nth, int delay);
        int waited;
        waited = 0;
        while (syncs_since_open < nth) begin
            tick();
            waited = waited + 1;
            if (waited > 64 * nth + 200) begin
                fail("no win_sync after the window opened");
                return;
            end
        end
        wait_cycles(delay - 1);
        pulse_start();
    endtask

    task automatic start_now(bit early);
        start_early = early;
        pulse_start();
    endtask

    task automatic wait_time0();
        int waited;
        waited = 0;
        while (!time0_found) begin
            tick();
            waited = waited + 1;
            if (waited > 200) begin
                fail("no time 0 within 200 cycles of win_start");
                return;
            end
        end
    endtask

    // raise win_stop at a cycle offset within half h of the time-0 grid
    task automatic stop_in_half(int h, int offset);
        longint target;
        if (!time0_found)
            return;
        target = time0_cycle + longint'(HALF) * h + offset - 1;
        if (cycle > target)
            fail("bench passed the planned win_stop");
        while (cycle < target)
            tick();
        win_stop = 1'b1;
        stop_given = 1'b1;
        stop_cycle = cycle + 1;
        expected_cycles = HALF * (int'((stop_cycle - time0_cycle) / HALF) + 1);
        note($sformatf("window %0d: win_stop %0d cycles into half %0d", window_number,
                       (stop_cycle - time0_cycle) % HALF, (stop_cycle - time0_cycle) / HALF));
    endtask

    task automatic stop_now();
        win_stop = 1'b1;
        stop_given = 1'b1;
        stop_cycle = cycle + 1;
        if (time0_found)
            expected_cycles = HALF * (int'((stop_cycle - time0_cycle) / HALF) + 1);
        else
            expected_cycles = 0;
        note($sformatf("window %0d: win_stop %s time 0", window_number, time0_found ? "after" : "before"));
    endtask

    // wait for the drain, close the window and check it
    task automatic finish_window(bit keep_gate);
        int waited;
        int limit;
        waited = 0;
        limit = (expected_cycles > out_count) ? expected_cycles - out_count + 300 : 300;
        while (!busy_fell) begin
            tick();
            waited = waited + 1;
            if (waited > limit) begin
                fail("win_busy did not fall after the last half");
                break;
            end
        end
        wait_cycles(pick(1, 4));
        win_open = 1'b0;
        win_stop = 1'b0;
        tick();
        window_active = 1'b0;
        check_window();
        if (!keep_gate) begin
            wait_cycles(pick(4, 30));
            gate_window = 1'b0;
        end
    endtask

    task automatic run_window(int halves, int first_sync, bit keep_gate);
        open_window();
        start_after_sync(first_sync, pick(8, 24));
        wait_time0();
        stop_in_half(halves - 1, pick(32, 1000));
        finish_window(keep_gate);
    endtask

    // ------------------------------------------------------------------
    // Resets

    // core reset as the top applies it: the divider stops and the lane's
    // configuration domain stays in reset until 4 cfg cycles after it restarts
    task automatic core_reset(int hold, bit open_after);
        bit timed_out;
        if (window_active) begin
            aborted = 1'b1;
        end
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        gate_reset = 1'b1;
        gate_cfg = 1'b1;
        relax_until = cycle + 4;
        note("core_rst_n asserted");
        wait_cycles(2);
        win_open = 1'b0;
        win_start = 1'b0;
        win_stop = 1'b0;
        if (window_active) begin
            window_active = 1'b0;
            check_window();
        end
        wait_cycles(hold);
        model_reset();
        shadow_reset();
        core_rst_n = 1'b1;
        relax_until = cycle + 8;
        core_release_cycle = cycle + 1;
        note("core_rst_n released");
        if (open_after)
            open_window();
        fork
            begin
                wait_cycles(16);
                gate_reset = 1'b0;
            end
        join_none
        repeat (4) begin
            await_cfg_edge(timed_out, 16);
            if (timed_out)
                fail("cfg_clk did not restart after the core reset");
        end
        cfg_rst_n = 1'b1;
        fork
            begin
                repeat (4)
                    await_cfg_edge(timed_out, 16);
                gate_cfg = 1'b0;
            end
        join_none
        note("configuration reset released");
    endtask

    task automatic cfg_reset_assert();
        cfg_rst_n = 1'b0;
        gate_cfg = 1'b1;
        note("cfg_rst_n asserted");
    endtask

    task automatic cfg_reset_release();
        bit timed_out;
        cfg_rst_n = 1'b1;
        shadow_reset();
        note("cfg_rst_n released");
        fork
            begin
                repeat (4)
                    await_cfg_edge(timed_out, 16);
                gate_cfg = 1'b0;
            end
        join_none
    endtask

    // converter reset edges fall at a random point between reference edges
    task automatic adc_reset_set(bit level);
        adc_reset_after(level, pick(1, 2 * half_ps - 2));
    endtask

    // converter reset edge a given number of picoseconds after this reference edge
    task automatic adc_reset_after(bit level, int delay);
        real changed;
        fork
            begin
                #(delay * 1ps);
                adc_rst_n = level;
                changed = $realtime;
                if (level) begin
                    adc_up_ps = longint'(changed * 1000.0);
                    clocked_since_release = 1'b1;
                end else begin
                    adc_down_ps = longint'(changed * 1000.0);
                end
            end
        join_none
        if (level)
            adc_up_cycle = cycle + 1;
        else
            converter_settled = 1'b0;
        if (window_active && time0_found) begin
            if (!level) begin
                adc_reset_seen = 1'b1;
                adc_assert_cycle = cycle;
                sync_relax_from = cycle;
                sync_relax_until = -1;
            end else begin
                adc_release_cycle = cycle + 1;
                sync_relax_until = cycle + 200;
            end
        end
        note($sformatf("adc_rst_n %s", level ? "released" : "asserted"));
    endtask

    // the converter skips or repeats words while its reset is held
    task automatic adc_slip(int words);
        wait_cycles(8);
        stream_jump = words;
        wait_cycles(8);
        note($sformatf("converter stream slipped by %0d words", words));
    endtask

    // ------------------------------------------------------------------
    // Stimulus settings

    function automatic void tone_setup(real amplitude, real mismatch);
        tone_freq = 1.0 / real'(pick(60, 200));
        tone_overtone = 1.0 / real'(pick(17, 40));
        tone_amp = amplitude;
        tone_noise = 6.0;
        for (int p = 0; p < 8; p++) begin
            tone_gain[p] = 1.0 + mismatch * (real'(pick(-100, 100)) / 100.0);
            tone_skew[p] = mismatch * 2.0 * (real'(pick(-100, 100)) / 100.0);
            tone_offset[p] = mismatch * 1000.0 * (real'(pick(-100, 100)) / 100.0);
        end
    endfunction

    task automatic random_config(bit adapt);
        for (int p = 0; p < 8; p++)
            write_gain(p, pick(UNITY * 3 / 4, UNITY * 5 / 4));
        write_ctrl(pick(0, 7) != 0, pick(3, 12), pick(0, 8));
        write_adapt(adapt ? 8'(pick(0, 255)) | 8'h02 : 8'h00);
    endtask

    task automatic extreme_config();
        int value;
        for (int p = 0; p < 8; p++) begin
            case (pick(0, 5))
                0: value = 32'h1FFFF;
                1: value = -32'h20000;
                2: value = pick(-32'h20000, 32'h1FFFF);
                3: value = -UNITY;
                default: value = pick(UNITY, 32'h1FFFF);
            endcase
            write_gain(p, value);
        end
        write_ctrl(pick(0, 3) != 0, pick(0, 15), pick(0, 15));
        write_adapt(8'(pick(0, 255)));
    endtask

    // ------------------------------------------------------------------
    // Tests

    task automatic test_workload();
        longint first;
        longint last;
        longint samples;
        signal_mode = TONE;
        tone_setup(1500.0, 0.03);
        write_ctrl(1'b1, 8, 3);
        write_adapt(8'hFE);
        open_window();
        start_after_sync(1, 16);
        wait_time0();
        stop_in_half(3, pick(200, 800));
        finish_window(1'b0);
        first = out_cycle[0];
        last = out_cycle[out_count - 1];
        samples = 2 * longint'(out_count);
        $display("FIGURE cycles %0d", last - first + 1);
        $display("FIGURE samples_per_cycle %.3f", real'(samples) / real'(last - first + 1));
        $display("FIGURE load_start_ns %.1f", real'(first) * 2 * half_ps / 1000.0);
        $display("FIGURE load_end_ns %.1f", real'(last) * 2 * half_ps / 1000.0);
        $display("FIGURE idle_start_ns %.1f", $realtime);
        wait_cycles(1000);
        $display("FIGURE idle_end_ns %.1f", $realtime);
        check_state("after the workload");
    endtask

    task automatic test_golden();
        int fd;
        string line;
        string key;
        int value;
        int halves;
        int time0;
        int count;
        bit [31:0] read;
        int mismatches;

        // read the case
        $readmemh("tests/cases/lane_golden/adc.hex", golden_words);
        $readmemh("tests/cases/lane_golden/expected.hex", golden_samples);
        halves = 0;
        time0 = 0;
        golden_count = 0;
        fd = $fopen("tests/cases/lane_golden/config.txt", "r");
        if (fd == 0) begin
            fail("cannot open the golden configuration");
            return;
        end
        while ($fgets(line, fd) != 0) begin
            if (line.len() < 3 || line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%s = %d", key, value) != 2)
                continue;
            case (key)
                "taps":         if (value != taps) fail($sformatf("golden case has %0d taps, the lane %0d", value, taps));
                "words":        golden_count = value;
                "time0_word":   time0 = value;
                "halves":       halves = value;
                "mu":           shadow_mu = value;
                "offset_shift": shadow_offset_shift = value;
                "offset_en":    shadow_offset_en = value[0];
                "adapt_en":     shadow_adapt = 8'(value) & 8'hFE;
                default: begin
                    if (key.len() == 5 && key.substr(0, 3) == "gain")
                        shadow_gain[key.substr(4, 4).atoi()] = value;
                end
            endcase
        end
        $fclose(fd);
        fd = $fopen("tests/cases/lane_golden/final.txt", "r");
        if (fd == 0) begin
            fail("cannot open the golden final state");
            return;
        end
        count = 0;
        while ($fgets(line, fd) != 0) begin
            int p;
            int j;
            if (line.len() < 3 || line.substr(0, 1) == "//")
                continue;
            if ($sscanf(line, "%s = %d", key, value) != 2)
                continue;
            if (key.len() == 7 && key.substr(0, 5) == "offset") begin
                golden_offset[key.substr(6, 6).atoi()] = value;
                count = count + 1;
            end else if (key.len() >= 8 && key.substr(0, 4) == "coef_") begin
                p = key.substr(5, 5).atoi();
                j = key.substr(7, key.len() - 1).atoi();
                golden_coef[p][j] = value;
                count = count + 1;
            end
        end
        $fclose(fd);
        if (halves == 0 || golden_count == 0 || count != 8 + 8 * taps) begin
            fail($sformatf("golden case incomplete: %0d halves, %0d words, %0d state values", halves, golden_count, count));
            return;
        end
        note($sformatf("golden case: %0d words, time 0 at word %0d, %0d halves", golden_count, time0, halves));

        // write its configuration
        for (int p = 0; p < 8; p++)
            reg_write(A_GAIN + 7'(p), 32'(shadow_gain[p]));
        reg_write(A_CTRL, shadow_ctrl());
        reg_write(A_ADAPT_EN, {24'h0, shadow_adapt});
        check_config("golden");

        // start the stream so that the window opens before its first marked word
        golden_base = stream_index + 8;
        signal_mode = GOLDEN;
        while (stream_index < golden_base + time0 - 16)
            tick();
        open_window();
        converter_settled = 1'b0;
        start_after_sync(1, 16);
        wait_time0();
        if (time0_word != golden_base + time0)
            fail($sformatf("time 0 at converter word %0d, golden %0d", time0_word, golden_base + time0));
        stop_in_half(halves - 1, pick(100, 900));
        finish_window(1'b0);

        // compare with the golden samples
        mismatches = 0;
        for (int k = 0; k < out_count && k < HALF * halves; k++) begin
            if ({out_data1[k], out_data0[k]} !== golden_samples[k]) begin
                mismatches = mismatches + 1;
                if (mismatches <= 8)
                    fail($sformatf("golden line %0d: 0x%08h, expected 0x%08h", k, {out_data1[k], out_data0[k]}, golden_samples[k]));
            end
        end
        note($sformatf("golden samples compared: %0d mismatching", mismatches));

        // compare the state with the golden and with the bench's model
        for (int p = 0; p < 8; p++) begin
            if (model_offset(p) != golden_offset[p])
                fail($sformatf("bench model offset %0d is %0d, golden %0d", p, model_offset(p), golden_offset[p]));
            expect_read(A_OFFSET + 7'(p), extend(golden_offset[p], 12), $sformatf("golden OFFSET[%0d]", p));
        end
        for (int p = 0; p < 8; p++) begin
            for (int j = 0; j < taps; j++) begin
                if (model_coef[p][j] != golden_coef[p][j])
                    fail($sformatf("bench model COEF[%0d][%0d] is %0d, golden %0d", p, j, model_coef[p][j], golden_coef[p][j]));
                reg_read(A_COEF + 7'(12 * p + j), read);
                if (read !== extend(golden_coef[p][j], 18))
                    fail($sformatf("golden COEF[%0d][%0d] reads 0x%08h, expected 0x%08h", p, j, read, extend(golden_coef[p][j], 18)));
            end
        end
        note("golden state read back");
    endtask

    task automatic test_reset_core();
        signal_mode = TONE;
        tone_setup(1400.0, 0.04);
        random_config(1'b1);
        write_adapt(8'hFE);

        // reset in mid-window, a new window in the first cycle after it
        open_window();
        start_after_sync(1, pick(8, 24));
        wait_time0();
        wait_cycles(pick(1100, 1900));
        core_reset(pick(4, 30), 1'b1);

        // write in the first cfg cycle after the configuration reset ends
        relaxed_access = 1'b1;
        write_gain(pick(1, 7), pick(UNITY * 3 / 4, UNITY * 5 / 4));
        relaxed_access = 1'b0;
        write_gain(0, pick(UNITY * 3 / 4, UNITY * 5 / 4));
        check_config("after the core reset");
        expect_read(A_OFFSET + 7'(pick(0, 7)), 32'h0, "OFFSET after the core reset");
        expect_read(A_COEF + 7'(12 * pick(1, 7) + centre), UNITY, "COEF centre tap after the core reset");

        // the window opened at the release goes on as usual
        start_after_sync(syncs_since_open + 1, pick(8, 24));
        wait_time0();
        stop_in_half(1, pick(32, 1000));
        finish_window(1'b0);
        check_state("after the core reset");

        // reset while idle, then a window at once
        wait_cycles(pick(20, 200));
        core_reset(pick(4, 30), 1'b1);
        relaxed_access = 1'b1;
        check_config("after the idle core reset");
        relaxed_access = 1'b0;
        start_after_sync(syncs_since_open + 1, pick(8, 24));
        wait_time0();
        stop_in_half(0, pick(32, 1000));
        finish_window(1'b0);
        check_state("after the second core reset");

        // Cut an adapting window with core resets of two and three cycles.
        // A row update still in the pipeline must not land after the reset.
        for (int k = 0; k < 3; k++) begin
            write_ctrl(1'b1, 7, k % 2);
            write_adapt(8'hFE);
            open_window();
            start_after_sync(1, pick(8, 24));
            wait_time0();
            wait_cycles(pick(200, 600) + k);
            core_reset(k % 2, 1'b0);

            // read back once the configuration domain has left its reset
            wait_cycles(8);
            check_state($sformatf("after a %0d-cycle core reset", 2 + k % 2));
        end

        // a clean window after the short resets
        run_window(1, 1, 1'b0);
        check_state("after the short core resets");
    endtask

    task automatic test_reset_cfg();
        bit [31:0] value;
        int phase;
        int late_gain;
        longint switch_cycle;
        bit timed_out;

        signal_mode = TONE;
        tone_setup(1200.0, 0.04);
        for (int p = 0; p < 8; p++)
            write_gain(p, pick(UNITY * 3 / 4, UNITY * 5 / 4));

        open_window();
        start_after_sync(1, pick(8, 24));
        wait_time0();
        wait_cycles(pick(300, 600));

        // cut a read short: the acknowledge must drop with the reset
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = A_COEF + 7'(centre);
        gate_access = 1'b1;
        while (reg_ack !== 1'b1) begin
            await_cfg_edge(timed_out, 8);
            if (timed_out)
                break;
        end
        skip_from = out_count;
        cfg_reset_assert();
        #(1ps);
        if (reg_ack !== 1'b0)
            fail("reg_ack did not drop at once with cfg_rst_n");
        reg_req = 1'b0;
        gate_access = 1'b0;
        tick();

        // a write held during the reset is served only after it
        phase = pick(0, 7);
        late_gain = pick(UNITY / 2, UNITY * 3 / 2);
        wait_cycles(2 * pick(3, 10));
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = A_GAIN + 7'(phase);
        reg_wdata = 32'(late_gain);
        wait_cycles(2 * pick(3, 10));
        while (cfg_edge == 1'b0)
            tick();
        cfg_reset_release();
        shadow_gain[phase] = late_gain;
        relaxed_access = 1'b1;
        reg_access(1'b1, A_GAIN + 7'(phase), 32'(late_gain), value);
        relaxed_access = 1'b0;
        switch_cycle = cycle;
        for (int p = 0; p < 8; p++)
            cfg_gain_late[p] = shadow_gain[p];

        // the model switches gains inside a span of samples that is not compared
        while (cycle < switch_cycle + 100)
            tick();
        skip_to = out_count;
        cfg_switch_slot = 2 * ((skip_from + skip_to) / 16);
        note($sformatf("gains switch between tagged cycles %0d and %0d", skip_from, skip_to));
        check_config("after the configuration reset");
        stop_in_half(2, pick(32, 1000));
        finish_window(1'b0);
        check_state("after the configuration reset");

        // a clean window with the new gains
        run_window(1, 1, 1'b0);
        check_state("after the next window");
    endtask

    task automatic test_reset_adc();
        bit [31:0] value;
        int first;
        int slip;
        signal_mode = TONE;
        tone_setup(1500.0, 0.03);
        write_ctrl(1'b1, 7, 2);
        write_adapt(8'hFE);

        // converter reset in mid-window, with the stream slipped by each of -2, -1, 1 and 2 words
        first = pick(0, 3);
        for (int k = 0; k < 4; k++) begin
            slip = (first + k) % 4 - 2;
            if (slip >= 0)
                slip = slip + 1;
            open_window();
            start_after_sync(1, pick(8, 24));
            wait_time0();
            wait_cycles(pick(100, 600));
            adc_reset_set(1'b0);
            adc_slip(slip);
            wait_cycles(pick(4, 20));
            reg_read(A_STATUS, value);
            if (value[8] !== 1'b1)
                fail("STATUS does not show the converter in reset");
            wait_cycles(pick(30, 200));
            adc_reset_set(1'b1);
            wait_cycles(200);
            reg_read(A_STATUS, value);
            if (value[8] !== 1'b0)
                fail("STATUS still shows the converter in reset");
            if (value[9] !== 1'b1)
                fail("STATUS does not show win_busy during the window");
            if (value[3:0] != 4 + slip)
                fail($sformatf("STATUS distance %0d after the converter returned %0d words ahead", value[3:0], slip));
            stop_in_half(1, pick(400, 1000));
            finish_window(1'b0);
        end
        check_state("after the converter resets");

        // converter reset between windows, with register traffic during it
        wait_cycles(pick(20, 100));
        adc_reset_set(1'b0);
        adc_slip(pick(-3, 3));
        random_config(1'b1);
        check_state("during an idle converter reset");
        adc_reset_set(1'b1);
        wait_cycles(pick(0, 60));
        run_window(1, 1, 1'b0);
        check_state("after the idle converter reset");

        // release just before a window opens
        adc_reset_set(1'b0);
        wait_cycles(pick(50, 100));
        adc_reset_set(1'b1);
        tick();
        run_window(1, 1, 1'b0);
        check_state("after a reset ending at the window start");
    endtask

    task automatic test_gaps();
        bit [31:0] value;
        int order [8];
        int swap;
        int j;
        longint closed;
        longint target;
        signal_mode = UNIFORM;
        random_config(1'b1);
        for (int k = 0; k < 8; k++)
            order[k] = k;
        for (int k = 7; k > 0; k--) begin
            j = pick(0, k);
            swap = order[k];
            order[k] = order[j];
            order[j] = swap;
        end
        for (int k = 0; k < 8; k++) begin
            run_window(1, 1, 1'b0);
            closed = cycle;
            reg_read(A_STATUS, value);
            if (value[3:0] != 4)
                fail($sformatf("STATUS distance %0d after window %0d", value[3:0], window_number));
            if (value[9] !== 1'b0)
                fail("STATUS shows win_busy between windows");
            if (k % 3 == 2)
                check_state($sformatf("after window %0d", window_number));
            if (k % 2 == 1)
                random_config(1'b1);

            // idle for a gap whose length modulo 8 converter words is order[k]
            target = closed + 32 * ((cycle - closed) / 32 + pick(1, 4)) + 4 * order[k];
            while (cycle < target)
                tick();
            note($sformatf("idle gap of %0d cycles (%0d words modulo 8)", cycle - closed + 1, order[k]));
        end
        check_state("after the gap sweep");
    endtask

    task automatic test_stops();
        bit [1:0] parities;
        longint marked;
        longint target;
        int ahead;
        int waited;
        bit reached;
        signal_mode = TONE;
        tone_setup(1600.0, 0.03);
        random_config(1'b1);
        write_adapt(8'hFE);

        // early and late in a half, back to back
        open_window();
        start_after_sync(1, 16);
        wait_time0();
        stop_in_half(0, pick(24, 60));
        finish_window(1'b1);
        open_window();
        start_after_sync(1, pick(8, 24));
        wait_time0();
        stop_in_half(1, pick(960, 1000));
        finish_window(1'b1);

        // win_start at once, so that time 0 is the first marked word read,
        // until both parities of the history words before it have been seen
        parities = 2'b00;
        for (int k = 0; k < 8 && parities != 2'b11; k++) begin
            wait_cycles(pick(5, 40));
            open_window();
            tick();
            start_now(1'b1);
            wait_time0();
            parities[((time0_cycle - open_cycle - 3) / 4) % 2] = 1'b1;
            stop_in_half(0, pick(24, 200));
            finish_window(1'b0);
        end
        if (parities != 2'b11)
            fail("early starts saw one parity of history words only");
        check_state("after the early starts");

        // win_stop before time 0, without and with win_start
        wait_cycles(pick(5, 50));
        open_window();
        wait_cycles(pick(20, 60));
        stop_now();
        finish_window(1'b1);
        open_window();
        start_after_sync(1, pick(8, 20));
        wait_cycles(2);
        stop_now();
        finish_window(1'b1);

        // a new window right after that drain
        run_window(2, 1, 1'b0);
        check_state("after the stop cases");

        // more offsets within a half
        for (int k = 0; k < 3; k++) begin
            open_window();
            start_after_sync(pick(1, 3), pick(8, 24));
            wait_time0();
            stop_in_half(0, 32 + k * 480 + pick(0, 8));
            finish_window(k != 2);
        end
        check_state("after the offset sweep");

        // win_stop before time 0, one word after the first marked word.
        // With an odd number of substituted words ahead of the mark, the
        // last one and the marked word both open a pair, and neither pair is
        // issued. The lane clock keeps running, so the first window's
        // marked word places the open of the next ones on the read slots.
        reached = 1'b0;
        marked = -1;
        for (int k = 0; k < 4; k++) begin
            if (marked < 0) begin
                wait_cycles(pick(5, 40));
            end else begin
                ahead = (k == 1) ? 1 : ((k == 2) ? 2 * pick(1, 3) + 1 : 2 * pick(0, 3));
                target = marked + 32 * ((cycle + 4 * ahead + 12 - marked) / 32 + 1) - 4 * ahead - 2 - pick(0, 3);
                while (cycle + 1 < target)
                    tick();
            end
            open_window();
            waited = 0;
            while (syncs_since_open < 1 && waited < 64) begin
                tick();
                waited = waited + 1;
            end
            if (syncs_since_open < 1) begin
                fail("no win_sync within 64 cycles of the open");
                break;
            end
            marked = first_sync_cycle - 1;
            ahead = int'((marked - open_cycle - 2) / 4);

            // stop in one of the 4 edges from the read after the marked one
            target = marked + 4 + pick(0, 3);
            while (cycle + 1 < target)
                tick();
            stop_now();
            note($sformatf("window %0d: %0d substituted words ahead of the marked word, win_stop %0d cycles after its read",
                           window_number, ahead, stop_cycle - marked));
            if (ahead % 2 == 1)
                reached = 1'b1;
            finish_window(k != 3);
        end
        if (!reached)
            fail("no stop after an odd number of substituted words");
        check_state("after the stops behind the first marked word");
    endtask

    task automatic test_regs();
        bit [31:0] value;
        int p;
        int j;
        bit timed_out;
        signal_mode = TONE;
        tone_setup(1500.0, 0.04);
        write_ctrl(1'b1, 6, 1);
        write_adapt(8'hFE);

        // coefficient reads around the first updates of a window
        open_window();
        start_after_sync(1, 16);
        wait_time0();
        while (out_count < 8 * 40) begin
            p = pick(1, 7);
            j = centre + pick(-1, 1);
            reg_read(A_COEF + 7'(12 * p + j), value);
            if (read_count < MAX_READS) begin
                read_edge[read_count] = last_read_edge;
                read_phase[read_count] = p;
                read_tap[read_count] = j;
                read_value[read_count] = from_bits(longint'(value), 18);
                read_count = read_count + 1;
            end
        end
        stop_in_half(1, pick(32, 1000));
        finish_window(1'b0);
        check_state("after the adapting window");

        // writes to every address between windows
        random_config(1'b1);
        for (int a = 0; a < 128; a++) begin
            if (a == A_CTRL || a == A_ADAPT_EN || (a >= A_GAIN && a < A_GAIN + 8))
                continue;
            reg_write(7'(a), 32'(pick(0, 32'h7FFFFFFF)));
        end
        for (int a = 4; a < A_GAIN; a++)
            expect_read(7'(a), 32'h0, $sformatf("unlisted address 0x%02h", a));
        check_config("after the write sweep");
        check_state("after the write sweep");

        // register traffic during a converter reset
        adc_reset_set(1'b0);
        random_config(1'b1);
        check_state("during a converter reset");
        adc_reset_set(1'b1);

        // a write held through a configuration reset lands after it
        cfg_reset_assert();
        wait_cycles(4);
        p = pick(0, 7);
        reg_req = 1'b1;
        reg_we = 1'b1;
        reg_addr = A_GAIN + 7'(p);
        reg_wdata = 32'(UNITY / 2);
        wait_cycles(2 * pick(2, 8));
        while (cfg_edge == 1'b0)
            tick();
        cfg_reset_release();
        shadow_gain[p] = UNITY / 2;
        relaxed_access = 1'b1;
        reg_access(1'b1, A_GAIN + 7'(p), 32'(UNITY / 2), value);
        relaxed_access = 1'b0;
        check_config("after the configuration reset");
        check_state("after the configuration reset");

        // the next window runs from the state that was read back
        write_adapt(8'hFE);
        run_window(1, 2, 1'b0);
        check_state("after the last window");
    endtask

    task automatic test_adc_start();
        signal_mode = TONE;
        tone_setup(1500.0, 0.03);
        write_adapt(8'hFE);

        // a normal window first, for the output latency
        run_window(1, 1, 1'b0);

        // the converter is in reset when win_start comes
        for (int k = 0; k < 8; k++) begin
            adc_reset_set(1'b0);
            adc_slip(pick(-2, 2));
            wait_cycles(pick(10, 40));
            open_window();
            nominal_time0 = 1'b1;
            wait_cycles(pick(20, 40) + k);
            pulse_start();
            wait_cycles(pick(100, 300));
            adc_reset_set(1'b1);
            stop_in_half(0, pick(700, 1000));
            finish_window(1'b0);
            if (k % 2 == 1)
                check_state($sformatf("after window %0d", window_number));
        end
        check_state("after the converter start cases");

        // Step the converter's return one cycle at a time across the window
        // opening, with the gate kept open. In some windows the running flag
        // rises with the first re-centring, so the lane re-centres again just
        // after the window's first marked word.
        run_window(1, 1, 1'b1);
        for (int d = 0; d < 24; d++) begin
            adc_reset_set(1'b0);
            wait_cycles(20);
            adc_reset_set(1'b1);
            wait_cycles(12 + d);
            open_window();
            start_after_sync(1, pick(8, 24));
            wait_time0();
            stop_in_half(0, pick(700, 1000));
            finish_window(1'b1);
            wait_cycles(pick(4, 30));
        end
        check_state("after the converter return cases");

        // a return that delays the first read of a window, with an early stop
        return_before_slot(3);
    endtask

    // open a window, stop it one word after the first marked word read, and
    // keep the lane clock running
    task automatic stop_after_sync();
        longint stop_at;
        int waited;
        open_window();
        waited = 0;
        while (syncs_since_open < 1 && waited < 100) begin
            tick();
            waited = waited + 1;
        end
        if (syncs_since_open < 1) begin
            fail("no win_sync within 100 cycles of the open");
            stop_now();
            finish_window(1'b1);
            return;
        end
        stop_at = first_sync_cycle + 3 + pick(0, 3);
        while (cycle + 1 < stop_at)
            tick();
        stop_now();
        finish_window(1'b1);
    endtask

    // Release the converter so that the read side sees it 2 edges before the
    // first read slot of a window, with the frame's marked word under the
    // centre pointer at that slot, and stop one word after the first marked
    // word read. The lane then skips that slot, so 7 substituted words come
    // ahead of the next marked word, and win_busy falls at the edge that
    // early_stop_falls gives for a first read one slot late. The lane clock
    // runs throughout, so the slots stay on the grid of the last marked word
    // read. The gate is stopped only to move that grid onto the return.
    task automatic return_before_slot(int windows);
        longint marked;
        longint slot;
        longint written;
        longint release_ps;
        longint period;
        longint open_at;
        int shift;
        int reached;
        period = 8 * half_ps;
        reached = 0;
        for (int k = 0; k < windows; k++) begin
            wait_cycles(60);
            stop_after_sync();
            if (first_sync_cycle < 0)
                return;
            marked = first_sync_cycle - 1;

            // find how far to move the slots so that a fourth write after a
            // release can come between the core edges 4 and 3 before one
            slot = marked + 32;
            written = adc_phase_ps + period * ((edge_ps(slot - 4) - adc_phase_ps) / period + 1);
            shift = int'((written - edge_ps(slot - 4)) / (2 * half_ps));
            if (shift != 0) begin
                note($sformatf("lane clock stopped for %0d cycles to move the read slots", shift));
                gate_window = 1'b0;
                wait_cycles(shift);
                gate_window = 1'b1;
                wait_cycles(20);
                stop_after_sync();
                if (first_sync_cycle < 0)
                    return;
                marked = first_sync_cycle - 1;
            end

            // place the first slot on the frame grid, far enough ahead for the reset
            slot = marked + 32 * ((cycle + 60 - marked) / 32 + 1);
            written = adc_phase_ps + period * ((edge_ps(slot - 4) - adc_phase_ps) / period + 1);
            if (written >= edge_ps(slot - 3)) begin
                fail("bench could not place the converter return before a read slot");
                return;
            end
            release_ps = written - 5 * period - period / 2;

            // hold the converter's reset for 20 cycles, and release it in the
            // middle of a converter cycle
            while (edge_ps(cycle + 21) < release_ps)
                tick();
            adc_reset_set(1'b0);
            while (edge_ps(cycle + 1) + half_ps <= release_ps)
                tick();
            adc_reset_after(1'b1, int'(release_ps - edge_ps(cycle) - half_ps));

            // open so that the slot is the first read slot of the window
            open_at = slot - 3 - pick(0, 2);
            while (cycle + 1 < open_at)
                tick();
            stop_after_sync();
            if (first_sync_cycle - 1 == slot + 32 && return_timed)
                reached = reached + 1;
            note($sformatf("window %0d: return placed 2 edges before the slot %0d cycles after the open, first marked word read %0d cycles after that slot",
                           window_number, slot - open_cycle, first_sync_cycle - 1 - slot));
        end
        note($sformatf("first read slot skipped after a return in %0d of %0d windows", reached, windows));
    endtask

    // Reset the converter while the lane clock runs, stop the clock and
    // release the converter during the stop. The running flag is then seen at
    // the second edge after the restart, one edge before the window's first
    // read slot, and the marked word lies under the centre pointer at that
    // slot, so word -1 must come out substituted.
    task automatic return_in_stop();
        longint marked;
        longint last;
        longint open_at;
        wait_cycles(pick(10, 40));
        stop_after_sync();
        if (first_sync_cycle < 0)
            return;
        marked = first_sync_cycle - 1;

        // hold the reset long enough for the lane to see the flag low
        adc_reset_set(1'b0);
        wait_cycles(pick(24, 40));

        // stop after an edge that puts the third edge after the restart on a read slot
        last = cycle + 1;
        while ((last - marked) % 4 != 1)
            last = last + 1;
        while (cycle < last)
            tick();
        gate_window = 1'b0;
        wait_cycles(pick(2, 8));
        adc_reset_set(1'b1);

        // restart the clock with a window whose first read slot lands on a marked word
        open_at = marked - 2 + 32 * ((cycle + 40 - marked + 2 + 31) / 32);
        while (cycle + 1 < open_at)
            tick();
        note($sformatf("lane clock stopped for %0d cycles across the converter's release", open_at - last - 1));
        open_window();
        start_after_sync(1, pick(8, 24));
        wait_time0();
        stop_in_half(0, pick(100, 1000));
        finish_window(1'b1);
        if (!hist_zero)
            fail($sformatf("window %0d: word -1 not substituted after a return during a clock stop", window_number));
    endtask

    // Release the converter so that the running lane clock sees the return
    // one edge before the first read slot of a window, with the marked word
    // under the centre pointer at that slot. The crossing's late edge is
    // allowed here, and it leaves word -1 as converter data.
    task automatic return_into_slot();
        longint marked;
        longint slot;
        longint written;
        longint release_ps;
        longint period;
        longint open_at;
        int shift;
        string history;
        period = 8 * half_ps;
        wait_cycles(60);
        stop_after_sync();
        if (first_sync_cycle < 0)
            return;
        marked = first_sync_cycle - 1;

        // move the read slots so that a fourth write can come between the core edges 3 and 2 before one
        slot = marked + 32;
        written = adc_phase_ps + period * ((edge_ps(slot - 3) - adc_phase_ps) / period + 1);
        shift = int'((written - edge_ps(slot - 3)) / (2 * half_ps));
        if (shift != 0) begin
            note($sformatf("lane clock stopped for %0d cycles to move the read slots", shift));
            gate_window = 1'b0;
            wait_cycles(shift);
            gate_window = 1'b1;
            wait_cycles(20);
            stop_after_sync();
            if (first_sync_cycle < 0)
                return;
            marked = first_sync_cycle - 1;
        end

        // place the first slot on the frame grid, far enough ahead for the reset
        slot = marked + 32 * ((cycle + 60 - marked) / 32 + 1);
        written = adc_phase_ps + period * ((edge_ps(slot - 3) - adc_phase_ps) / period + 1);
        if (written >= edge_ps(slot - 2)) begin
            fail("bench could not place the converter return one edge before a read slot");
            return;
        end
        release_ps = written - 5 * period - period / 2;

        // hold the reset for 20 cycles and release it in the middle of a converter cycle
        while (edge_ps(cycle + 21) < release_ps)
            tick();
        adc_reset_set(1'b0);
        while (edge_ps(cycle + 1) + half_ps <= release_ps)
            tick();
        adc_reset_after(1'b1, int'(release_ps - edge_ps(cycle) - half_ps));

        // open so that the slot is the window's first read slot
        open_at = slot - 2 - pick(0, 3);
        while (cycle + 1 < open_at)
            tick();
        open_window();
        start_after_sync(1, pick(8, 24));
        wait_time0();
        stop_in_half(0, pick(100, 1000));
        finish_window(1'b1);
        history = hist_zero ? "substituted" : "converter data";
        note($sformatf("window %0d: return placed one edge before the first read slot, first marked word read %0d cycles after it, word -1 %s",
                       window_number, first_sync_cycle - 1 - slot, history));
    endtask

    task automatic test_history();
        int zero_before;
        signal_mode = TONE;
        tone_setup(1500.0, 0.03);
        write_ctrl(1'b1, 8, 2);
        write_adapt(8'hFE);
        run_window(1, 1, 1'b1);

        // returns while the lane clock is stopped
        for (int k = 0; k < 3; k++)
            return_in_stop();
        check_state("after the returns in a stopped clock");

        // returns while the lane clock runs
        zero_before = zero_histories;
        for (int k = 0; k < 2; k++)
            return_into_slot();
        note($sformatf("word -1 substituted in %0d of 2 windows with the clock running", zero_histories - zero_before));
        check_state("after the returns with the clock running");
    endtask

    task automatic test_arith();
        string clips;

        // The second word of each pair carries a phase-0 sample about ten times
        // the first word's phase-1 sample. Row 2 cannot see that phase-0 sample,
        // so it leans on tap 4 until the tap runs into the upper limit.
        signal_mode = LEVER;
        write_gain(0, 32'h1FFFF);
        write_ctrl(1'b0, 4, 0);
        write_adapt(8'hFE);
        run_window(6, 1, 1'b0);
        check_state("after the clipping window");
        signal_mode = EXTREME;

        // extreme data and gains, the largest step in the first two windows
        for (int k = 0; k < 5; k++) begin
            extreme_config();
            if (k < 2) begin
                write_ctrl(1'b0, 4, 0);
                write_adapt(8'hFE);
            end
            if (k == 2)
                write_ctrl(1'b1, 0, pick(0, 2));
            if (k == 3)
                signal_mode = UNIFORM;
            run_window((k < 2) ? 2 : 1, 1, 1'b0);
            check_state($sformatf("after window %0d", window_number));
        end

        // report which taps clipped
        clips = "";
        for (int j = 0; j < taps; j++)
            clips = {clips, $sformatf(" %0d/%0d", high_clips[j], low_clips[j])};
        note({"coefficient clips high/low by tap:", clips});
    endtask

    // ------------------------------------------------------------------
    // Run

    initial begin : run
        string period_text;
        real period_ns;
        bit [31:0] value;

        // run settings
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        period_ns = 0.7407;
        if ($value$plusargs("period_ns=%s", period_text))
            period_ns = period_text.atoreal();
        seq_state = 64'(seed) * 64'h2545F4914F6CDD1D + 64'h1234567;
        data_state = 64'(seed) * 64'h9E3779B97F4A7C15 + 64'h7654321;
        errors = 0;
        verbose = $test$plusargs("verbose");
        watchdog_cycles = 200000;
        window_number = 0;
        window_active = 1'b0;
        judging = 1'b0;
        relax_until = 0;
        first_latency = -1;
        busy_tail = -1;
        ack_latency = 0;
        relaxed_access = 1'b0;
        taps = 10;
        centre = 5;

        // inputs at time 0
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        adc_rst_n = 1'b0;
        win_open = 1'b0;
        win_start = 1'b0;
        win_stop = 1'b0;
        reg_req = 1'b0;
        reg_we = 1'b0;
        reg_addr = '0;
        reg_wdata = '0;
        scan_clk = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = '0;
        gate_window = 1'b0;
        gate_reset = 1'b1;
        gate_access = 1'b0;
        gate_cfg = 1'b1;
        signal_mode = TONE;
        tone_setup(1000.0, 0.02);
        mark_phase = pick(0, 7);
        stream_index = 0;
        golden_base = 0;
        golden_count = 0;
        for (int w = 0; w < MAX_WORDS; w++) begin
            conv_edge_ps[w] = 0;
            conv_made[w] = 1'b0;
        end
        stream_jump = 0;
        make_word(0);
        adc_data = conv_data[0];
        adc_sync = conv_mark[0];
        half_ps = int'(period_ns * 500.0);
        adc_phase_ps = pick(0, 8 * half_ps - 1);
        if (adc_phase_ps % half_ps < 8)
            adc_phase_ps = adc_phase_ps + 8;
        if (adc_phase_ps % half_ps > half_ps - 8)
            adc_phase_ps = adc_phase_ps - 8;
        shadow_reset();
        model_reset();
        $display("rxfe_lane_tb: test %s, seed %0d, core_clk %0d ps, adc_clk %0d ps at phase %0d ps",
                 test_name, seed, 2 * half_ps, 8 * half_ps, adc_phase_ps);

        // power-up reset; outputs are judged once it has acted
        wait_cycles(4);
        judging = 1'b1;
        relax_until = cycle + 2;
        wait_cycles(16);
        adc_reset_set(1'b1);
        core_rst_n = 1'b1;
        note("core_rst_n released");
        fork
            begin
                wait_cycles(16);
                gate_reset = 1'b0;
            end
        join_none
        repeat (4) begin
            bit timed_out;
            await_cfg_edge(timed_out, 16);
        end
        cfg_rst_n = 1'b1;
        fork
            begin
                bit timed_out;
                repeat (4)
                    await_cfg_edge(timed_out, 16);
                gate_cfg = 1'b0;
            end
        join_none
        wait_cycles(8);

        // size of the filter, from the lane itself
        relaxed_access = 1'b1;
        reg_read(A_LANE_INFO, value);
        relaxed_access = 1'b0;
        taps = int'(value);
        if (taps < 5 || taps > 11) begin
            fail($sformatf("LANE_INFO reads %0d taps", taps));
            taps = 10;
        end
        centre = taps / 2;
        model_reset();
        note($sformatf("lane has %0d taps", taps));
        check_config("after reset");
        check_state("after reset");
        reg_read(A_STATUS, value);
        if (value[9] !== 1'b0 || value[3:0] !== 4'h0)
            fail($sformatf("STATUS after reset reads 0x%08h", value));

        case (test_name)
            "workload":   test_workload();
            "golden":     test_golden();
            "reset_core": test_reset_core();
            "reset_cfg":  test_reset_cfg();
            "reset_adc":  test_reset_adc();
            "gaps":       test_gaps();
            "stops":      test_stops();
            "regs":       test_regs();
            "arith":      test_arith();
            "adc_start":  test_adc_start();
            "history":    test_history();
            default:      fail({"unknown test ", test_name});
        endcase

        wait_cycles(20);
        if (errors == 0) begin
            $display("rxfe_lane_tb: %s done after %0d cycles, %0d windows", test_name, cycle, window_number);
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
            $fatal(1, "%0d errors", errors);
        end
    end

endmodule
