// Toggle flops that never stop

// Eight flops divide the clock by two and keep toggling while the bench
// calls the block idle, so idle power equals load power.
module power_case (clk, q);
 input clk;
 output [7:0] q;
 DFFHQNx1_ASAP7_75t_R flop0 (.CLK(clk), .D(q[0]), .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R flop1 (.CLK(clk), .D(q[1]), .QN(q[1]));
 DFFHQNx1_ASAP7_75t_R flop2 (.CLK(clk), .D(q[2]), .QN(q[2]));
 DFFHQNx1_ASAP7_75t_R flop3 (.CLK(clk), .D(q[3]), .QN(q[3]));
 DFFHQNx1_ASAP7_75t_R flop4 (.CLK(clk), .D(q[4]), .QN(q[4]));
 DFFHQNx1_ASAP7_75t_R flop5 (.CLK(clk), .D(q[5]), .QN(q[5]));
 DFFHQNx1_ASAP7_75t_R flop6 (.CLK(clk), .D(q[6]), .QN(q[6]));
 DFFHQNx1_ASAP7_75t_R flop7 (.CLK(clk), .D(q[7]), .QN(q[7]));
endmodule
