// Copy and reader watch
module copy_watch #(
    parameter COLUMN = 0
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       copy_active,
    input  wire       slot_valid,
    input  wire       slot_keep,
    input  wire       slot_wait,
    input  wire       slot,
    input  wire [3:0] column_pass,
    input  wire       plan_valid,
    input  wire [1:0] plan_column,
    input  wire       plan_slot
);

    // Rebuild the reader term from the plan rather than the slice's own
    // reader_here, so that a fault in that term cannot hide a meeting
    wire may_write = copy_active & slot_valid & slot_keep & (~slot_wait | column_pass[COLUMN]);
    wire reader_column = plan_valid & (plan_column == COLUMN);
    wire meets = may_write & reader_column & (plan_slot == slot);
    wire waiting = copy_active & slot_valid & slot_keep & slot_wait & ~column_pass[COLUMN];

    longint watched = 0;
    longint writing = 0;
    longint reading = 0;
    longint shared = 0;
    longint held = 0;
    longint held_at_reader = 0;
    longint meetings = 0;

    // Count every frame-buffer edge out of reset
    always @(posedge clk) begin
        if (rst_n === 1'b1) begin
            watched <= watched + 1;
            if (may_write === 1'b1)
                writing <= writing + 1;
            if (reader_column === 1'b1)
                reading <= reading + 1;
            if ((may_write & reader_column) === 1'b1)
                shared <= shared + 1;
            if (waiting === 1'b1)
                held <= held + 1;
            if ((waiting & reader_column & (plan_slot == slot)) === 1'b1)
                held_at_reader <= held_at_reader + 1;
            if (meets !== 1'b0) begin
                if (meetings == 0)
                    $display("WATCH FAIL copy_reader %m: column %0d copy into slot %0d meets the reader at %t",
                             COLUMN, slot, $realtime);
                meetings <= meetings + 1;
            end
        end
    end

    // Report one line per slice at the end of the run
    final begin
        if (meetings == 0)
            $display("WATCH copy_reader %m held cycles %0d copy_writes %0d reader_reads %0d same_column %0d waits %0d waits_at_reader %0d meetings 0",
                     watched, writing, reading, shared, held, held_at_reader);
        else
            $display("WATCH copy_reader %m failed cycles %0d copy_writes %0d reader_reads %0d same_column %0d waits %0d waits_at_reader %0d meetings %0d",
                     watched, writing, reading, shared, held, held_at_reader, meetings);
    end

endmodule

bind fb_xbar copy_watch #(
    .COLUMN (COLUMN)
) u_copy_watch (
    .clk         (fb_clk),
    .rst_n       (rst_n),
    .copy_active (copy_active),
    .slot_valid  (slot_valid),
    .slot_keep   (slot_keep),
    .slot_wait   (slot_wait),
    .slot        (slot),
    .column_pass (column_pass),
    .plan_valid  (plan_valid),
    .plan_column (plan_column),
    .plan_slot   (plan_slot)
);
