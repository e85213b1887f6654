#!/usr/bin/env python3
"""Writes the probe module that lets the latency testbench watch the engine's request and beat registers in the top's netlist."""

import re
import sys

import netlist

# Registers by their RTL names, which synthesis keeps on the flops
REQUEST = re.compile(r"^req_valid\[(\d+)\]\$")
BEAT = re.compile(r"^u_engine\.u_moments\.beat\[(\d+)\]\$")


def escaped(name):
    return f"\\{name} "


def main():
    netlist_path, out_path = sys.argv[1:3]
    design = netlist.read(netlist_path)
    top = design.modules["lovage_dpe"]
    request = {}
    beat = {}
    for instance in top.instances:
        if not re.match(r"(SDF|DFF)", instance.cell):
            continue
        for pattern, found in ((REQUEST, request), (BEAT, beat)):
            match = pattern.match(instance.name)
            if match:
                found[int(match.group(1))] = instance.name
    missing = [f"req_valid[{bit}]" for bit in range(8) if bit not in request]
    missing += [f"u_engine.u_moments.beat[{bit}]" for bit in range(128) if bit not in beat]
    if missing:
        sys.exit(f"netlist latency: FAIL, no flop for {', '.join(missing[:8])} in {netlist_path}")

    def bus(flops, width):
        return ",\n        ".join(f"latency_top_tb.dut.{escaped(flops[bit])}.QN" for bit in reversed(range(width)))

    with open(out_path, "w") as stream:
        stream.write(f"// Engine registers in {netlist_path}, as written by tools/checks/latency_probes.py\n")
        stream.write("module latency_probes;\n\n")
        stream.write(f"    wire [7:0] request = ~{{\n        {bus(request, 8)}\n    }};\n\n")
        stream.write(f"    wire [127:0] beat = ~{{\n        {bus(beat, 128)}\n    }};\n\n")
        stream.write("endmodule\n")


if __name__ == "__main__":
    main()
