#!/usr/bin/env python3
"""Copy of a netlist for Icarus with the kit's Verilog models, which exist in RVT only."""

import re
import sys

# Cells with no logic, which the models lack
PHYSICAL = re.compile(r"^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\);\s*$\n?", re.MULTILINE)


def main():
    source, target = sys.argv[1:3]
    try:
        with open(source) as stream:
            text = stream.read()
    except OSError as error:
        sys.exit(f"sim_netlist: FAIL, {error}")
    text = PHYSICAL.sub("", text)
    text = re.sub(r"(_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    with open(target, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
