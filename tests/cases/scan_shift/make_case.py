#!/usr/bin/env python3
# Scan netlist with a stuck flop

import sys

# Write eight chains of four scan flops
# The third flop of chain 2 has its scan enable tied low, so it never shifts
# and the pattern cannot come out of that chain.
lines = [
    "module scan_case (scan_clk, scan_en, scan_mode, scan_in, scan_out);",
    " input scan_clk;",
    " input scan_en;",
    " input scan_mode;",
    " input [7:0] scan_in;",
    " output [7:0] scan_out;",
]
for chain in range(8):
    previous = f"scan_in[{chain}]"
    for position in range(4):
        name = f"chain{chain}_flop{position}"
        enable = "1'b0" if (chain, position) == (2, 2) else "scan_en"
        lines.append(f" SDFHx1_ASAP7_75t_R {name} (.CLK(scan_clk), .D(1'b0), .SE({enable}), "
                     f".SI({previous}), .QN({name}_out));")
        previous = f"{name}_out"
    lines.append(f" BUFx2_ASAP7_75t_R chain{chain}_buffer (.A({previous}), .Y(scan_out[{chain}]));")
lines.append("endmodule")

with open(sys.argv[1], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"make_case: wrote {sys.argv[1]}, chain 2 stuck at its third flop")
