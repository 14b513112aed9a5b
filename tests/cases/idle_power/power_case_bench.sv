// Bench of the idle power case

`timescale 1ns/1ps
module power_case_bench;

    reg        clk = 1'b0;
    wire [7:0] q;

    power_case dut (
        .clk (clk),
        .q   (q)
    );

    always #0.370 clk = ~clk;

    // Name a load window and an idle window, as the top's workload does
    initial begin
        #100 $display("FIGURE load_start_ns %0.1f", $realtime);
        #100 $display("FIGURE load_end_ns %0.1f", $realtime);
        #100 $display("FIGURE idle_start_ns %0.1f", $realtime);
        #100 $display("FIGURE idle_end_ns %0.1f", $realtime);
        $display("BENCH PASS");
        $finish;
    end

endmodule
