// Top-level testbench

module rxfe_top_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LANES = 4;
    localparam int PHASES = 8;
    localparam int WORDS_PER_HALF = 256;
    localparam int BEATS_PER_HALF = 1024;
    localparam int CYCLES_PER_HALF = 1024;
    localparam int MAX_WINDOWS = 32;
    localparam int HISTORY = 16384;
    localparam int GOLDEN_WORDS = 640;
    localparam int GOLDEN_BEATS = 2048;
    localparam int SCRATCH_MODEL = 4;
    localparam longint UNITY = 64'sd65536;

    // Register map
    localparam bit [11:0] REG_ID = 12'h000;
    localparam bit [11:0] REG_CONFIG = 12'h004;
    localparam bit [11:0] REG_STATUS = 12'h008;
    localparam bit [11:0] REG_OVERRUN = 12'h00C;
    localparam bit [11:0] REG_SCRATCH = 12'h010;
    localparam bit [11:0] LANE_INFO = 12'h000;
    localparam bit [11:0] LANE_CTRL = 12'h004;
    localparam bit [11:0] LANE_ADAPT = 12'h008;
    localparam bit [11:0] LANE_STATUS = 12'h00C;
    localparam bit [11:0] LANE_GAIN = 12'h040;
    localparam bit [11:0] LANE_OFFSET = 12'h060;
    localparam bit [11:0] LANE_COEF = 12'h080;
    localparam bit [31:0] CTRL_RESET = 32'h0001_0A01;

    // Run selection
    string test_name = "workload";
    int    seed = 1;
    real   period_ns = 0.7407;
    bit    setup_done = 1'b0;

    // Clock timing, in whole picoseconds so that the converter clocks stay locked to core_clk
    int    core_half_ps = 370;
    real   core_half_ns = 0.370;
    real   drive_ns = 0.1;
    real   sample_ns = 0.61;
    real   adc_half_ns = 1.48;
    int    adc_period_ps = 2960;

    // Top ports
    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         cfg_rst_n = 1'b0;
    wire          cfg_phase;
    logic         rx_window = 1'b0;
    logic         adc_clk [LANES] = '{default: 1'b0};
    logic         adc_rst_n [LANES] = '{default: 1'b0};
    logic [95:0]  adc_data [LANES] = '{default: '0};
    logic         adc_sync [LANES] = '{default: 1'b0};
    wire  [127:0] up_data;
    wire  [7:0]   up_half;
    wire          up_valid;
    wire          up_last;
    logic         up_ready = 1'b0;
    logic [11:0]  s_axil_awaddr = '0;
    logic         s_axil_awvalid = 1'b0;
    wire          s_axil_awready;
    logic [31:0]  s_axil_wdata = '0;
    logic         s_axil_wvalid = 1'b0;
    wire          s_axil_wready;
    wire  [1:0]   s_axil_bresp;
    wire          s_axil_bvalid;
    logic         s_axil_bready = 1'b0;
    logic [11:0]  s_axil_araddr = '0;
    logic         s_axil_arvalid = 1'b0;
    wire          s_axil_arready;
    wire  [31:0]  s_axil_rdata;
    wire  [1:0]   s_axil_rresp;
    wire          s_axil_rvalid;
    logic         s_axil_rready = 1'b0;
    logic         scan_clk = 1'b0;
    logic         scan_en = 1'b0;
    logic         scan_mode = 1'b0;
    logic [39:0]  scan_in = '0;
    wire  [39:0]  scan_out;

    rxfe_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .cfg_rst_n      (cfg_rst_n),
        .cfg_phase      (cfg_phase),
        .rx_window      (rx_window),
        .adc_clk0       (adc_clk[0]),
        .adc_clk1       (adc_clk[1]),
        .adc_clk2       (adc_clk[2]),
        .adc_clk3       (adc_clk[3]),
        .adc_rst_n0     (adc_rst_n[0]),
        .adc_rst_n1     (adc_rst_n[1]),
        .adc_rst_n2     (adc_rst_n[2]),
        .adc_rst_n3     (adc_rst_n[3]),
        .adc_data0      (adc_data[0]),
        .adc_data1      (adc_data[1]),
        .adc_data2      (adc_data[2]),
        .adc_data3      (adc_data[3]),
        .adc_sync0      (adc_sync[0]),
        .adc_sync1      (adc_sync[1]),
        .adc_sync2      (adc_sync[2]),
        .adc_sync3      (adc_sync[3]),
        .up_data        (up_data),
        .up_half        (up_half),
        .up_valid       (up_valid),
        .up_last        (up_last),
        .up_ready       (up_ready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready),
        .scan_clk       (scan_clk),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Bench state
    int  cycle = 0;
    real cycle_ns = 0.0;
    int  errors = 0;
    int  taps = 10;
    int  unsigned random_state = 1;
    bit  golden_mode = 1'b0;
    event step_event;
    bit  finish_request = 1'b0;

    // Loop bounds held in variables, so that loops around waits stay loops
    int  lane_count = LANES;
    int  phase_count = PHASES;
    int  coef_slots = 12;
    int  plan_slots = 64;

    // Failure reports
    function automatic void fail(string message);
        errors = errors + 1;
        if (errors <= 60)
            $display("%0t ERROR cycle %0d: %s", $realtime, cycle, message);
    endfunction

    function automatic int unsigned random_next();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_next() % (high - low + 1));
    endfunction

    // ------------------------------------------------------------------
    // Converters
    // ------------------------------------------------------------------

    int adc_start_ps [LANES] = '{0, 0, 0, 0};
    int adc_extra_ps [LANES] = '{0, 0, 0, 0};
    int adc_edges [LANES] = '{-1, -1, -1, -1};
    real adc_rise_ns [LANES] = '{0.0, 0.0, 0.0, 0.0};
    int adc_dc [LANES][PHASES];
    int adc_noise = 600;
    int unsigned data_key = 0;

    // phase 0 of a patterned converter alternates between two levels, word by word
    bit pattern_on [LANES] = '{default: 1'b0};
    int pattern_even [LANES];
    int pattern_odd [LANES];

    logic [96:0] golden_adc0 [GOLDEN_WORDS];
    logic [96:0] golden_adc1 [GOLDEN_WORDS];
    logic [96:0] golden_adc2 [GOLDEN_WORDS];
    logic [96:0] golden_adc3 [GOLDEN_WORDS];
    logic [135:0] golden_beats [GOLDEN_BEATS];

    function automatic logic [96:0] golden_word(int k, int g);
        if (g < 0 || g >= GOLDEN_WORDS)
            return '0;
        case (k)
            0: return golden_adc0[g];
            1: return golden_adc1[g];
            2: return golden_adc2[g];
            default: return golden_adc3[g];
        endcase
    endfunction

    // Sample p of word g of converter k
    function automatic longint conv_sample(int k, int g, int p);
        int unsigned hash;
        int value;
        logic [96:0] word;
        if (golden_mode) begin
            word = golden_word(k, g);
            return longint'($signed(word[12*p +: 12]));
        end
        if (pattern_on[k] && p == 0)
            return longint'((((g % 2) + 2) % 2 == 0) ? pattern_even[k] : pattern_odd[k]);
        hash = data_key ^ (k * 32'h9E3779B1) ^ (g * 32'h85EBCA77) ^ (p * 32'hC2B2AE3D);
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B3C6D;
        hash = hash ^ (hash >> 12);
        hash = hash * 32'h297A2D39;
        hash = hash ^ (hash >> 15);
        if ((hash & 32'hFF) == 0)
            value = hash[8] ? 2047 : -2048;
        else
            value = adc_dc[k][p] + int'((hash >> 16) % (2 * adc_noise + 1)) - adc_noise;
        if (value > 2047)
            value = 2047;
        if (value < -2048)
            value = -2048;
        return longint'(value);
    endfunction

    function automatic bit conv_marked(int k, int g);
        logic [96:0] word;
        if (golden_mode) begin
            word = golden_word(k, g);
            return word[96];
        end
        return ((g % 8) + 8) % 8 == 0;
    endfunction

    // Converter clocks and words
    for (genvar k = 0; k < LANES; k++) begin : g_converter
        initial begin
            logic [95:0] word;
            wait (setup_done);
            #(adc_start_ps[k] / 1000.0);
            forever begin
                adc_clk[k] = 1'b1;
                adc_edges[k] = adc_edges[k] + 1;
                adc_rise_ns[k] = $realtime;

                // present the next word inside the data valid window
                #(0.8);
                for (int p = 0; p < phase_count; p++)
                    word[12*p +: 12] = 12'(conv_sample(k, adc_edges[k], p));
                adc_data[k] = word;
                adc_sync[k] = conv_marked(k, adc_edges[k]);

                #(adc_half_ns - 0.8);
                adc_clk[k] = 1'b0;
                #(adc_half_ns + adc_extra_ps[k] / 1000.0);
                adc_extra_ps[k] = 0;
            end
        end
    end

    // Latest word captured by each converter's FIFO, cycle by cycle
    int captured [HISTORY][LANES];

    function automatic int captured_at(int at_cycle, int k);
        if (at_cycle > cycle || at_cycle <= cycle - HISTORY)
            return captured[cycle % HISTORY][k];
        return captured[at_cycle % HISTORY][k];
    endfunction

    // ------------------------------------------------------------------
    // Lane model
    // ------------------------------------------------------------------

    // Index SCRATCH_MODEL is a copy for trying frames
    longint model_acc [5][PHASES];
    longint model_coef [5][PHASES][12];
    longint model_delta [5][2][PHASES][12];
    bit     model_delta_valid [5][2];
    longint model_x2 [5][3][PHASES];
    longint model_y [5][PHASES];
    longint model_y_alt [5][PHASES];
    longint model_gain [5][PHASES];
    longint model_alt_gain [5][PHASES];
    bit     model_alt [5];
    int     model_offset_en [5];
    int     model_offset_shift [5];
    int     model_mu [5];
    int     model_adapt [5];
    int     model_lane [5];
    int     model_frame0 [5];
    int     model_word [5];
    bit     model_prev_real [5];

    function automatic longint saturate(longint value, int bits);
        longint high;
        longint low;
        high = (64'sd1 <<< (bits - 1)) - 1;
        low = -(64'sd1 <<< (bits - 1));
        if (value > high)
            return high;
        if (value < low)
            return low;
        return value;
    endfunction

    function automatic longint model_offset(int mi, int p);
        return saturate((model_acc[mi][p] + 2048) >>> 12, 12);
    endfunction

    function automatic longint model_correct(int mi, int g, int p, longint gain);
        longint x1;
        x1 = conv_sample(model_lane[mi], g, p) - model_offset(mi, p);
        return saturate((x1 * gain + 4096) >>> 13, 16);
    endfunction

    function automatic void model_reset(int mi);
        for (int p = 0; p < phase_count; p++) begin
            model_acc[mi][p] = 0;
            for (int j = 0; j < coef_slots; j++)
                model_coef[mi][p][j] = (j == taps / 2) ? UNITY : 0;
        end
        model_delta_valid[mi][0] = 1'b0;
        model_delta_valid[mi][1] = 1'b0;
        model_alt[mi] = 1'b0;
    endfunction

    function automatic void model_copy(int from, int to);
        for (int p = 0; p < phase_count; p++) begin
            model_acc[to][p] = model_acc[from][p];
            model_gain[to][p] = model_gain[from][p];
            model_alt_gain[to][p] = model_alt_gain[from][p];
            for (int j = 0; j < coef_slots; j++)
                model_coef[to][p][j] = model_coef[from][p][j];
        end
        model_delta_valid[to][0] = 1'b0;
        model_delta_valid[to][1] = 1'b0;
        model_alt[to] = model_alt[from];
        model_offset_en[to] = model_offset_en[from];
        model_offset_shift[to] = model_offset_shift[from];
        model_mu[to] = model_mu[from];
        model_adapt[to] = model_adapt[from];
        model_lane[to] = model_lane[from];
    endfunction

    function automatic bit model_identity(int mi);
        for (int p = 0; p < phase_count; p++)
            for (int j = 0; j < taps; j++)
                if (model_coef[mi][p][j] != ((j == taps / 2) ? UNITY : 0))
                    return 1'b0;
        return 1'b1;
    endfunction

    // Start a window at frame0: the filter history holds the word ahead of time 0
    function automatic void model_begin(int mi, int frame0, bit history_real);
        model_frame0[mi] = frame0;
        model_prev_real[mi] = history_real;
        model_word[mi] = 0;
        model_delta_valid[mi][0] = 1'b0;
        model_delta_valid[mi][1] = 1'b0;
        for (int p = 0; p < phase_count; p++) begin
            model_x2[mi][0][p] = history_real ? model_correct(mi, 8 * frame0 - 1, p, model_gain[mi][p]) : 0;
            model_x2[mi][1][p] = model_correct(mi, 8 * frame0, p, model_gain[mi][p]);
            model_x2[mi][2][p] = 0;
        end
    endfunction

    function automatic void model_apply(int mi, int slot);
        if (!model_delta_valid[mi][slot])
            return;
        for (int p = 0; p < phase_count; p++)
            for (int j = 0; j < taps; j++)
                model_coef[mi][p][j] = saturate(model_coef[mi][p][j] + model_delta[mi][slot][p][j], 18);
        model_delta_valid[mi][slot] = 1'b0;
    endfunction

    // Correct one word of the window; substituted words give zeros and update nothing
    function automatic void model_step(int mi, bit substituted, bit next_substituted);
        int w;
        int g;
        int slot;
        int delay;
        int index;
        int shift;
        longint sum;
        longint sample;
        longint desired;
        longint error;

        w = model_word[mi];
        g = 8 * model_frame0[mi] + w;
        slot = (w / 2) % 2;
        delay = taps / 2;

        // apply the update of two pairs back
        if (w % 2 == 0)
            model_apply(mi, slot);

        // outputs under a gain that is about to take over
        if (model_alt[mi])
            for (int p = 0; p < phase_count; p++)
                model_y_alt[mi][p] = model_correct(mi, g, p, model_alt_gain[mi][p]);

        if (substituted)
            for (int p = 0; p < phase_count; p++)
                model_x2[mi][1][p] = 0;

        // offset update
        shift = (model_offset_shift[mi] < 4) ? 4 : model_offset_shift[mi];
        if (!substituted && model_offset_en[mi] != 0)
            for (int p = 0; p < phase_count; p++) begin
                sample = conv_sample(model_lane[mi], g, p);
                model_acc[mi][p] = model_acc[mi][p] + (((sample <<< 12) - model_acc[mi][p]) >>> shift);
            end

        // next word, for the filter's look-ahead
        for (int p = 0; p < phase_count; p++)
            model_x2[mi][2][p] = model_correct(mi, g + 1, p, model_gain[mi][p]);

        // filter
        for (int p = 0; p < phase_count; p++) begin
            sum = 0;
            for (int j = 0; j < taps; j++) begin
                index = 8 + p + j - delay;
                sum = sum + model_coef[mi][p][j] * model_x2[mi][index / 8][index % 8];
            end
            model_y[mi][p] = substituted ? 0 : saturate((sum + 32768) >>> 16, 16);
        end

        // adaptation from sample A of the pair
        if (!substituted && !next_substituted && model_prev_real[mi] && w % 2 == 0 && (model_adapt[mi] & 8'hFE) != 0) begin
            for (int p = 0; p < phase_count; p++)
                for (int j = 0; j < coef_slots; j++)
                    model_delta[mi][slot][p][j] = 0;
            for (int p = 1; p < phase_count; p++)
                if (model_adapt[mi][p]) begin
                    desired = ((8 - p) * model_x2[mi][1][0] + p * model_x2[mi][2][0]) >>> 3;
                    error = saturate(desired - model_y[mi][p], 16);
                    for (int j = 0; j < taps; j++) begin
                        index = 8 + p + j - delay;
                        model_delta[mi][slot][p][j] =
                            (error * model_x2[mi][index / 8][index % 8] + (64'sd1 <<< (15 + model_mu[mi])))
                            >>> (16 + model_mu[mi]);
                    end
                end
            model_delta_valid[mi][slot] = 1'b1;
        end

        for (int p = 0; p < phase_count; p++) begin
            model_x2[mi][0][p] = model_x2[mi][1][p];
            model_x2[mi][1][p] = model_x2[mi][2][p];
        end
        model_prev_real[mi] = !substituted;
        model_word[mi] = w + 1;
    endfunction

    // Take over the pending gain from the next word on
    function automatic void model_switch(int mi);
        int g;
        g = 8 * model_frame0[mi] + model_word[mi];
        for (int p = 0; p < phase_count; p++) begin
            model_gain[mi][p] = model_alt_gain[mi][p];
            model_x2[mi][1][p] = model_correct(mi, g, p, model_gain[mi][p]);
        end
        model_alt[mi] = 1'b0;
    endfunction

    // Land the updates still in the pipeline when the window ends
    function automatic void model_end(int mi);
        int last_slot;
        last_slot = ((model_word[mi] - 1) / 2) % 2;
        model_apply(mi, 1 - last_slot);
        model_apply(mi, last_slot);
    endfunction

    // ------------------------------------------------------------------
    // Register shadows
    // ------------------------------------------------------------------

    bit [31:0] shadow_scratch = 0;
    bit [31:0] shadow_ctrl [LANES];
    bit [31:0] shadow_adapt [LANES];
    longint    shadow_gain [LANES][PHASES];
    int        expected_overruns = 0;

    function automatic void shadow_reset();
        shadow_scratch = 0;
        for (int k = 0; k < lane_count; k++) begin
            shadow_ctrl[k] = CTRL_RESET;
            shadow_adapt[k] = 0;
            for (int p = 0; p < phase_count; p++)
                shadow_gain[k][p] = UNITY;
        end
    endfunction

    function automatic void shadow_write(bit [11:0] addr, bit [31:0] data);
        int k;
        bit [11:0] offset;
        if (addr == REG_SCRATCH)
            shadow_scratch = data;
        if (addr == REG_OVERRUN)
            expected_overruns = 0;
        if (addr < 12'h800)
            return;
        k = (addr - 12'h800) / 12'h200;
        offset = (addr - 12'h800) % 12'h200;
        if (offset == LANE_CTRL)
            shadow_ctrl[k] = data & 32'h000F_0F01;
        if (offset == LANE_ADAPT)
            shadow_adapt[k] = data & 32'hFE;
        if (offset >= LANE_GAIN && offset < LANE_GAIN + 32)
            shadow_gain[k][(offset - LANE_GAIN) / 4] = longint'($signed(data[17:0]));
    endfunction

    // Expected read value and the bits that the map defines; status fields are left to the tests
    function automatic void shadow_read(bit [11:0] addr, output bit [31:0] value, output bit [31:0] mask);
        int k;
        int p;
        int j;
        bit [11:0] offset;
        value = 0;
        mask = 32'hFFFF_FFFF;
        if (addr < 12'h800) begin
            case (addr)
                REG_ID: value = 32'h5258_4645;
                REG_CONFIG: begin
                    value = 32'(taps) | (32'd4 << 4);
                    mask = 32'hFF;
                end
                REG_STATUS: mask = 0;
                REG_OVERRUN: begin
                    value = 32'(expected_overruns);
                    mask = 32'hFFFF;
                end
                REG_SCRATCH: value = shadow_scratch;
                default: value = 0;
            endcase
            return;
        end
        k = (addr - 12'h800) / 12'h200;
        offset = (addr - 12'h800) % 12'h200;
        if (offset == LANE_INFO) begin
            value = 32'(taps);
            mask = 32'hF;
        end else if (offset == LANE_CTRL) begin
            value = shadow_ctrl[k];
            mask = 32'h000F_0F01;
        end else if (offset == LANE_ADAPT) begin
            value = shadow_adapt[k];
            mask = 32'hFF;
        end else if (offset == LANE_STATUS) begin
            mask = 0;
        end else if (offset >= LANE_GAIN && offset < LANE_GAIN + 32) begin
            value = 32'(shadow_gain[k][(offset - LANE_GAIN) / 4]);
        end else if (offset >= LANE_OFFSET && offset < LANE_OFFSET + 32) begin
            value = 32'(model_offset(k, (offset - LANE_OFFSET) / 4));
        end else if (offset >= LANE_COEF && offset < LANE_COEF + 12'h180) begin
            p = (offset - LANE_COEF) / 48;
            j = ((offset - LANE_COEF) % 48) / 4;
            value = (j < taps) ? 32'(model_coef[k][p][j]) : 0;
        end
    endfunction

    // ------------------------------------------------------------------
    // Register master on cfg_clk, driven from core_clk by cfg_phase
    // ------------------------------------------------------------------

    typedef struct packed {
        bit        write;
        bit [11:0] addr;
        bit [31:0] data;
        bit        check;
    } axi_request_t;

    axi_request_t axi_queue [$];
    axi_request_t axi_current;
    int        axi_state = 0;
    bit        axi_side_read = 1'b0;
    bit        axi_side_pending = 1'b0;
    bit        axi_addr_done = 1'b0;
    bit        axi_data_done = 1'b0;
    int        axi_age = 0;
    int        axi_issued = 0;
    int        axi_completed = 0;
    int        axi_abandoned = 0;
    bit [31:0] axi_last_rdata = 0;
    bit        axi_random_ready = 1'b0;
    bit        axi_both = 1'b0;
    bit        axi_park = 1'b0;
    int        axi_accept_cycle = 0;
    int        axi_read_cycle = 0;

    // Values seen just before each core edge
    bit        seen_cfg_edge = 1'b0;
    bit        seen_awvalid = 1'b0;
    bit        seen_awready = 1'b0;
    bit        seen_wvalid = 1'b0;
    bit        seen_wready = 1'b0;
    bit        seen_bvalid = 1'b0;
    bit        seen_bready = 1'b0;
    bit [1:0]  seen_bresp = 0;
    bit        seen_arvalid = 1'b0;
    bit        seen_arready = 1'b0;
    bit        seen_rvalid = 1'b0;
    bit        seen_rready = 1'b0;
    bit [1:0]  seen_rresp = 0;
    bit [31:0] seen_rdata = 0;
    bit        seen_up_valid = 1'b0;
    bit        seen_up_ready = 1'b0;
    bit        seen_up_last = 1'b0;
    bit [7:0]  seen_up_half = 0;
    bit [127:0] seen_up_data = 0;
    bit        seen_unknown = 1'b0;
    bit        seen_data_unknown = 1'b0;

    // Last edges that sample each reset low, and the first edge at which the
    // port may accept a transfer after them. The interface gives the lane
    // banks and the port the same release, 6 cfg_clk edges after the last
    // edge m that samples the configuration reset, so a waiting request is
    // accepted at cfg_clk edge m + 7, 14 core edges after m. After a core
    // reset that ends at edge n, edge m is core edge n + 11.
    int        core_low_edge = -1000;
    int        cfg_low_edge = -1000;
    int        accept_from = 0;

    function automatic void axi_start();
        if (axi_state != 0 || axi_side_pending || axi_side_read || axi_queue.size() == 0 || !core_rst_n || !cfg_rst_n)
            return;
        axi_current = axi_queue.pop_front();
        axi_state = 1;
        axi_age = 0;
        axi_addr_done = 1'b0;
        axi_data_done = 1'b0;
        axi_issued = axi_issued + 1;
        if (axi_current.write) begin
            s_axil_awaddr = axi_current.addr;
            s_axil_wdata = axi_current.data;
            s_axil_awvalid = 1'b1;
            s_axil_wvalid = 1'b1;
            // a read of SCRATCH beside the write, served second
            if (axi_both) begin
                s_axil_araddr = REG_SCRATCH;
                s_axil_arvalid = 1'b1;
                axi_side_pending = 1'b1;
            end
        end else begin
            s_axil_araddr = axi_current.addr;
            s_axil_arvalid = 1'b1;
        end
    endfunction

    // Drop the transaction in flight when a reset starts
    function automatic void axi_abandon();
        if (axi_state != 0) begin
            axi_abandoned = axi_abandoned + 1;
            axi_completed = axi_completed + 1;
            $display("%0t cycle %0d: register access to 0x%03h abandoned by reset", $realtime, cycle,
                     axi_current.addr);
        end
        axi_state = 0;
        axi_side_pending = 1'b0;
        axi_side_read = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_arvalid = 1'b0;
    endfunction

    function automatic void axi_complete(bit [31:0] rdata);
        bit [31:0] value;
        bit [31:0] mask;
        axi_state = 0;
        axi_completed = axi_completed + 1;
        if (axi_current.write) begin
            shadow_write(axi_current.addr, axi_current.data);
            // an idle write address bus must write nothing, even on OVERRUN
            if (axi_park)
                s_axil_awaddr = REG_OVERRUN;
        end else begin
            axi_last_rdata = rdata;
            if (axi_current.check) begin
                shadow_read(axi_current.addr, value, mask);
                if ((rdata & mask) !== (value & mask))
                    fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                                   axi_current.addr, rdata, value, mask));
            end
        end
    endfunction


    function automatic void axi_step();
        if (!core_rst_n || !cfg_rst_n)
            return;

        if (seen_cfg_edge) begin
            // accept nothing before every lane bank has left the last reset
            if (((seen_awvalid && seen_awready) || (seen_arvalid && seen_arready)) && cycle < accept_from)
                fail($sformatf("register port accepts a %s at edge %0d, before edge %0d at which every lane bank has left reset",
                               (seen_awvalid && seen_awready) ? "write" : "read", cycle, accept_from));

            // responses only answer a request
            if (seen_bvalid && !(axi_state == 2 && axi_current.write))
                fail("bvalid without a write waiting for it");
            if (seen_rvalid && !(axi_state == 2 && !axi_current.write) && !axi_side_read)
                fail("rvalid without a read waiting for it");

            // the side read is taken only after the write
            if (axi_side_pending && seen_arvalid && seen_arready) begin
                if (axi_state == 1 && !axi_addr_done)
                    fail("read served ahead of a waiting write");
                s_axil_arvalid = 1'b0;
                axi_side_pending = 1'b0;
                axi_side_read = 1'b1;
            end

            case (axi_state)
                1: begin
                    if (axi_current.write) begin
                        if (seen_awvalid && seen_awready && !axi_addr_done) begin
                            axi_addr_done = 1'b1;
                            axi_accept_cycle = cycle;
                        end
                        if (seen_wvalid && seen_wready)
                            axi_data_done = 1'b1;
                        if (seen_awready != seen_wready)
                            fail("awready and wready differ");
                        if (axi_addr_done)
                            s_axil_awvalid = 1'b0;
                        if (axi_data_done)
                            s_axil_wvalid = 1'b0;
                        if (axi_addr_done && axi_data_done)
                            axi_state = 2;
                    end else if (seen_arvalid && seen_arready) begin
                        axi_read_cycle = cycle;
                        s_axil_arvalid = 1'b0;
                        axi_state = 2;
                    end
                end
                2: begin
                    if (axi_current.write && seen_bvalid && seen_bready) begin
                        if (seen_bresp != 0)
                            fail("bresp is not OKAY");
                        axi_complete(0);
                    end
                    if (!axi_current.write && seen_rvalid && seen_rready) begin
                        if (seen_rresp != 0)
                            fail("rresp is not OKAY");
                        axi_complete(seen_rdata);
                    end
                end
                default: ;
            endcase

            // the side read of SCRATCH
            if (axi_side_read && seen_rvalid && seen_rready && !(axi_state == 2 && !axi_current.write)) begin
                axi_side_read = 1'b0;
                if (seen_rdata !== shadow_scratch)
                    fail($sformatf("SCRATCH read beside a write gives 0x%08h, expected 0x%08h",
                                   seen_rdata, shadow_scratch));
            end

            s_axil_bready = axi_random_ready ? (random_next() % 3 != 0) : 1'b1;
            s_axil_rready = axi_random_ready ? (random_next() % 3 != 0) : 1'b1;
        end

        if (axi_state != 0) begin
            axi_age = axi_age + 1;
            if (axi_age == 400) begin
                fail($sformatf("register access to 0x%03h gets no response", axi_current.addr));
                axi_abandon();
            end
        end
        axi_start();
    endfunction

    // ------------------------------------------------------------------
    // Windows and the uplink scoreboard
    // ------------------------------------------------------------------

    int  win_count = 0;
    int  win_open_cycle [MAX_WINDOWS];
    int  win_delay_low [MAX_WINDOWS];
    int  win_delay_high [MAX_WINDOWS];
    int  win_halves [MAX_WINDOWS];
    int  win_discards [MAX_WINDOWS];
    int  win_frame0 [MAX_WINDOWS];
    int  win_ident_lane [MAX_WINDOWS];
    bit  win_zero_ok [MAX_WINDOWS][LANES];
    bit  win_in_reset [MAX_WINDOWS][LANES];
    bit  win_switch [MAX_WINDOWS][LANES];
    bit  win_finished [MAX_WINDOWS];
    bit  win_identified [MAX_WINDOWS];
    bit [31:0] win_ctrl [MAX_WINDOWS][LANES];
    bit [31:0] win_adapt [MAX_WINDOWS][LANES];
    longint    win_gain [MAX_WINDOWS][LANES][PHASES];
    int  win_open_word [MAX_WINDOWS];
    int  win_align [MAX_WINDOWS];
    int  adc_epoch = 0;
    int  align_key = -1;
    int  win_received [MAX_WINDOWS];
    int  win_first_beat [MAX_WINDOWS];
    int  win_last_beat [MAX_WINDOWS];
    int  win_beats [MAX_WINDOWS];
    real win_first_ns [MAX_WINDOWS];
    real win_last_ns [MAX_WINDOWS];

    // converter resets, as the bench applied them
    int  adc_assert_word [LANES];
    int  adc_release_word [LANES];

    // the half being received
    int  sb_window = -1;
    int  sb_last_half = -1;
    int  sb_beat = 0;
    int  sb_half = 0;
    bit  sb_ignore = 1'b0;
    int  rx_sample [LANES][64][32];

    // zero runs of lanes whose converter was reset
    int  zero_state [LANES];
    int  zero_first [LANES];
    int  zero_last [LANES];

    int  report_limit = 0;

    // ------------------------------------------------------------------
    // Uplink schedule of the frame-buffer rules, run beside the block
    // ------------------------------------------------------------------

    bit  plan_active = 1'b0;
    int  plan_window = -1;
    int  plan_start = 0;
    int  plan_kept [64];
    int  plan_issued [64];
    int  plan_released [64];
    int  plan_verdict_half = -1;
    int  plan_verdict_cycle = 0;
    int  plan_oldest = 0;
    int  plan_beats [$];
    int  plan_mismatches = 0;

    function automatic int plan_halves();
        if (plan_window < 0 || win_halves[plan_window] <= 0)
            return 64;
        return win_halves[plan_window];
    endfunction

    // Half 0 is complete 7 cycles before up_valid first rises, and its first reads are out
    function automatic void plan_begin();
        plan_window = plan_window + 1;
        plan_active = 1'b1;
        plan_start = cycle - 7;
        for (int h = 0; h < plan_slots; h++) begin
            plan_kept[h] = -1;
            plan_issued[h] = 0;
            plan_released[h] = 1 << 30;
        end
        plan_kept[0] = 1;
        plan_kept[1] = 1;
        plan_verdict_half = -1;
        plan_beats.delete();
        for (int i = 6; i >= 1; i--)
            plan_beats.push_back(cycle - i);
        plan_issued[0] = 6;
    endfunction

    function automatic void plan_step(bit valid, bit ready);
        int n;
        int held;
        int oldest;
        bit planned_valid;
        bit done;

        if (!plan_active) begin
            if (!valid)
                return;
            plan_begin();
        end

        // placement of half n when half n-1 completes
        if (cycle > plan_start && (cycle - plan_start) % CYCLES_PER_HALF == 0) begin
            n = (cycle - plan_start) / CYCLES_PER_HALF + 1;
            if (n < plan_halves()) begin
                held = 0;
                oldest = 1 << 30;
                for (int h = 0; h < n; h++)
                    if (plan_kept[h] == 1 && (h == n - 1 || plan_released[h] >= cycle)) begin
                        held = held + 1;
                        if (h < oldest)
                            oldest = h;
                    end
                if (held < 2) begin
                    plan_kept[n] = 1;
                end else begin
                    plan_verdict_half = n;
                    plan_verdict_cycle = cycle + 39;
                    plan_oldest = oldest;
                end
            end
        end

        // one read a cycle while the credit lasts
        if (plan_beats.size() < 9)
            for (int h = 0; h < plan_halves(); h++)
                if (plan_kept[h] == 1 && plan_issued[h] < BEATS_PER_HALF) begin
                    if (plan_start + CYCLES_PER_HALF * h < cycle) begin
                        plan_beats.push_back(cycle);
                        plan_issued[h] = plan_issued[h] + 1;
                        if (plan_issued[h] == BEATS_PER_HALF)
                            plan_released[h] = cycle;
                    end
                    break;
                end

        // presentation and acceptance
        planned_valid = plan_beats.size() > 0 && plan_beats[0] + 6 <= cycle;
        if (planned_valid != valid) begin
            plan_mismatches = plan_mismatches + 1;
            if (plan_mismatches <= 5)
                fail($sformatf("up_valid is %0b, the frame-buffer schedule gives %0b", valid, planned_valid));
        end
        if (planned_valid && ready)
            void'(plan_beats.pop_front());

        // verdict at the end of the cycle
        if (plan_verdict_half >= 0 && cycle == plan_verdict_cycle) begin
            plan_kept[plan_verdict_half] = (plan_released[plan_oldest] <= cycle) ? 1 : 0;
            if (plan_kept[plan_verdict_half] == 0) begin
                if (expected_overruns < 16'hFFFF)
                    expected_overruns = expected_overruns + 1;
                $display("%0t cycle %0d: the schedule discards half %0d of window %0d", $realtime, cycle,
                         plan_verdict_half, plan_window);
            end
            plan_verdict_half = -1;
        end

        // window drained
        if (win_halves[plan_window] > 0 && plan_beats.size() == 0) begin
            done = 1'b1;
            for (int h = 0; h < win_halves[plan_window]; h++)
                if (plan_kept[h] < 0 || (plan_kept[h] == 1 && plan_issued[h] < BEATS_PER_HALF))
                    done = 1'b0;
            if (done) begin
                plan_active = 1'b0;
                finish_request = 1'b1;
            end
        end
    endfunction

    // Registers as they stood when the window opened
    function automatic void config_model(int mi, int k);
        model_lane[mi] = k;
        model_offset_en[mi] = win_ctrl[sb_window][k][0];
        model_offset_shift[mi] = int'(win_ctrl[sb_window][k][11:8]);
        model_mu[mi] = int'(win_ctrl[sb_window][k][19:16]);
        model_adapt[mi] = int'(win_adapt[sb_window][k]);
        for (int p = 0; p < phase_count; p++)
            model_gain[mi][p] = win_gain[sb_window][k][p];
    endfunction

    function automatic bit zero_word(int k, int w);
        int n;
        if (!win_zero_ok[sb_window][k])
            return 1'b0;
        for (int p = 0; p < phase_count; p++) begin
            n = 8 * w + p;
            if (rx_sample[k][n % 64][(n / 64) % 32] != 0)
                return 1'b0;
        end
        return 1'b1;
    endfunction

    // Compare words of lane k of the current window; report 0 quiet, 1 errors and zero runs
    function automatic int sb_words(int mi, int k, int first, int count, bit report);
        int mismatches;
        int n;
        int w;
        int g;
        int element;
        int t;
        bit substituted;
        bit next_substituted;
        bit switched;
        longint expected;
        longint received;

        mismatches = 0;
        for (int i = 0; i < count; i++) begin
            w = first + i;
            g = 8 * model_frame0[mi] + w;

            // words of zeros in place of converter data
            substituted = zero_word(k, w);
            next_substituted = (w % WORDS_PER_HALF != WORDS_PER_HALF - 1) && zero_word(k, w + 1);
            model_step(mi, substituted, next_substituted);

            switched = 1'b0;
            for (int p = 0; p < phase_count; p++) begin
                n = 8 * w + p;
                element = n % 64;
                t = (n / 64) % 32;
                received = longint'($signed(16'(rx_sample[k][element][t])));
                expected = model_y[mi][p];
                if (received != expected && model_alt[mi] && received == model_y_alt[mi][p]) begin
                    switched = 1'b1;
                    expected = received;
                end
                if (received != expected) begin
                    mismatches = mismatches + 1;
                    if (report && report_limit < 12) begin
                        report_limit = report_limit + 1;
                        fail($sformatf("window %0d lane %0d time %0d element %0d: got %0d, expected %0d",
                                       sb_window, k, n / 64, element, received, expected));
                    end
                end
            end
            if (switched) begin
                model_switch(mi);
                if (report)
                    $display("%0t cycle %0d: lane %0d takes the reset gains at time %0d word %0d",
                             $realtime, cycle, k, (8 * w) / 64, w % 8);
            end

            if (report && win_zero_ok[sb_window][k])
                zero_track(k, w, g, substituted);
        end
        return mismatches;
    endfunction

    // One run of zeros per converter reset, ending on a frame boundary
    function automatic void zero_track(int k, int w, int g, bit substituted);
        if (substituted) begin
            if (zero_state[k] == 2)
                fail($sformatf("lane %0d gives zeros again at word %0d after rejoining", k, w));
            if (zero_state[k] == 0) begin
                zero_state[k] = 1;
                zero_first[k] = w;
                $display("%0t cycle %0d: lane %0d substitutes zeros from window word %0d (converter word %0d)",
                         $realtime, cycle, k, w, g);
                if (win_in_reset[sb_window][k]) begin
                    if (w != 0)
                        fail($sformatf("lane %0d was in reset at the window start but sent data until word %0d", k, w));
                end else if (g < adc_assert_word[k] - 8 || g > adc_assert_word[k] + 4) begin
                    fail($sformatf("lane %0d zeros start at converter word %0d, reset asserted near word %0d",
                                   k, g, adc_assert_word[k]));
                end
            end
            zero_last[k] = w;
        end else if (zero_state[k] == 1) begin
            zero_state[k] = 2;
            $display("%0t cycle %0d: lane %0d rejoins at window word %0d (converter word %0d)",
                     $realtime, cycle, k, w, g);
            if (w % 8 != 0)
                fail($sformatf("lane %0d rejoins at word %0d, not on a frame boundary", k, w));
            if (g <= adc_release_word[k] || g > adc_release_word[k] + 32)
                fail($sformatf("lane %0d rejoins at converter word %0d, reset released near word %0d",
                               k, g, adc_release_word[k]));
        end
    endfunction

    // Frames that the window may take as time 0, from the spec's re-centring rule
    function automatic void sb_frame_range(int win, output int low, output int high);
        int first_read;
        int frame;
        low = 1 << 30;
        high = -(1 << 30);
        for (int delay = win_delay_low[win]; delay <= win_delay_high[win]; delay++)
            for (int behind = 2; behind <= 4; behind++) begin
                frame = 1 << 30;
                for (int k = 0; k < lane_count; k++)
                    if (!win_in_reset[win][k]) begin
                        first_read = captured_at(win_open_cycle[win] + delay, k) - behind;
                        while (!conv_marked(k, first_read) && first_read < (1 << 30))
                            first_read = first_read + 1;
                        if (first_read / 8 < frame)
                            frame = first_read / 8;
                    end
                if (frame + 1 < low)
                    low = frame + 1;
                if (frame + 1 > high)
                    high = frame + 1;
            end
    endfunction

    // A lane whose first marked word is time 0 holds zeros as history
    function automatic bit history_real(int k);
        if (win_in_reset[sb_window][k])
            return 1'b0;
        model_copy(k, SCRATCH_MODEL);
        config_model(SCRATCH_MODEL, k);
        model_begin(SCRATCH_MODEL, win_frame0[sb_window], 1'b1);
        if (sb_words(SCRATCH_MODEL, k, 0, 16, 1'b0) == 0)
            return 1'b1;
        model_copy(k, SCRATCH_MODEL);
        config_model(SCRATCH_MODEL, k);
        model_begin(SCRATCH_MODEL, win_frame0[sb_window], 1'b0);
        if (sb_words(SCRATCH_MODEL, k, 0, 16, 1'b0) == 0) begin
            $display("%0t cycle %0d: lane %0d read no marked word before time 0", $realtime, cycle, k);
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // Find time 0 of the window from its identification lane
    // Try each frame with a real and then a zero history word, because the
    // identification lane need not lead the window start. A lane that
    // re-centres just after the leading lane's marked word takes its first
    // marked word as time 0, and its history before it is substituted.
    function automatic void sb_identify();
        int low;
        int high;
        int found;
        int match_count;
        int k;

        k = win_ident_lane[sb_window];
        win_identified[sb_window] = 1'b1;
        sb_frame_range(sb_window, low, high);
        found = -1;
        match_count = 0;
        for (int frame = low - 1; frame <= high + 1; frame++)
            for (int real_history = 1; real_history >= 0; real_history--) begin
                model_copy(k, SCRATCH_MODEL);
                config_model(SCRATCH_MODEL, k);
                model_begin(SCRATCH_MODEL, frame, real_history != 0);
                if (sb_words(SCRATCH_MODEL, k, 0, 16, 1'b0) == 0) begin
                    found = frame;
                    match_count = match_count + 1;
                    break;
                end
            end
        win_frame0[sb_window] = found;
        if (found < 0 || match_count != 1) begin
            fail($sformatf("window %0d: lane %0d data match %0d frames near %0d..%0d", sb_window, k,
                           match_count, low, high));
            win_frame0[sb_window] = low;
        end else if (found < low || found > high) begin
            fail($sformatf("window %0d: time 0 is frame %0d, outside the frames %0d..%0d that the window must take",
                           sb_window, found, low, high));
        end
        $display("%0t cycle %0d: window %0d time 0 is converter frame %0d (allowed %0d..%0d, opened at cycle %0d)",
                 $realtime, cycle, sb_window, win_frame0[sb_window], low, high, win_open_cycle[sb_window]);
    endfunction

    // Run the model over a half that never reached the uplink
    function automatic void sb_skip_half(int h);
        for (int k = 0; k < lane_count; k++)
            for (int w = 0; w < WORDS_PER_HALF; w++)
                model_step(k, 1'b0, 1'b0);
        $display("%0t cycle %0d: window %0d half %0d discarded", $realtime, cycle, sb_window, h);
        if (plan_window == sb_window && plan_kept[h] != 0)
            fail($sformatf("half %0d is missing, but the frame-buffer rules keep it", h));
    endfunction

    function automatic void sb_finish_window();
        int w;
        w = sb_window;
        if (w < 0 || w >= MAX_WINDOWS || win_finished[w])
            return;
        if (win_received[w] > 0)
            while (sb_last_half + 1 < win_halves[w]) begin
                sb_last_half = sb_last_half + 1;
                sb_skip_half(sb_last_half);
                win_discards[w] = win_discards[w] + 1;
            end
        for (int k = 0; k < lane_count; k++) begin
            if (win_received[w] > 0)
                model_end(k);
            // a lane that starts the window in reset may find its frame too far off to rejoin
            if (win_zero_ok[w][k] && zero_state[k] == 1 && !win_in_reset[w][k])
                fail($sformatf("lane %0d still gives zeros at the end of window %0d", k, w));
            if (win_zero_ok[w][k] && zero_state[k] == 1 && win_in_reset[w][k])
                $display("%0t cycle %0d: lane %0d stays at zero for the rest of window %0d", $realtime, cycle, k, w);
        end
        if (win_received[w] + win_discards[w] != win_halves[w])
            fail($sformatf("window %0d delivered %0d halves and discarded %0d, expected %0d in all",
                           w, win_received[w], win_discards[w], win_halves[w]));
        win_finished[w] = 1'b1;
        $display("%0t cycle %0d: window %0d complete, %0d halves, %0d discarded", $realtime, cycle, w,
                 win_received[w], win_discards[w]);
    endfunction

    function automatic void sb_half_done();
        int w;
        w = sb_window;
        if (!win_identified[w])
            sb_identify();

        // every lane starts from time 0 with the first half
        if (win_received[w] == 0)
            for (int lane = 0; lane < lane_count; lane++) begin
                config_model(lane, lane);
                model_begin(lane, win_frame0[w], history_real(lane));
                model_alt[lane] = win_switch[w][lane];
                for (int p = 0; p < phase_count; p++)
                    model_alt_gain[lane][p] = UNITY;
                zero_state[lane] = 0;
            end

        // halves the writer discarded
        while (sb_last_half + 1 < sb_half) begin
            sb_last_half = sb_last_half + 1;
            sb_skip_half(sb_last_half);
            win_discards[w] = win_discards[w] + 1;
        end

        if (plan_window == w && plan_kept[sb_half] == 0)
            fail($sformatf("half %0d is sent, but the frame-buffer rules discard it", sb_half));

        report_limit = 0;
        for (int k = 0; k < lane_count; k++)
            void'(sb_words(k, k, sb_half * WORDS_PER_HALF, WORDS_PER_HALF, 1'b1));
        sb_last_half = sb_half;
        win_received[w] = win_received[w] + 1;
        win_last_beat[w] = cycle;
        win_last_ns[w] = $realtime;
        $display("%0t cycle %0d: window %0d half %0d checked", $realtime, cycle, w, sb_half);
        if (sb_last_half + 1 >= win_halves[w] && win_halves[w] > 0)
            sb_finish_window();
    endfunction

    function automatic void sb_beat_in(bit [127:0] data, bit [7:0] half, bit last);
        int k;
        int q;
        int v;
        int c;

        if (sb_ignore)
            return;

        // first beat of a half: same window or the next one
        if (sb_beat == 0) begin
            if (sb_window < 0 || win_finished[sb_window] || int'(half) <= sb_last_half) begin
                if (sb_window >= 0)
                    sb_finish_window();
                sb_window = sb_window + 1;
                sb_last_half = -1;
                if (sb_window >= win_count) begin
                    fail($sformatf("uplink beat of half %0d with no window open", half));
                    sb_window = win_count - 1;
                    sb_ignore = 1'b1;
                    return;
                end
                win_first_beat[sb_window] = cycle;
                win_first_ns[sb_window] = $realtime;
            end
            sb_half = int'(half);
            if (win_received[sb_window] == 0 && sb_half != 0)
                fail($sformatf("window %0d starts with half %0d", sb_window, sb_half));
        end else if (int'(half) != sb_half) begin
            fail($sformatf("up_half changes from %0d to %0d inside a half", sb_half, half));
        end

        if (last != (sb_beat == BEATS_PER_HALF - 1))
            fail($sformatf("up_last is %0b on beat %0d of half %0d", last, sb_beat, sb_half));

        // place the eight samples
        k = sb_beat / 256;
        q = (sb_beat / 8) % 32;
        v = sb_beat % 8;
        c = 16 * (q / 8) + (q % 8);
        for (int i = 0; i < phase_count; i++)
            rx_sample[k][c + 8 * (i % 2)][4 * v + i / 2] = int'(data[16 * i +: 16]);

        win_beats[sb_window] = win_beats[sb_window] + 1;
        sb_beat = sb_beat + 1;
        if (!win_identified[sb_window] && sb_beat == 256 * (win_ident_lane[sb_window] + 1))
            sb_identify();
        if (sb_beat == BEATS_PER_HALF) begin
            sb_beat = 0;
            sb_half_done();
            // back-to-back windows open once the last half has gone
            if (win_finished[sb_window])
                for (int next = sb_window + 1; next < win_count; next++)
                    if (win_open_cycle[next] < 0) begin
                        win_open_cycle[next] = cycle;
                        break;
                    end
        end
    endfunction

    // Drop what the uplink held when the core reset came
    function automatic void sb_abort();
        if (sb_window >= 0 && sb_window < win_count && !win_finished[sb_window])
            win_finished[sb_window] = 1'b1;
        for (int w = sb_window + 1; w < win_count; w++)
            win_finished[w] = 1'b1;
        sb_window = win_count - 1;
        sb_last_half = 1 << 20;
        sb_beat = 0;
        plan_active = 1'b0;
        plan_window = win_count - 1;
        for (int k = 0; k < lane_count; k++)
            model_reset(k);
    endfunction

    // ------------------------------------------------------------------
    // Uplink receiver
    // ------------------------------------------------------------------

    int  ready_mode = 0;
    int  ready_percent = 100;
    int  stall_half = -1;
    int  stall_beat = 0;
    int  stall_cycles = 0;
    int  stall_left = 0;
    int  reset_acted_cycle = 1 << 30;
    int  core_reset_cycle = 0;
    int  core_release_cycle = -100;
    int  cfg_steady_from = 1 << 30;
    bit  previous_cfg_phase = 1'b0;
    int  golden_beat = 0;

    function automatic void ready_step();
        bit ready;
        ready = 1'b1;
        if (ready_mode == 1)
            ready = (random_next() % 100) < ready_percent;
        if (stall_left > 0) begin
            ready = 1'b0;
            stall_left = stall_left - 1;
        end
        up_ready = ready;
    endfunction

    function automatic void uplink_step();
        bit transfer;

        // control outputs are known once reset has acted
        if (cycle >= reset_acted_cycle && seen_unknown)
            fail("a control output is unknown after reset");

        if (!core_rst_n || cycle < core_release_cycle + 1) begin
            if (cycle >= core_reset_cycle + 3 && seen_up_valid)
                fail("up_valid is high during the core reset");
            return;
        end
        if (cycle < reset_acted_cycle)
            return;

        // cfg_phase marks every other core cycle while the divider runs
        if (cycle > cfg_steady_from && seen_cfg_edge == previous_cfg_phase)
            fail("cfg_phase does not alternate");
        previous_cfg_phase = seen_cfg_edge;

        plan_step(seen_up_valid, seen_up_ready);

        transfer = seen_up_valid && seen_up_ready;
        if (transfer) begin
            if (seen_data_unknown)
                fail("up_data or up_half unknown on a beat");
            if (golden_mode && golden_beat < GOLDEN_BEATS) begin
                if ({seen_up_half, seen_up_data} !== golden_beats[golden_beat])
                    fail($sformatf("golden beat %0d: got %02h %032h, expected %034h", golden_beat,
                                   seen_up_half, seen_up_data, golden_beats[golden_beat]));
                golden_beat = golden_beat + 1;
            end
            sb_beat_in(seen_up_data, seen_up_half, seen_up_last);
            if (stall_cycles > 0 && sb_window >= 0 && win_received[sb_window] == stall_half && sb_beat == stall_beat) begin
                stall_left = stall_cycles;
                stall_cycles = 0;
                $display("%0t cycle %0d: uplink stalls for %0d cycles", $realtime, cycle, stall_left);
            end
        end
    endfunction

    // Beats hold still while the receiver stalls
    bit         hold_valid = 1'b0;
    bit [127:0] hold_data = 0;
    bit [7:0]   hold_half = 0;
    bit         hold_last = 1'b0;

    function automatic void hold_check();
        if (!core_rst_n || cycle < reset_acted_cycle || cycle < core_release_cycle + 1) begin
            hold_valid = 1'b0;
            return;
        end
        if (hold_valid) begin
            if (!seen_up_valid)
                fail("up_valid falls without a transfer");
            else if (seen_up_data !== hold_data || seen_up_half !== hold_half || seen_up_last !== hold_last)
                fail("uplink beat changes while up_ready is low");
        end
        hold_valid = seen_up_valid && !seen_up_ready;
        hold_data = seen_up_data;
        hold_half = seen_up_half;
        hold_last = seen_up_last;
    endfunction

    // ------------------------------------------------------------------
    // Clocking
    // ------------------------------------------------------------------

    initial begin : core_clock
        wait (setup_done);
        forever begin
            #(core_half_ns);
            core_clk = ~core_clk;
        end
    end

    function automatic void sample_outputs();
        seen_cfg_edge = (cfg_phase === 1'b1);
        seen_awvalid = s_axil_awvalid;
        seen_awready = (s_axil_awready === 1'b1);
        seen_wvalid = s_axil_wvalid;
        seen_wready = (s_axil_wready === 1'b1);
        seen_bvalid = (s_axil_bvalid === 1'b1);
        seen_bready = s_axil_bready;
        seen_bresp = s_axil_bresp;
        seen_arvalid = s_axil_arvalid;
        seen_arready = (s_axil_arready === 1'b1);
        seen_rvalid = (s_axil_rvalid === 1'b1);
        seen_rready = s_axil_rready;
        seen_rresp = s_axil_rresp;
        seen_rdata = s_axil_rdata;
        seen_up_valid = (up_valid === 1'b1);
        seen_up_ready = up_ready;
        seen_up_last = (up_last === 1'b1);
        seen_up_half = up_half;
        seen_up_data = up_data;
        seen_unknown = $isunknown({up_valid, up_last, cfg_phase, s_axil_awready, s_axil_wready,
                                   s_axil_arready, s_axil_bvalid, s_axil_rvalid});
        seen_data_unknown = $isunknown({up_data, up_half});
        if (!core_rst_n)
            core_low_edge = cycle + 1;
        if (seen_cfg_edge && !cfg_rst_n)
            cfg_low_edge = cycle + 1;
        accept_from = ((cfg_low_edge > core_low_edge + 11) ? cfg_low_edge : core_low_edge + 11) + 14;
    endfunction

    initial begin : step_loop
        wait (setup_done);
        forever begin
            @(posedge core_clk);
            cycle = cycle + 1;
            cycle_ns = $realtime;
            #(drive_ns);
            for (int k = 0; k < lane_count; k++)
                captured[cycle % HISTORY][k] = adc_edges[k] - 1;
            uplink_step();
            if (finish_request && sb_window >= 0)
                sb_finish_window();
            finish_request = 1'b0;
            hold_check();
            axi_step();
            ready_step();
            -> step_event;
            #(sample_ns);
            sample_outputs();
        end
    end

    // ------------------------------------------------------------------
    // Test steps
    // ------------------------------------------------------------------

    task automatic tick(int count);
        repeat (count) @(step_event);
    endtask

    task automatic axi_post(bit write, bit [11:0] addr, bit [31:0] data, bit check);
        axi_request_t request;
        request.write = write;
        request.addr = addr;
        request.data = data;
        request.check = check;
        axi_queue.push_back(request);
        axi_start();
    endtask

    task automatic axi_wait_idle();
        int waited;
        waited = 0;
        while ((axi_queue.size() != 0 || axi_state != 0 || axi_side_read || axi_side_pending) && waited < 20000) begin
            tick(1);
            waited = waited + 1;
        end
        if (waited >= 20000)
            fail("register accesses never finish");
    endtask

    task automatic reg_write(bit [11:0] addr, bit [31:0] data);
        axi_post(1'b1, addr, data, 1'b0);
        axi_wait_idle();
    endtask

    task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
        axi_post(1'b0, addr, 0, 1'b0);
        axi_wait_idle();
        data = axi_last_rdata;
    endtask

    task automatic reg_check(bit [11:0] addr);
        axi_post(1'b0, addr, 0, 1'b1);
        axi_wait_idle();
    endtask

    function automatic bit [11:0] lane_reg(int k, bit [11:0] offset);
        return 12'h800 + 12'(k) * 12'h200 + offset;
    endfunction

    // Every register of the map, against the shadows and the model
    task automatic check_all_registers();
        $display("%0t cycle %0d: reading every register", $realtime, cycle);
        reg_check(REG_ID);
        reg_check(REG_CONFIG);
        reg_check(REG_OVERRUN);
        reg_check(REG_SCRATCH);
        reg_check(12'h014);
        for (int k = 0; k < lane_count; k++) begin
            reg_check(lane_reg(k, LANE_INFO));
            reg_check(lane_reg(k, LANE_CTRL));
            reg_check(lane_reg(k, LANE_ADAPT));
            reg_check(lane_reg(k, 12'h010));
            for (int p = 0; p < phase_count; p++) begin
                reg_check(lane_reg(k, LANE_GAIN + 12'(4 * p)));
                reg_check(lane_reg(k, LANE_OFFSET + 12'(4 * p)));
                for (int j = 0; j < coef_slots; j++)
                    reg_check(lane_reg(k, LANE_COEF + 12'(4 * (12 * p + j))));
            end
        end
    endtask

    task automatic check_offsets();
        for (int k = 0; k < lane_count; k++)
            for (int p = 0; p < phase_count; p++)
                axi_post(1'b0, lane_reg(k, LANE_OFFSET + 12'(4 * p)), 0, 1'b1);
        axi_wait_idle();
    endtask

    task automatic check_status_idle();
        bit [31:0] value;
        reg_read(REG_STATUS, value);
        if (value[1:0] != 0)
            fail($sformatf("STATUS is 0x%08h between windows", value));
        for (int k = 0; k < lane_count; k++) begin
            reg_read(lane_reg(k, LANE_STATUS), value);
            if (value[9] != 0 || value[8] != !adc_rst_n[k])
                fail($sformatf("lane %0d STATUS is 0x%08h between windows", k, value));
        end
    endtask

    // Status while a window runs
    task automatic check_status_open();
        bit [31:0] value;
        reg_read(REG_STATUS, value);
        if (value[0] != 1 || value[1] != 0)
            fail($sformatf("STATUS is 0x%08h inside a window", value));
        for (int k = 0; k < lane_count; k++) begin
            reg_read(lane_reg(k, LANE_STATUS), value);
            if (value[9] != 1 || value[8] != !adc_rst_n[k])
                fail($sformatf("lane %0d STATUS is 0x%08h inside a window", k, value));
            if (adc_rst_n[k] && (value[3:0] < 2 || value[3:0] > 6))
                fail($sformatf("lane %0d FIFO distance is %0d", k, value[3:0]));
        end
    endtask

    // Open a window; back-to-back windows get their time once the last one drains
    task automatic open_window(int ident_lane, bit back_to_back);
        int w;
        w = win_count;
        win_count = win_count + 1;
        win_open_cycle[w] = back_to_back ? -1 : cycle;
        win_delay_low[w] = 1;
        win_delay_high[w] = back_to_back ? 40 : 12;
        win_halves[w] = 0;
        win_discards[w] = 0;
        win_ident_lane[w] = ident_lane;
        win_finished[w] = 1'b0;
        win_identified[w] = 1'b0;
        win_received[w] = 0;
        win_beats[w] = 0;
        win_open_word[w] = captured[cycle % HISTORY][0];
        win_align[w] = back_to_back ? -1 : align_key;
        for (int k = 0; k < lane_count; k++) begin
            win_ctrl[w][k] = shadow_ctrl[k];
            win_adapt[w][k] = shadow_adapt[k];
            for (int p = 0; p < phase_count; p++)
                win_gain[w][k][p] = shadow_gain[k][p];
            win_zero_ok[w][k] = !adc_rst_n[k];
            win_in_reset[w][k] = !adc_rst_n[k];
            win_switch[w][k] = 1'b0;
        end
        rx_window = 1'b1;
        if (back_to_back)
            $display("%0t cycle %0d: window %0d opens once the last one drains", $realtime, cycle, w);
        else
            $display("%0t cycle %0d: window %0d opens", $realtime, cycle, w);
    endtask

    // Cycle at which half 0 of window w starts, from its time 0
    function automatic int half_start(int w);
        int earliest;
        int read_cycle;
        earliest = 1 << 30;
        for (int k = 0; k < lane_count; k++)
            if (!win_in_reset[w][k]) begin
                read_cycle = cycle - 4 * (captured[cycle % HISTORY][k] - 8 * win_frame0[w]) + 19;
                if (read_cycle < earliest)
                    earliest = read_cycle;
            end
        return earliest;
    endfunction

    task automatic close_window(int halves);
        rx_window = 1'b0;
        win_halves[win_count - 1] = halves;
        $display("%0t cycle %0d: window %0d closes, %0d halves expected", $realtime, cycle, win_count - 1, halves);
    endtask

    // Close at a position of the window's half count, counted from the estimated start of half 0
    task automatic close_at(int position);
        int w;
        int target;
        int half;
        int rest;
        w = win_count - 1;
        target = half_start(w) + position - 1;
        if (target < cycle)
            fail($sformatf("close position %0d already passed", position));
        while (cycle < target)
            tick(1);
        half = position / CYCLES_PER_HALF;
        rest = position % CYCLES_PER_HALF;
        close_window(rest <= 1000 ? half + 1 : half + 2);
    endtask

    // Wait until window w has delivered its halves
    task automatic wait_window(int w);
        int waited;
        waited = 0;
        while (!win_finished[w] && waited < 8000) begin
            tick(1);
            waited = waited + 1;
        end
        if (!win_finished[w]) begin
            fail($sformatf("window %0d never completes (%0d halves received)", w, win_received[w]));
            sb_window = w;
            finish_request = 1'b1;
            tick(2);
        end
    endtask

    // Wait for a converter word boundary and a cycle within the word
    task automatic align_to_frame(int k, int word_in_frame, int cycle_in_word);
        int start;
        start = captured[cycle % HISTORY][k];
        while (captured[cycle % HISTORY][k] == start || ((captured[cycle % HISTORY][k] % 8) + 8) % 8 != word_in_frame)
            tick(1);
        tick(cycle_in_word);
        align_key = adc_epoch * 1000 + k * 100 + word_in_frame * 10 + cycle_in_word;
    endtask

    task automatic core_reset_begin();
        core_rst_n = 1'b0;
        core_reset_cycle = cycle;
        reset_acted_cycle = (cycle + 3 > reset_acted_cycle) ? reset_acted_cycle : cycle + 3;
        cfg_steady_from = 1 << 30;
        axi_abandon();
        axi_side_read = 1'b0;
        sb_abort();
        sb_ignore = 1'b1;
        shadow_reset();
        expected_overruns = 0;
        $display("%0t cycle %0d: core_rst_n asserted", $realtime, cycle);
    endtask

    task automatic core_reset_end();
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
        cfg_steady_from = cycle + 8;
        sb_ignore = 1'b0;
        axi_start();
        $display("%0t cycle %0d: core_rst_n released", $realtime, cycle);
    endtask

    task automatic cfg_reset_begin();
        cfg_rst_n = 1'b0;
        axi_abandon();
        axi_side_read = 1'b0;
        shadow_reset();
        $display("%0t cycle %0d: cfg_rst_n asserted", $realtime, cycle);
    endtask

    task automatic cfg_reset_end();
        cfg_rst_n = 1'b1;
        axi_start();
        $display("%0t cycle %0d: cfg_rst_n released", $realtime, cycle);
    endtask

    task automatic adc_reset_begin(int k);
        adc_rst_n[k] = 1'b0;
        adc_assert_word[k] = captured[cycle % HISTORY][k];
        if (win_count > 0)
            win_zero_ok[win_count - 1][k] = 1'b1;
        $display("%0t cycle %0d: adc_rst_n%0d asserted at converter word %0d", $realtime, cycle, k, adc_assert_word[k]);
    endtask

    task automatic adc_reset_end(int k);
        adc_rst_n[k] = 1'b1;
        adc_release_word[k] = captured[cycle % HISTORY][k];
        $display("%0t cycle %0d: adc_rst_n%0d released at converter word %0d", $realtime, cycle, k, adc_release_word[k]);
    endtask

    // Move the converter's frame by whole words while its reset is held
    task automatic adc_slip(int k, int words);
        string unit;
        string side;
        adc_edges[k] = adc_edges[k] + words;
        unit = (words == 1 || words == -1) ? "word" : "words";
        side = (words < 0) ? "late" : "early";
        $display("%0t cycle %0d: converter %0d comes back with its frame %0d %s %s", $realtime, cycle, k,
                 (words < 0) ? -words : words, unit, side);
    endtask

    // Power-on reset and the first register reads
    task automatic bench_reset();
        bit [31:0] value;
        shadow_reset();
        for (int k = 0; k < lane_count; k++)
            model_reset(k);
        core_rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        reset_acted_cycle = 4;
        tick(24);
        for (int k = 0; k < lane_count; k++)
            adc_rst_n[k] = 1'b1;
        tick(16);
        core_rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        core_release_cycle = cycle;
        cfg_steady_from = cycle + 8;
        $display("%0t cycle %0d: resets released", $realtime, cycle);

        // sizing parameter from the block itself
        reg_read(REG_CONFIG, value);
        if (value[7:4] != 4 || value[3:0] < 5 || value[3:0] > 11)
            fail($sformatf("CONFIG reads 0x%08h", value));
        else
            taps = int'(value[3:0]);
        for (int k = 0; k < lane_count; k++)
            model_reset(k);
        $display("%0t cycle %0d: the block has %0d taps", $realtime, cycle, taps);
        reg_check(REG_ID);
        for (int k = 0; k < lane_count; k++)
            reg_check(lane_reg(k, LANE_INFO));
    endtask

    task automatic finish_run();
        int w;
        tick(50);
        finish_request = 1'b1;
        tick(2);
        for (w = 0; w < win_count; w++)
            if (!win_finished[w])
                fail($sformatf("window %0d delivered %0d halves of %0d", w, win_received[w], win_halves[w]));
        if (errors == 0) begin
            $display("%0t cycle %0d: %0d windows checked", $realtime, cycle, win_count);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    endtask

    // Program gains of every lane, some far from unity
    task automatic program_gains(bit far_gains);
        for (int k = 0; k < lane_count; k++)
            for (int p = 0; p < phase_count; p++) begin
                longint gain;
                gain = UNITY + longint'(random_range(-9000, 9000));
                if (far_gains && (k + p) % 7 == 3)
                    gain = 64'sd131071;
                if (far_gains && (k + p) % 11 == 5)
                    gain = -64'sd40000;
                axi_post(1'b1, lane_reg(k, LANE_GAIN + 12'(4 * p)), 32'(gain), 1'b0);
            end
        axi_wait_idle();
    endtask

    // ------------------------------------------------------------------
    // Runs
    // ------------------------------------------------------------------

    // Sustained window for throughput and power, then idle
    task automatic test_workload();
        int w;
        bit [31:0] value;
        real samples_per_cycle;
        real idle_start;
        ready_mode = 0;
        align_to_frame(0, 3, 1);
        open_window(0, 1'b0);
        w = win_count - 1;
        while (!win_identified[w])
            tick(1);
        close_at(3 * CYCLES_PER_HALF + 500);
        tick(40);
        reg_read(REG_STATUS, value);
        if (value[1:0] != 2'b11)
            fail($sformatf("STATUS is 0x%08h while the window drains", value));
        wait_window(w);
        samples_per_cycle = 8.0 * win_beats[w] / (win_last_beat[w] - win_first_beat[w] + 1);
        $display("FIGURE samples_per_cycle %0.4f", samples_per_cycle);
        $display("FIGURE load_start_ns %0.1f", win_first_ns[w]);
        $display("FIGURE load_end_ns %0.1f", win_last_ns[w]);

        // idle with the gates closed
        tick(100);
        idle_start = $realtime;
        tick(1500);
        $display("FIGURE idle_start_ns %0.1f", idle_start);
        $display("FIGURE idle_end_ns %0.1f", $realtime);
        check_status_idle();
        reg_read(REG_STATUS, value);
        if (value[15:8] != 3)
            fail($sformatf("STATUS gives half %0d as the last placed, not 3", value[15:8]));
        check_offsets();
        $display("FIGURE cycles %0d", cycle);
    endtask

    // Replay of the reference model's top case
    task automatic test_golden();
        int w;
        $readmemh("tests/cases/top_golden/expected.hex", golden_beats);
        // the case opens its window before its first marked word
        open_window(0, 1'b0);
        w = win_count - 1;
        win_delay_high[w] = 16;
        while (!win_identified[w])
            tick(1);
        close_at(CYCLES_PER_HALF + 500);
        wait_window(w);
        if (golden_beat != GOLDEN_BEATS)
            fail($sformatf("%0d golden beats received of %0d", golden_beat, GOLDEN_BEATS));
        if (win_frame0[w] != 8)
            fail($sformatf("golden case takes frame %0d as time 0, not frame 8", win_frame0[w]));
        check_offsets();
    endtask


    // Core reset in mid-traffic, with a register burst in flight
    task automatic test_reset_core();
        int w;
        bit [31:0] value;
        program_gains(1'b0);
        for (int k = 0; k < lane_count; k++)
            axi_post(1'b1, lane_reg(k, LANE_ADAPT), 32'hFE, 1'b0);
        axi_wait_idle();
        align_to_frame(0, 4, 0);
        open_window(0, 1'b0);
        w = win_count - 1;
        while (!win_identified[w])
            tick(1);
        tick(300);

        // burst of writes and reads, then the reset in the middle of it
        for (int i = 0; i < 6; i++) begin
            axi_post(1'b1, REG_SCRATCH, 32'hC0DE_0000 + i, 1'b0);
            axi_post(1'b0, lane_reg(i % LANES, LANE_GAIN + 12'(4 * i)), 0, 1'b1);
        end
        tick(23);
        rx_window = 1'b0;
        core_reset_begin();
        tick(20);

        // a write and a window start in the first cycle after the reset
        axi_queue.delete();
        axi_post(1'b1, REG_SCRATCH, 32'h5A5A_0001, 1'b0);
        open_window(0, 1'b0);
        core_reset_end();
        w = win_count - 1;
        axi_wait_idle();
        reg_check(REG_SCRATCH);
        tick(560);
        close_window(1);
        wait_window(w);
        tick(60);
        check_status_idle();
        check_all_registers();

        // and a read in the first cycle after a second reset, between windows
        core_reset_begin();
        tick(12);
        axi_post(1'b0, REG_ID, 0, 1'b1);
        core_reset_end();
        axi_wait_idle();
        reg_read(REG_OVERRUN, value);
        if (value[15:0] != 0)
            fail("OVERRUN is not 0 after the core reset");
    endtask

    // Configuration reset in mid-window: the window runs on with reset gains
    task automatic test_reset_cfg();
        int w;
        program_gains(1'b0);

        // an overrun first, which the configuration reset must keep
        stall_half = 0;
        stall_beat = 300;
        stall_cycles = 60;
        align_to_frame(0, 4, 2);
        open_window(0, 1'b0);
        w = win_count - 1;
        while (!win_identified[w])
            tick(1);
        close_at(2 * CYCLES_PER_HALF + 600);
        wait_window(w);
        if (win_discards[w] != 1)
            fail($sformatf("a 60-cycle stall discards %0d halves", win_discards[w]));
        reg_check(REG_OVERRUN);

        // second window with a burst cut by the reset
        reg_write(REG_SCRATCH, 32'h1111_2222);
        align_to_frame(0, 5, 1);
        open_window(0, 1'b0);
        w = win_count - 1;
        while (!win_identified[w])
            tick(1);
        tick(200);
        for (int i = 0; i < 5; i++) begin
            axi_post(1'b1, REG_SCRATCH, 32'h3333_0000 + i, 1'b0);
            axi_post(1'b0, lane_reg(i % LANES, LANE_GAIN + 12'(4 * i)), 0, 1'b1);
        end
        tick(17);
        cfg_reset_begin();
        for (int k = 0; k < lane_count; k++)
            win_switch[w][k] = 1'b1;
        tick(10);
        axi_queue.delete();
        axi_post(1'b1, REG_SCRATCH, 32'h7777_0001, 1'b0);
        cfg_reset_end();
        axi_wait_idle();
        reg_check(REG_SCRATCH);
        reg_check(REG_OVERRUN);
        close_at(2 * CYCLES_PER_HALF + 400);
        wait_window(w);
        tick(60);
        check_status_idle();
        check_all_registers();

        // a read in the first cycle after a reset between windows
        cfg_reset_begin();
        tick(7);
        axi_post(1'b0, REG_SCRATCH, 0, 1'b1);
        cfg_reset_end();
        axi_wait_idle();
        reg_check(REG_OVERRUN);
    endtask

    // Converter resets: mid-half, short ones, one across a window start
    task automatic test_converter();
        int w;
        bit [31:0] value;
        program_gains(1'b0);
        align_to_frame(0, 3, 3);
        open_window(0, 1'b0);
        w = win_count - 1;
        while (!win_identified[w])
            tick(1);

        // lane 2 for about 400 cycles in the middle of a half
        while (cycle < half_start(w) + CYCLES_PER_HALF + 420)
            tick(1);
        adc_reset_begin(2);
        adc_extra_ps[2] = 1000;
        tick(30);
        reg_read(lane_reg(2, LANE_STATUS), value);
        if (value[8] != 1)
            fail($sformatf("lane 2 STATUS 0x%08h does not show the converter reset", value));
        reg_read(lane_reg(1, LANE_STATUS), value);
        if (value[8] != 0)
            fail($sformatf("lane 1 STATUS 0x%08h shows a converter reset", value));
        check_status_open();
        tick(340);
        adc_reset_end(2);

        // lane 1 briefly in the next half
        tick(700);
        adc_reset_begin(1);
        tick(16);
        adc_reset_end(1);

        // lane 3 in the next half, its converter coming back a word later
        // with its frame a word early, so the lane holds its pointer back
        tick(500);
        adc_reset_begin(3);
        adc_extra_ps[3] = adc_period_ps;
        tick(60);
        adc_slip(3, 1);
        tick(60);
        adc_reset_end(3);
        close_at(3 * CYCLES_PER_HALF + 500);
        wait_window(w);
        tick(40);
        check_offsets();

        // bring the other converters level with converter 3 again
        for (int k = 0; k < 3; k++)
            adc_extra_ps[k] = adc_period_ps;
        adc_epoch = adc_epoch + 1;
        tick(12);

        // lane 0 held across the next window start, so lane 1 leads it
        adc_reset_begin(0);
        tick(50);
        align_to_frame(1, 2, 1);
        open_window(1, 1'b0);
        w = win_count - 1;
        tick(150);
        adc_reset_end(0);
        while (!win_identified[w])
            tick(1);
        close_at(CYCLES_PER_HALF + 800);
        wait_window(w);
        tick(40);

        // lane 3 released in the same cycle as a window start, its frame
        // back in line with the other converters
        adc_reset_begin(3);
        tick(20);
        adc_slip(3, -1);
        tick(20);
        align_to_frame(0, 4, 0);
        adc_reset_end(3);
        open_window(0, 1'b0);
        w = win_count - 1;
        win_zero_ok[w][3] = 1'b1;
        win_in_reset[w][3] = 1'b1;
        tick(600);
        close_window(1);
        wait_window(w);
        tick(40);

        return_before_start();
        check_status_idle();
        check_offsets();
    endtask

    // Core edge that comes a number of edges after a time, counting an edge at that time
    function automatic int edge_after(real time_ns, int edges);
        int first;
        first = cycle + int'($ceil((time_ns - cycle_ns) / (2.0 * core_half_ns) - 0.0001));
        return first + edges - 1;
    endfunction

    // Converter 0 returns shortly before win_start with its frame three words
    // behind the leading converter. The lane sees its return before
    // win_start, so it must wait for its own marked word, which it reads only
    // after the sixth read, and take that word as time 0.
    task automatic return_before_start();
        int w;
        int lead;
        int shift_ps;
        int mark_read;
        int start_edge;
        int running_edge;
        real mark_ns;
        real release_ns;
        real sixth_ns;

        // Bring every converter clock into phase with converter 1. A shift
        // is set while the converter's clock is high, because the converter
        // takes it at its next falling edge.
        adc_reset_begin(0);
        for (int k = 0; k < lane_count; k++)
            if (k != 1) begin
                while (adc_clk[k] !== 1'b1)
                    tick(1);
                shift_ps = int'($rtoi((adc_rise_ns[1] - adc_rise_ns[k]) * 1000.0 + 0.5)) % adc_period_ps;
                adc_extra_ps[k] = (shift_ps + adc_period_ps) % adc_period_ps;
            end
        adc_epoch = adc_epoch + 1;
        tick(16);
        for (int k = 0; k < lane_count; k++)
            if (adc_rise_ns[k] - adc_rise_ns[1] > 0.002 || adc_rise_ns[1] - adc_rise_ns[k] > 0.002)
                fail($sformatf("converter %0d does not come into phase with converter 1", k));

        // put converter 0 three words behind the one whose frame leads
        lead = 1;
        for (int k = 2; k < lane_count; k++)
            if (adc_edges[k] > adc_edges[lead])
                lead = k;
        adc_slip(0, adc_edges[lead] - 3 - adc_edges[0]);

        // open the window as the leading converter's word before a marked word is sampled
        align_to_frame(lead, 7, 0);
        mark_ns = adc_rise_ns[lead] + adc_period_ps / 1000.0;
        open_window(lead, 1'b0);
        w = win_count - 1;

        // release converter 0 two cycles before one of its edges
        release_ns = mark_ns + 10 * 2.0 * core_half_ns;
        while (cycle_ns + drive_ns < release_ns - core_half_ns)
            tick(1);
        adc_reset_end(0);

        // The leading lane reads its marked word no earlier than 18 cycles
        // after the edge that samples it, and the lanes first sample
        // win_start 18 edges after that read. Lane 0 first samples its
        // converter running 2 or 3 edges after the first core edge that comes
        // with or after the sixth converter edge that samples the release.
        sixth_ns = adc_rise_ns[0] + 6 * adc_period_ps / 1000.0;
        mark_read = edge_after(mark_ns + 18 * 2.0 * core_half_ns, 1);
        start_edge = mark_read + 18;
        running_edge = edge_after(sixth_ns, 4);
        if (running_edge > start_edge)
            fail($sformatf("converter 0 may still count as in reset at win_start (edge %0d, win_start from edge %0d)",
                           running_edge, start_edge));
        win_zero_ok[w][0] = 1'b0;
        $display("%0t cycle %0d: lane 0 samples its converter running by edge %0d, win_start comes at edge %0d or later",
                 $realtime, cycle, running_edge, start_edge);

        tick(620);
        close_window(1);
        wait_window(w);
        tick(40);
    endtask

    // Delay converter k's clock by shift_ps from its next falling edge. The
    // converter reads the shift only as its clock falls, so it is set while
    // the clock is high and at least 50 ps before the fall.
    task automatic adc_shift(int k, int shift_ps);
        while (adc_clk[k] !== 1'b1 || $realtime - adc_rise_ns[k] > adc_half_ns - 0.05)
            tick(1);
        adc_extra_ps[k] = shift_ps;
    endtask

    // Windows opened at every eighth of a converter cycle, with converter skews
    task automatic test_align();
        int w;
        int shift_ps [LANES];
        int moved_ps;
        real rise_ns [LANES];
        for (int i = 0; i < phase_count; i++) begin
            if (i > 0) begin
                // move every converter by an eighth, and on odd steps one converter 500 ps more
                for (int k = 0; k < lane_count; k++) begin
                    shift_ps[k] = adc_period_ps / 8 + ((i % 2 == 1 && k == i % 4) ? 500 : 0);
                    adc_shift(k, shift_ps[k]);
                    rise_ns[k] = adc_rise_ns[k];
                end
                adc_epoch = adc_epoch + 1;
                tick(12);

                // check that every shift took effect
                for (int k = 0; k < lane_count; k++) begin
                    moved_ps = int'($rtoi((adc_rise_ns[k] - rise_ns[k]) * 1000.0 + 0.5)) % adc_period_ps;
                    if (moved_ps != shift_ps[k])
                        fail($sformatf("step %0d: converter %0d moved %0d ps, not %0d ps", i, k, moved_ps,
                                       shift_ps[k]));
                end
                $display("%0t cycle %0d: step %0d moves the converters by %0d %0d %0d %0d ps", $realtime, cycle, i,
                         shift_ps[0], shift_ps[1], shift_ps[2], shift_ps[3]);
            end
            align_to_frame(0, (3 * i + 1) % 8, i % 4);
            open_window(0, 1'b0);
            w = win_count - 1;
            tick(620);
            close_window(1);
            wait_window(w);
            tick(20);
        end
        check_offsets();
    endtask

    // Windows closed at several places in a half, and back-to-back windows
    task automatic test_close();
        int w;

        // a first window gives the time 0 of later ones opened in the same place
        align_to_frame(0, 4, 1);
        open_window(0, 1'b0);
        tick(620);
        close_window(1);
        wait_window(win_count - 1);
        tick(30);

        align_to_frame(0, 4, 1);
        open_window(0, 1'b0);
        predict_frame0();
        close_at(40);
        wait_window(win_count - 1);
        tick(30);

        align_to_frame(0, 4, 1);
        open_window(0, 1'b0);
        predict_frame0();
        close_at(1012);
        tick(1);
        open_window(0, 1'b1);
        w = win_count - 1;
        wait_window(w - 1);
        while (!win_identified[w])
            tick(1);
        close_at(2 * CYCLES_PER_HALF + 16);
        tick(1);
        open_window(0, 1'b1);
        w = win_count - 1;
        wait_window(w - 1);
        while (!win_identified[w])
            tick(1);
        close_at(CYCLES_PER_HALF + 960);
        wait_window(w);
        tick(30);

        align_to_frame(0, 4, 1);
        open_window(0, 1'b0);
        predict_frame0();
        close_at(976);
        wait_window(win_count - 1);
        tick(60);
        check_status_idle();
        check_offsets();

        // Windows that close before any marked word, one for each lane's
        // STATUS. They come last, because a converter released between
        // windows still reads as in reset until the next window opens.
        for (int k = 0; k < lane_count; k++)
            close_before_time0(k);
    endtask

    // Edge after which a lane drops win_busy when its window stops before
    // time 0 and no word is marked. The third word read and every second one
    // after it issue a pair.
    function automatic int unmarked_fall(int first_read, int stop_edge);
        int reads;
        int last_read;
        int last_issue;
        reads = 0;
        last_read = -1000;
        last_issue = -1000;
        for (int edge_read = first_read; edge_read <= stop_edge; edge_read += 4) begin
            if (reads >= 2 && reads % 2 == 0)
                last_issue = edge_read;
            last_read = edge_read;
            reads = reads + 1;
        end
        return (last_read + 10 > last_issue + 25) ? last_read + 10 : last_issue + 25;
    endfunction

    // A window closed before time 0 while every converter is in reset, with
    // the lane's STATUS read as its last words drain and again after
    task automatic close_before_time0(int lane);
        int open_edge;
        int stop_edge;
        int fall;
        int earliest;
        int latest;
        int sampled;
        bit [31:0] value;

        for (int k = 0; k < lane_count; k++)
            adc_reset_begin(k);
        tick(40);

        // The lanes first sample win_open 5 edges after this cycle and
        // win_stop 3 edges after the close. The read slots are not seen at
        // the ports, so every phase of them is allowed. Each lane's window
        // is open a cycle longer than the last, so the lanes read three or
        // four words.
        rx_window = 1'b1;
        open_edge = cycle + 5;
        tick(15 + lane);
        rx_window = 1'b0;
        stop_edge = cycle + 3;
        earliest = 1 << 30;
        latest = 0;
        for (int first_read = open_edge + 2; first_read <= open_edge + 5; first_read++) begin
            fall = unmarked_fall(first_read, stop_edge);
            if (fall < earliest)
                earliest = fall;
            if (fall > latest)
                latest = fall;
        end
        $display("%0t cycle %0d: window closes before time 0, lane %0d drops win_busy after edge %0d to %0d",
                 $realtime, cycle, lane, earliest, latest);

        // A lane register is read at the second cfg edge after the read is accepted
        axi_post(1'b0, lane_reg(lane, LANE_STATUS), 0, 1'b0);
        axi_wait_idle();
        sampled = axi_read_cycle + 4;
        value = axi_last_rdata;
        if (sampled > earliest)
            fail($sformatf("lane %0d STATUS read at edge %0d, after the drain may have ended", lane, sampled));
        else if (value[9] != 1 || value[8] != 1)
            fail($sformatf("lane %0d STATUS is 0x%08h at edge %0d, before the drain ends", lane, value, sampled));

        // and once the drain has ended
        while (cycle < latest)
            tick(1);
        axi_post(1'b0, lane_reg(lane, LANE_STATUS), 0, 1'b0);
        axi_wait_idle();
        sampled = axi_read_cycle + 4;
        if (sampled <= latest)
            fail($sformatf("lane %0d STATUS read at edge %0d, before the drain must end", lane, sampled));
        else if (axi_last_rdata[9] != 0)
            fail($sformatf("lane %0d STATUS is 0x%08h at edge %0d, after the drain", lane, axi_last_rdata, sampled));
        $display("%0t cycle %0d: lane %0d STATUS 0x%08h during the drain and 0x%08h after it", $realtime, cycle,
                 lane, value, axi_last_rdata);

        tick(40);
        for (int k = 0; k < lane_count; k++)
            adc_reset_end(k);
        tick(40);
    endtask

    // Register traffic and resets between windows leave the coefficients alone
    task automatic test_registers();
        int w;

        // phase 0 of every lane at the identity after power-on
        $display("%0t cycle %0d: reading the phase-0 coefficients after power-on", $realtime, cycle);
        for (int k = 0; k < lane_count; k++)
            for (int j = 0; j < coef_slots; j++)
                axi_post(1'b0, lane_reg(k, LANE_COEF + 12'(4 * j)), 0, 1'b1);
        axi_wait_idle();

        // loud input at twice unity gain and the largest step in lanes 0 and 1
        for (int k = 0; k < 2; k++)
            for (int p = 0; p < phase_count; p++)
                adc_dc[k][p] = (p % 2 == 0) ? 1900 : -1900;
        program_gains(1'b1);
        for (int k = 0; k < 2; k++)
            for (int p = 0; p < phase_count; p++)
                axi_post(1'b1, lane_reg(k, LANE_GAIN + 12'(4 * p)), 32'h0001_FFFF, 1'b0);
        for (int k = 0; k < lane_count; k++) begin
            axi_post(1'b1, lane_reg(k, LANE_CTRL), (k < 2 ? 32'h0000_0600 : 32'h0002_0601) + 32'(k << 8), 1'b0);
            axi_post(1'b1, lane_reg(k, LANE_ADAPT), 32'hFF, 1'b0);
        end
        axi_wait_idle();
        align_to_frame(0, 4, 0);
        open_window(0, 1'b0);
        w = win_count - 1;
        while (!win_identified[w])
            tick(1);
        close_at(CYCLES_PER_HALF + 500);
        wait_window(w);
        tick(60);
        check_all_registers();

        // writes, reads and a converter reset of every lane, adaptation still enabled
        for (int k = 0; k < lane_count; k++) begin
            adc_reset_begin(k);
            axi_post(1'b1, lane_reg(k, LANE_CTRL), 32'h0001_0A01, 1'b0);
            axi_post(1'b0, lane_reg(k, LANE_STATUS), 0, 1'b0);
            axi_post(1'b1, lane_reg(k, LANE_GAIN + 12'd8), 32'h0000_F000, 1'b0);
            axi_post(1'b1, lane_reg(k, 12'h1FC), 32'hFFFF_FFFF, 1'b0);
            axi_post(1'b1, lane_reg(k, LANE_COEF), 32'h0000_1234, 1'b0);
            axi_post(1'b1, lane_reg(k, LANE_OFFSET), 32'h0000_0111, 1'b0);
            axi_post(1'b0, lane_reg(k, LANE_COEF + 12'(4 * (12 * 3 + 5))), 0, 1'b1);
            axi_wait_idle();
            tick(20);
            adc_reset_end(k);
        end
        reg_write(12'h7F0, 32'hDEAD_BEEF);
        check_all_registers();

        // a configuration reset between windows, with an access cut by it
        axi_post(1'b0, lane_reg(2, LANE_COEF + 12'd4), 0, 1'b0);
        tick(3);
        cfg_reset_begin();
        tick(9);
        cfg_reset_end();
        axi_wait_idle();
        check_all_registers();

        // the adapted coefficients in the next window, two lanes adapting
        axi_post(1'b1, lane_reg(1, LANE_ADAPT), 32'h0000_00AA, 1'b0);
        axi_post(1'b1, lane_reg(3, LANE_ADAPT), 32'h0000_0056, 1'b0);
        axi_post(1'b1, lane_reg(3, LANE_CTRL), 32'h0003_0001, 1'b0);
        axi_wait_idle();
        align_to_frame(0, 6, 2);
        open_window(0, 1'b0);
        w = win_count - 1;
        tick(620);
        close_window(1);
        wait_window(w);
        tick(60);
        check_all_registers();
    endtask

    // Uplink stalls against the stall tolerance
    task automatic test_stall(int burst, int discards);
        int w;
        program_gains(1'b0);
        stall_half = 1;
        stall_beat = 517;
        stall_cycles = burst;
        align_to_frame(0, 4, 2);
        open_window(0, 1'b0);
        w = win_count - 1;
        while (!win_identified[w])
            tick(1);
        close_at(3 * CYCLES_PER_HALF + 500);
        wait_window(w);
        if (win_discards[w] != discards)
            fail($sformatf("a stall of %0d cycles discards %0d halves, expected %0d", burst,
                           win_discards[w], discards));
        tick(30);
        reg_check(REG_OVERRUN);

        // the same budget spread over two bursts in different halves
        stall_half = 0;
        stall_beat = 900;
        stall_cycles = burst / 2;
        align_to_frame(0, 5, 0);
        open_window(0, 1'b0);
        w = win_count - 1;
        while (!win_identified[w])
            tick(1);
        while (stall_cycles > 0 || stall_left > 0)
            tick(1);
        stall_half = 1;
        stall_beat = 40;
        stall_cycles = burst - burst / 2;
        close_at(3 * CYCLES_PER_HALF + 500);
        wait_window(w);
        if (win_discards[w] != discards)
            fail($sformatf("stalls of %0d cycles in all discard %0d halves, expected %0d", burst,
                           win_discards[w], discards));
        tick(30);
        reg_check(REG_OVERRUN);

        // writes elsewhere leave the count, a write to it clears it
        for (int i = 0; i < 8; i++)
            if (12'(4 * i) != REG_OVERRUN)
                axi_post(1'b1, 12'(4 * i), 32'hFFFF_FFFF, 1'b0);
        axi_post(1'b1, REG_OVERRUN + 12'h800, 0, 1'b0);
        axi_wait_idle();
        reg_check(REG_OVERRUN);
        reg_write(REG_OVERRUN, 0);
        reg_check(REG_OVERRUN);
        reg_check(REG_SCRATCH);
    endtask

    // Random stalls and register traffic, with adaptation on
    task automatic test_random();
        int w;
        program_gains(1'b1);
        for (int k = 0; k < lane_count; k++) begin
            axi_post(1'b1, lane_reg(k, LANE_ADAPT), 32'(random_next() & 32'hFE), 1'b0);
            axi_post(1'b1, lane_reg(k, LANE_CTRL), 32'h0003_0501 + 32'(k << 16), 1'b0);
        end
        axi_wait_idle();
        axi_random_ready = 1'b1;
        ready_mode = 1;
        ready_percent = 97;
        align_to_frame(0, 2, 3);
        open_window(0, 1'b0);
        w = win_count - 1;
        while (!win_identified[w])
            tick(1);

        // scratch traffic, some of it a write and a read together
        for (int i = 0; i < 12; i++) begin
            axi_both = (i % 2 == 0);
            axi_post(1'b1, REG_SCRATCH, random_next(), 1'b0);
            axi_wait_idle();
            axi_post(1'b0, REG_SCRATCH, 0, 1'b1);
            axi_post(1'b0, REG_ID, 0, 1'b1);
            axi_wait_idle();
        end
        axi_both = 1'b0;
        close_at(3 * CYCLES_PER_HALF + 300);
        wait_window(w);
        ready_mode = 0;
        tick(60);
        check_status_idle();
        check_all_registers();
    endtask

    // Coefficients near and at full scale, and short core resets while a lane adapts
    task automatic test_coefficients();
        int w;
        int half;
        int verdict;
        int target;
        bit [31:0] value;

        // phase 7 of lane 0 leans on the next phase-0 sample, towards 1.67
        pattern_on[0] = 1'b1;
        pattern_even[0] = 2047;
        pattern_odd[0] = 320;

        // phase 1 of lane 1 leans on the previous phase-0 sample, towards 2.24, so it saturates
        pattern_on[1] = 1'b1;
        pattern_even[1] = 188;
        pattern_odd[1] = 2047;

        program_gains(1'b0);
        for (int k = 0; k < 2; k++) begin
            for (int p = 0; p < phase_count; p++)
                axi_post(1'b1, lane_reg(k, LANE_GAIN + 12'(4 * p)), (p == 0) ? 32'h0001_FFFF : 32'h0, 1'b0);
            axi_post(1'b1, lane_reg(k, LANE_CTRL), 32'h0000_0A00, 1'b0);
        end
        axi_post(1'b1, lane_reg(0, LANE_ADAPT), 32'h80, 1'b0);
        axi_post(1'b1, lane_reg(1, LANE_ADAPT), 32'h02, 1'b0);
        axi_post(1'b1, lane_reg(3, LANE_ADAPT), 32'hFE, 1'b0);
        axi_post(1'b1, lane_reg(3, LANE_CTRL), 32'h0000_0A01, 1'b0);
        axi_wait_idle();

        // one overrun, with the write address parked on OVERRUN in between
        axi_park = 1'b1;
        reg_write(REG_OVERRUN, 0);
        stall_half = 1;
        stall_beat = 200;
        stall_cycles = 60;

        // lane 2 carries the only data that tells the frames apart
        align_to_frame(0, 4, 1);
        open_window(2, 1'b0);
        w = win_count - 1;
        while (!win_identified[w])
            tick(1);
        close_at(10 * CYCLES_PER_HALF + 500);
        wait_window(w);
        tick(60);
        if (win_discards[w] != 1)
            fail($sformatf("a 60-cycle stall discards %0d halves of window %0d", win_discards[w], w));
        if (model_coef[0][7][6] < 3 * UNITY / 2)
            fail($sformatf("lane 0 coefficient 7/6 only reaches 0x%05h", model_coef[0][7][6]));
        if (model_coef[1][1][4] != 64'sd131071)
            fail($sformatf("lane 1 coefficient 1/4 does not saturate (0x%05h)", model_coef[1][1][4]));
        $display("%0t cycle %0d: coefficients 7/6 of lane 0 and 1/4 of lane 1 are 0x%05h and 0x%05h", $realtime,
                 cycle, model_coef[0][7][6], model_coef[1][1][4]);
        check_all_registers();
        reg_check(REG_OVERRUN);
        reg_check(REG_OVERRUN);
        axi_park = 1'b0;

        // a write to OVERRUN accepted so that its clear meets the next discard
        stall_half = 0;
        stall_beat = 300;
        stall_cycles = 60;
        align_to_frame(0, 4, 1);
        open_window(2, 1'b0);
        w = win_count - 1;
        while (!win_identified[w])
            tick(1);
        while (!(plan_active && plan_window == w && plan_verdict_half >= 0))
            tick(1);
        half = plan_verdict_half;
        verdict = plan_verdict_cycle;
        while (cycle < verdict - 4 || !seen_cfg_edge)
            tick(1);
        target = cycle + 4;
        tick(1);
        axi_post(1'b1, REG_OVERRUN, 0, 1'b0);
        axi_wait_idle();
        if (axi_accept_cycle != target)
            fail($sformatf("OVERRUN write accepted at cycle %0d, not %0d", axi_accept_cycle, target));

        // The verdict that ends cycle Z+39 is counted two edges later, and
        // the clear one edge after the accepting edge, so the clear comes one
        // edge before the discard or with it. A discard counted with the
        // clear or after it stays in the count.
        expected_overruns = (target + 1 <= verdict + 2) ? 1 : 0;
        $display("%0t cycle %0d: OVERRUN cleared at cycle %0d against a discard counted at cycle %0d", $realtime,
                 cycle, target + 1, verdict + 2);
        close_at(3 * CYCLES_PER_HALF + 500);
        wait_window(w);
        if (plan_kept[half] != 0)
            fail($sformatf("the stall does not discard half %0d of window %0d", half, w));
        tick(30);
        reg_check(REG_OVERRUN);

        // short core resets land at different points of lane 3's pair
        for (int i = 0; i < 3; i++) begin
            axi_post(1'b1, lane_reg(3, LANE_ADAPT), 32'hFE, 1'b0);
            axi_post(1'b1, lane_reg(3, LANE_CTRL), 32'h0000_0A01, 1'b0);
            axi_wait_idle();
            align_to_frame(0, 4, 1);
            open_window(2, 1'b0);
            tick(700 + 3 * i);
            rx_window = 1'b0;
            core_reset_begin();
            tick(1 + i % 2);
            core_reset_end();
            tick(40);
            $display("%0t cycle %0d: coefficients after a %0d-cycle core reset", $realtime, cycle, 1 + i % 2);
            for (int k = 0; k < lane_count; k++)
                for (int p = 0; p < phase_count; p++)
                    if (k == 3 || p == 0)
                        for (int j = 0; j < taps; j++)
                            axi_post(1'b0, lane_reg(k, LANE_COEF + 12'(4 * (12 * p + j))), 0, 1'b1);
            axi_wait_idle();
        end
        reg_read(REG_OVERRUN, value);
        if (value[15:0] != 0)
            fail("OVERRUN is not 0 after the core resets");
    endtask

    // Read a lane's offsets and coefficients and count those away from their reset values
    task automatic count_moved(int k, bit check, output int moved);
        bit [31:0] reset_value;
        moved = 0;
        for (int p = 0; p < phase_count; p++) begin
            axi_post(1'b0, lane_reg(k, LANE_OFFSET + 12'(4 * p)), 0, check);
            axi_wait_idle();
            if (axi_last_rdata != 0)
                moved = moved + 1;
            for (int j = 0; j < taps; j++) begin
                axi_post(1'b0, lane_reg(k, LANE_COEF + 12'(4 * (12 * p + j))), 0, check);
                axi_wait_idle();
                reset_value = (j == taps / 2) ? 32'(UNITY) : 0;
                if (axi_last_rdata != reset_value)
                    moved = moved + 1;
            end
        end
    endtask

    // Core reset seen by one core_clk edge while every lane's core gate is closed
    task automatic test_short_reset();
        int w;
        int moved;
        int total;

        // adapt every lane at the largest step
        program_gains(1'b0);
        for (int k = 0; k < lane_count; k++) begin
            axi_post(1'b1, lane_reg(k, LANE_ADAPT), 32'hFE, 1'b0);
            axi_post(1'b1, lane_reg(k, LANE_CTRL), 32'h0000_0401, 1'b0);
        end
        axi_post(1'b1, REG_SCRATCH, 32'h5EED_0013, 1'b0);
        axi_wait_idle();
        align_to_frame(0, 4, 1);
        open_window(0, 1'b0);
        w = win_count - 1;
        tick(620);
        close_window(1);
        wait_window(w);
        tick(60);

        // count what adapted, with the core gates closed
        check_status_idle();
        total = phase_count * (taps + 1);
        for (int k = 0; k < lane_count; k++) begin
            count_moved(k, 1'b1, moved);
            $display("%0t cycle %0d: lane %0d has %0d of %0d offsets and coefficients away from reset", $realtime,
                     cycle, k, moved, total);
            if (moved == 0)
                fail($sformatf("lane %0d did not adapt, so the reset has nothing to clear", k));
        end

        // Drop core_rst_n from 200 ps before one rising edge to 50 ps after
        // it, so that exactly one edge samples it low. The release comes
        // ahead of the bench's own drive point after the edge.
        tick(1);
        #(2.0 * core_half_ns - drive_ns - 0.2);
        core_reset_begin();
        #(0.25);
        core_reset_end();
        tick(40);

        // check the top and every lane after the pulse
        reg_check(REG_SCRATCH);
        for (int k = 0; k < lane_count; k++) begin
            count_moved(k, 1'b0, moved);
            $display("%0t cycle %0d: lane %0d has %0d of %0d offsets and coefficients away from reset after the pulse",
                     $realtime, cycle, k, moved, total);
            if (moved != 0)
                fail($sformatf("lane %0d keeps %0d offsets and coefficients through a one-edge core reset", k,
                               moved));
        end

        // check the next window against the reset model
        align_to_frame(0, 4, 1);
        open_window(0, 1'b0);
        w = win_count - 1;
        tick(620);
        close_window(1);
        wait_window(w);
        tick(40);
        check_status_idle();
    endtask

    // Program every lane bank away from its reset values
    task automatic program_banks();
        program_gains(1'b1);
        for (int k = 0; k < lane_count; k++) begin
            axi_post(1'b1, lane_reg(k, LANE_ADAPT), 32'hFE, 1'b0);
            axi_post(1'b1, lane_reg(k, LANE_CTRL), 32'h0005_0700, 1'b0);
        end
        axi_wait_idle();
        for (int k = 0; k < lane_count; k++) begin
            reg_check(lane_reg(k, LANE_CTRL));
            reg_check(lane_reg(k, LANE_ADAPT));
            for (int p = 0; p < phase_count; p++)
                reg_check(lane_reg(k, LANE_GAIN + 12'(4 * p)));
        end
    endtask

    // Count the CTRL, ADAPT_EN and GAIN registers of every lane away from reset
    task automatic check_banks_reset(string name);
        bit [31:0] value;
        int kept;
        for (int k = 0; k < lane_count; k++) begin
            kept = 0;
            reg_read(lane_reg(k, LANE_CTRL), value);
            if ((value & 32'h000F_0F01) != CTRL_RESET)
                kept = kept + 1;
            reg_read(lane_reg(k, LANE_ADAPT), value);
            if (value[7:0] != 0)
                kept = kept + 1;
            for (int p = 0; p < phase_count; p++) begin
                reg_read(lane_reg(k, LANE_GAIN + 12'(4 * p)), value);
                if (value != 32'(UNITY))
                    kept = kept + 1;
            end
            $display("%0t cycle %0d: lane %0d keeps %0d of 10 CTRL, ADAPT_EN and GAIN registers after the %s pulse",
                     $realtime, cycle, k, kept, name);
            if (kept != 0)
                fail($sformatf("lane %0d keeps %0d registers through a one-edge %s", k, kept, name));
        end
    endtask

    // Report how long the read issued at the release waited
    task automatic report_first_read(string name, int k, int release_cycle);
        axi_wait_idle();
        $display("%0t cycle %0d: read of lane %0d issued at the %s release (cycle %0d) accepted at cycle %0d",
                 $realtime, cycle, k, name, release_cycle, axi_read_cycle);
    endtask

    // One-edge configuration and core resets with every lane's cfg gate closed
    // The gates close a few cycles after the last access, so they are closed
    // at each pulse. Each pulse is followed by a read of one lane's bank
    // issued in the first cycle after the release, which must wait until
    // every lane's bank has left reset and must return the reset value.
    task automatic test_short_resets();
        int release_cycle;
        bit [11:0] first [LANES];
        first[0] = LANE_CTRL;
        first[1] = LANE_ADAPT;
        first[2] = LANE_GAIN + 12'h008;
        first[3] = LANE_GAIN + 12'h01C;

        for (int k = 0; k < lane_count; k++) begin
            program_banks();
            tick(20);

            // Drop cfg_rst_n for the one core cycle that ends with a rising cfg_clk edge
            while (seen_cfg_edge)
                tick(1);
            cfg_reset_begin();
            axi_queue.delete();
            axi_post(1'b0, lane_reg(k, first[k]), 0, 1'b1);
            tick(1);
            cfg_reset_end();
            release_cycle = cycle;
            report_first_read("cfg_rst_n", k, release_cycle);
            check_banks_reset("cfg_rst_n");
        end
        reg_check(REG_OVERRUN);
        check_all_registers();

        for (int k = 0; k < lane_count; k++) begin
            program_banks();
            tick(20);

            // Drop core_rst_n from 200 ps before one rising edge to 50 ps after it
            tick(1);
            #(2.0 * core_half_ns - drive_ns - 0.2);
            core_reset_begin();
            axi_queue.delete();
            axi_post(1'b0, lane_reg(k, first[k]), 0, 1'b1);
            #(0.25);
            core_reset_end();
            release_cycle = cycle;
            report_first_read("core_rst_n", k, release_cycle);
            check_banks_reset("core_rst_n");
        end
        check_all_registers();
    endtask

    // Window raised while core_rst_n is low, in a one-edge and a 10-edge reset
    // The window controller leaves reset with the lanes at edge n + 11, so the
    // window opens as one raised in cycle n + 10. The lanes' read slots restart
    // with their reset, which puts their first read 8 edges after that cycle,
    // so the model's earliest delay is raised from 1 to 4. Lanes that took the
    // window at their own reset release would read 4 edges early, and that
    // moves time 0 by a frame at the two places chosen below.
    task automatic test_window_after_reset();
        window_in_reset(0, 1, 1);
        window_in_reset(10, 7, 0);
    endtask

    // Raise the window in a core reset of hold edges, at a place in lane 0's frame
    task automatic window_in_reset(int hold, int word_in_frame, int cycle_in_word);
        int w;

        // place a marked word among the lanes' first reads
        align_to_frame(0, word_in_frame, cycle_in_word);

        // raise the window 200 ps before the first edge of the reset
        tick(1);
        #(2.0 * core_half_ns - drive_ns - 0.2);
        core_reset_begin();
        open_window(0, 1'b0);
        w = win_count - 1;
        if (hold == 0)
            #(0.25);
        else
            tick(hold);
        core_reset_end();

        // count the window from the cycle before the top first samples it
        win_open_cycle[w] = core_release_cycle + 10;
        win_delay_low[w] = 4;
        $display("%0t cycle %0d: window %0d raised in a %0d-edge core reset counts as opened at cycle %0d",
                 $realtime, cycle, w, (hold == 0) ? 1 : hold, win_open_cycle[w]);

        // check every lane inside the window and after it
        tick(300);
        check_status_open();
        tick(300);
        close_window(1);
        wait_window(w);
        tick(40);
        check_status_idle();
    endtask

    // The same at the other cycles of the word
    // Where a frame boundary falls among the first reads depends on the
    // converters' phases, so each place is tried at every core cycle of the
    // converter word.
    task automatic test_window_after_reset_sweep();
        for (int c = 0; c < 4; c++) begin
            if (c != 1)
                window_in_reset(0, 1, c);
            if (c != 0)
                window_in_reset(10, 7, c);
        end
    endtask

    // Time 0 of a window opened in the same place as an earlier one, which the block repeats
    task automatic predict_frame0();
        int w;
        bit found;
        w = win_count - 1;
        found = 1'b0;
        for (int v = w - 1; v >= 0 && !found; v--)
            if (win_identified[v] && win_align[v] == win_align[w] && win_align[w] >= 0) begin
                win_frame0[w] = win_frame0[v] + (win_open_word[w] - win_open_word[v]) / 8;
                found = 1'b1;
            end
        if (!found)
            fail($sformatf("window %0d has no earlier window opened in the same place", w));
    endtask

    initial begin : main
        string name;
        if ($value$plusargs("test=%s", name))
            test_name = name;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", period_ns));
        core_half_ps = int'(period_ns * 500.0);
        core_half_ns = core_half_ps / 1000.0;
        adc_period_ps = 8 * core_half_ps;
        adc_half_ns = 4 * core_half_ns;
        sample_ns = 2 * core_half_ns - drive_ns - 0.03;
        random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
        if (random_state == 0)
            random_state = 1;
        data_key = random_next();
        for (int k = 0; k < lane_count; k++)
            for (int p = 0; p < phase_count; p++)
                adc_dc[k][p] = ((k * 8 + p) * 37) % 201 - 100;
        for (int i = 0; i < HISTORY; i++)
            for (int k = 0; k < lane_count; k++)
                captured[i][k] = -1;
        for (int k = 0; k < lane_count; k++) begin
            adc_start_ps[k] = random_range(0, adc_period_ps - 1);
            zero_state[k] = 0;
            adc_assert_word[k] = 0;
            adc_release_word[k] = 0;
        end
        for (int w = 0; w < MAX_WINDOWS; w++) begin
            win_finished[w] = 1'b0;
            win_received[w] = 0;
            win_halves[w] = 0;
            win_frame0[w] = 0;
        end
        if (test_name == "golden") begin
            golden_mode = 1'b1;
            $readmemh("tests/cases/top_golden/adc0.hex", golden_adc0);
            $readmemh("tests/cases/top_golden/adc1.hex", golden_adc1);
            $readmemh("tests/cases/top_golden/adc2.hex", golden_adc2);
            $readmemh("tests/cases/top_golden/adc3.hex", golden_adc3);
        end
        $timeformat(-9, 1, " ns", 0);
        $display("test %s seed %0d core period %0d ps converter period %0d ps, phases %0d %0d %0d %0d ps",
                 test_name, seed, 2 * core_half_ps, adc_period_ps, adc_start_ps[0], adc_start_ps[1],
                 adc_start_ps[2], adc_start_ps[3]);
        setup_done = 1'b1;

        bench_reset();
        case (test_name)
            "workload": test_workload();
            "golden": test_golden();
            "reset_core": begin
                test_reset_core();
                test_short_reset();
                test_window_after_reset();
                test_window_after_reset_sweep();
            end
            "reset_cfg": begin
                test_reset_cfg();
                test_short_resets();
            end
            "converter": test_converter();
            "align": test_align();
            "close": test_close();
            "registers": test_registers();
            "stall_inside": test_stall(41, 0);
            "stall_beyond": test_stall(42, 1);
            "random": test_random();
            "coefficients": test_coefficients();
            "short_reset": test_short_reset();
            "window_after_reset": test_window_after_reset();
            default: fail($sformatf("no test named %s", test_name));
        endcase
        finish_run();
    end

    // Watchdog
    initial begin : watchdog
        wait (setup_done);
        #(60000.0);
        $display("BENCH FAIL: watchdog at cycle %0d", cycle);
        $finish;
    end

endmodule
