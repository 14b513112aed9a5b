#!/usr/bin/env python3
# Cell models for gate-level checks

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

from report import Check

ICG_MODEL = """
module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()
    check = Check("cell_models")

    # Find the typical Liberty of every flavour
    # Cell functions are the same at every corner, and a netlist may hold
    # any flavour, so all of them are read.
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        for group in ("INVBUF", "SIMPLE", "AO", "OA"):
            found = sorted(glob.glob(f"{kit}/asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib.gz"))
            if not found:
                check.stop(f"no {group} {vt} Liberty in {kit}")
            files.append(found[0])
        files.append(f"{kit}/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib")
    check.inputs(*files)

    # Turn each cell's function into Verilog
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in files)
    script += f" write_verilog -noattr {args.output}"
    check.say(f"reading {len(files)} Liberty files")
    result = subprocess.run([args.yosys, "-q", "-p", script], capture_output=True, text=True,
                            env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        check.stop("the Liberty reader failed")

    # Give the models a time unit, as the benches have one
    with open(args.output) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + text)

    # Add the integrated clock gates
    # Their Liberty describes them by a state table that the reader leaves
    # out, so each one gets a latch and an AND gate here.
    written = set(re.findall(r"^module\s+(\S+?)\s*\(", text, re.M))
    gates = set()
    for path in files:
        gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", liberty_text(path)))
    added = sorted(gates - written)
    with open(args.output, "a") as handle:
        for name in added:
            handle.write(ICG_MODEL.format(name=name))

    # Add empty physical cells
    # Taps, fill and decap have no logic and no pins in the netlist.
    physical = [f"{cell}_ASAP7_75t_{vt}" for vt in ("R", "L", "SL")
                for cell in ("TAPCELL", "TAPCELL_WITH_FILLER", "FILLER", "FILLERxp5", "DECAPx1",
                             "DECAPx2", "DECAPx2b", "DECAPx4", "DECAPx6", "DECAPx10")]
    physical = [name for name in physical if name not in written]
    with open(args.output, "a") as handle:
        for name in physical:
            handle.write(f"\nmodule {name} ();\nendmodule\n")
    check.say(f"wrote {args.output}: {len(written)} cells from Liberty, {len(added)} clock gates, "
              f"{len(physical)} physical cells")
    if not written or not added:
        check.stop("the cell models are incomplete")


if __name__ == "__main__":
    sys.exit(main())
