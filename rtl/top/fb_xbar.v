// Frame-buffer column slice
module fb_xbar #(
    parameter COLUMN = 0
) (
    input  wire         lane_clk,
    input  wire         fb_clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         smp_valid,
    input  wire [15:0]  smp_data0,
    input  wire [15:0]  smp_data1,
    input  wire [5:0]   smp_elem,
    input  wire [5:0]   smp_time,
    output wire         ct_wen,
    output wire [5:0]   ct_waddr,
    output wire [63:0]  ct_wdata,
    output wire [63:0]  ct_wmask,
    output wire         ct_ren,
    output wire [5:0]   ct_raddr,
    input  wire [63:0]  ct_rdata,
    input  wire [1:0]   entry_valid,
    input  wire [1:0]   entry_keep,
    input  wire [1:0]   entry_slot,
    input  wire [1:0]   entry_wait,
    input  wire [3:0]   column_pass,
    input  wire         plan_valid,
    input  wire [1:0]   plan_column,
    input  wire         plan_slot,
    input  wire [7:0]   plan_addr,
    output wire [3:0]   bank_ce,
    output wire [3:0]   bank_we,
    output wire [31:0]  bank_addr,
    output wire [63:0]  bank_wdata,
    input  wire [255:0] bank_rdata,
    output reg  [127:0] beat,
    output reg          done,
    output reg          done_parity,
    output wire         active
);

    reg         cap_valid;
    reg  [15:0] cap_data0;
    reg  [15:0] cap_data1;
    reg  [4:0]  cap_pair;
    reg  [5:0]  cap_time;

    reg         copy_active;
    reg         copy_buffer;
    reg  [3:0]  copy_unit;
    reg         copy_parity;
    reg  [4:0]  copy_word;

    reg  [3:0]  write_ce;
    reg  [7:0]  write_addr;
    reg  [3:0]  read_ce;
    reg  [7:0]  read_addr;
    reg         read_hit_a;
    reg         read_slot_a;
    reg         read_hit_b;
    reg         read_slot_b;

    wire       buffer_full = cap_valid & cap_time[0] & (cap_pair == 5'd31);

    wire       slot_valid = entry_valid[copy_parity];
    wire       slot_keep = entry_keep[copy_parity];
    wire       slot_wait = entry_wait[copy_parity];
    wire       slot = entry_slot[copy_parity];
    wire       reader_here = plan_valid & (plan_column == COLUMN) & (plan_slot == slot);
    wire       copy_go = slot_keep & (~slot_wait | column_pass[COLUMN]) & ~reader_here;
    wire       grant = copy_active & slot_valid & copy_go;
    wire       advance = copy_active & slot_valid & (~slot_keep | copy_go);
    wire       copy_last = advance & (copy_word == 5'd31);
    wire [1:0] write_bank = {slot, copy_unit[0]};
    wire       read_column = plan_valid & (plan_column == COLUMN);

    assign active = copy_active;

    // Capture the lane samples on the lane clock

    always @(posedge lane_clk) begin
        if (!rst_n)
            cap_valid <= 1'b0;
        else
            cap_valid <= smp_valid;
    end

    always @(posedge lane_clk) begin
        cap_data0 <= smp_data0;
        cap_data1 <= smp_data1;
        cap_pair <= {smp_elem[5:4], smp_elem[2:0]};
        cap_time <= smp_time;
    end

    // Write the pair as one half-word, even times low and odd times high

    assign ct_wen = cap_valid;
    assign ct_waddr = {cap_time[1], cap_pair};
    assign ct_wdata = {cap_data1, cap_data0, cap_data1, cap_data0};
    assign ct_wmask = cap_time[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

    // Copy each full buffer to the frame banks, one word a cycle. A copy
    // waits while the slot's old half is still unread in this column or the
    // reader holds the bank pair, and the corner-turn buffer keeps the word
    // until then.

    always @(posedge fb_clk) begin
        if (!rst_n | clear) begin
            copy_active <= 1'b0;
            copy_buffer <= 1'b0;
            copy_unit <= 4'd0;
            copy_parity <= 1'b0;
            copy_word <= 5'd0;
        end else if (buffer_full) begin
            copy_active <= 1'b1;
            copy_buffer <= cap_time[1];
            copy_unit <= cap_time[4:1];
            copy_parity <= cap_time[5];
            copy_word <= 5'd0;
        end else if (advance) begin
            copy_word <= copy_word + 5'd1;
            if (copy_last)
                copy_active <= 1'b0;
        end
    end

    always @(posedge fb_clk) begin
        if (!rst_n | clear) begin
            done <= 1'b0;
            done_parity <= 1'b0;
        end else begin
            done <= copy_last & (copy_unit == 4'd15);
            done_parity <= copy_parity;
        end
    end

    assign ct_ren = grant;
    assign ct_raddr = {copy_buffer, copy_word};

    // Register the bank write one cycle after the corner-turn read

    always @(posedge fb_clk) begin
        if (!rst_n | clear)
            write_ce <= 4'd0;
        else
            write_ce <= {4{grant}} & (4'd1 << write_bank);
    end

    always @(posedge fb_clk) begin
        if (grant)
            write_addr <= {copy_word, copy_unit[3:1]};
    end

    // Register the reader's bank pair

    always @(posedge fb_clk) begin
        if (!rst_n | clear) begin
            read_ce <= 4'd0;
            read_hit_a <= 1'b0;
            read_hit_b <= 1'b0;
        end else begin
            read_ce <= {{2{read_column & plan_slot}}, {2{read_column & ~plan_slot}}};
            read_hit_a <= read_column;
            read_hit_b <= read_hit_a;
        end
    end

    always @(posedge fb_clk) begin
        if (read_column) begin
            read_addr <= plan_addr;
            read_slot_a <= plan_slot;
        end
        read_slot_b <= read_slot_a;
    end

    // Drive the bank pins

    assign bank_ce = read_ce | write_ce;
    assign bank_we = write_ce;
    assign bank_addr[7:0] = write_ce[0] ? write_addr : read_addr;
    assign bank_addr[15:8] = write_ce[1] ? write_addr : read_addr;
    assign bank_addr[23:16] = write_ce[2] ? write_addr : read_addr;
    assign bank_addr[31:24] = write_ce[3] ? write_addr : read_addr;
    assign bank_wdata = ct_rdata;

    // Take the beat from the slot's bank pair

    always @(posedge fb_clk) begin
        if (read_hit_b) begin
            if (read_slot_b)
                beat <= bank_rdata[255:128];
            else
                beat <= bank_rdata[127:0];
        end
    end

endmodule
