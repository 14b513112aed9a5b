#!/usr/bin/env python3
# Two-level netlist with a slow path inside each lane

import os
import sys

# Write a lane of two flops joined by sixty buffers
# The path takes far longer than one core period at the slow corner. The
# lane also holds the FIFO entry and synchronizer that the flat run bounds.
lane = [
    "module rxfe_lane (core_clk, adc_clk, data_in, data_out);",
    " input core_clk;",
    " input adc_clk;",
    " input data_in;",
    " output data_out;",
    " DFFHQNx1_ASAP7_75t_R \\u_fifo.entry[0]$_DFF_P_  (.CLK(adc_clk), .D(data_in), .QN(entry));",
    " DFFHQNx1_ASAP7_75t_R \\u_fifo.u_pointer_sync.stage1$_DFF_P_  (.CLK(core_clk), .D(entry), .QN(synced));",
    " DFFHQNx1_ASAP7_75t_R \\u_fifo.u_live_sync.stage1$_DFF_P_  (.CLK(core_clk), .D(entry), .QN(live));",
    " DFFHQNx1_ASAP7_75t_R launch (.CLK(core_clk), .D(synced), .QN(slow0));",
]
for index in range(60):
    lane.append(f" BUFx2_ASAP7_75t_R slow_buffer{index} (.A(slow{index}), .Y(slow{index + 1}));")
lane += [
    " DFFHQNx1_ASAP7_75t_R capture (.CLK(core_clk), .D(slow60), .QN(data_out));",
    "endmodule",
]

# Write a top of four lanes
top = [
    "module rxfe_top (core_clk, adc_clk0, adc_clk1, adc_clk2, adc_clk3, data_in, data_out);",
    " input core_clk;",
    " input adc_clk0;",
    " input adc_clk1;",
    " input adc_clk2;",
    " input adc_clk3;",
    " input data_in;",
    " output [3:0] data_out;",
]
for index in range(4):
    top.append(f" rxfe_lane u_lane{index} (.core_clk(core_clk), .adc_clk(adc_clk{index}), "
               f".data_in(data_in), .data_out(data_out[{index}]));")
top.append("endmodule")

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
with open(os.path.join(folder, "lane.v"), "w") as handle:
    handle.write("\n".join(lane) + "\n")
with open(os.path.join(folder, "top.v"), "w") as handle:
    handle.write("\n".join(top) + "\n")
print(f"make_case: wrote {folder}/lane.v and top.v, sixty buffers between two lane flops")
