#!/usr/bin/env python3
"""Whether a placed context keeps within the partition's committed port budgets.

    budget_context.py COMMITTED CONTEXT

COMMITTED is constraints/dpe_part.budgets.tcl. CONTEXT is a budget file that
tools/port_budgets.tcl wrote from a routed top with both margins at 0
(BUDGET_SETUP_MARGIN=0 BUDGET_HOLD_MARGIN=0), so it gives what the top
actually leaves each port. The budgets hold when every -max figure of the
context is at most the committed one and every -min figure at least the
committed one. Exits 1 on any port outside its budget, and on any line that
is not understood or has no partner in the other file.
"""

import re
import sys

LINE = re.compile(r"^set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (-?\d+(?:\.\d+)?) \[get_ports \{(.+)\}\]$")
KNOWN = re.compile(r"^set (core|ring)_clock \[at_mean_arrival \w+\]$")


def read_budgets(path):
    budgets = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for number, raw in enumerate(text.splitlines(), 1):
        line = " ".join(raw.split())
        if not line or line.startswith("#") or KNOWN.match(line):
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}: line not understood: {raw.strip()}")
        direction, clock, bound, value, ports = match.groups()
        key = (direction, clock, bound, " ".join(ports.split()))
        if key in budgets:
            raise ValueError(f"{path}: {direction} -{bound} on {ports} given twice")
        budgets[key] = float(value)
    if not budgets:
        raise ValueError(f"{path}: no budgets")
    return budgets


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2].strip(), file=sys.stderr)
        return 2
    try:
        committed = read_budgets(sys.argv[1])
        context = read_budgets(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL budget context: {error}")
        return 1
    failures = 0
    for key in sorted(set(committed) | set(context)):
        direction, clock, bound, ports = key
        name = f"{direction} -{bound} {ports} ({clock})"
        if key not in committed or key not in context:
            print(f"FAIL {name}: only in {'the committed budgets' if key in committed else 'the context'}")
            failures += 1
            continue
        spare = committed[key] - context[key] if bound == "max" else context[key] - committed[key]
        verdict = "ok  " if spare >= 0 else "FAIL"
        failures += spare < 0
        print(f"{verdict} {name}: committed {committed[key]:g}, context {context[key]:g}, {spare:+g} ps to spare")
    print(f"budget context: {len(committed)} budgets, {failures} outside")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
