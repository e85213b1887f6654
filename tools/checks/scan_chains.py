#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_out back to its scan_in, and their shift simulation judged."""

import argparse
import json
import os
import re
import sys

import netlist

CHAINS = 9
CORE_CHAIN_CLOCK = "clk"
RING_CHAIN_CLOCK = "ring_clk"
STEP_LIMIT = 1_000_000


class Broken(Exception):
    pass


def split_bit(bit):
    match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
    return (match.group(1), int(match.group(2))) if match else (bit, None)


def pin_name(module, pin, index):
    return f"{pin}[{index}]" if pin in module.ranges else pin


class Tracer:
    def __init__(self, design):
        self.design = design
        self.done = {}
        self.roots = {}

    def clock_root(self, module_name, net):
        """The input port of the module behind a clock net, through buffers, inverters and clock gates."""
        key = (module_name, net)
        if key in self.roots:
            return self.roots[key]
        drivers = self.design.modules[module_name].drivers(self.design)
        root = f"an undriven net {net}"
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                break
            if driver[0] == "port":
                root = driver[1]
                break
            if driver[0] == "alias":
                net = driver[1]
                continue
            if driver[0] == netlist.CONSTANT:
                root = f"a constant {driver[1]}"
                break
            _, instance, pin, _ = driver
            source = {"Y": "A", "GCLK": "CLK"}.get(pin)
            if not re.match(r"(BUF|HB|INV|ICG)", instance.cell) or source is None:
                root = f"{instance.cell} {instance.name}"
                break
            net = instance.pin_bit(source)
        self.roots[key] = root
        return root

    def back(self, module_name, bit):
        """Flops (output end first), inversions and the input port bit behind an output port bit."""
        key = (module_name, bit)
        if key in self.done:
            return self.done[key]
        module = self.design.modules[module_name]
        drivers = module.drivers(self.design)
        flops = []
        inversions = 0
        net = bit
        for _ in range(STEP_LIMIT):
            if net in ("0", "1", "x", "z"):
                raise Broken(f"{module_name}: the chain is tied to {net} at {flops[-1][0] if flops else bit}")
            driver = drivers.get(net)
            if driver is None:
                raise Broken(f"{module_name}: {net} has no driver")
            kind = driver[0]
            if kind == "port":
                self.done[key] = (flops, inversions, net)
                return self.done[key]
            if kind == "alias":
                net = driver[1]
                continue
            if kind == netlist.CONSTANT:
                raise Broken(f"{module_name}: {net} is tied to {driver[1]}")
            _, instance, pin, index = driver
            cell = instance.cell
            if cell in self.design.modules:
                inner = self.design.modules[cell]
                inner_flops, inner_inversions, start = self.back(cell, pin_name(inner, pin, index))
                for name, clock in inner_flops:
                    clock_net = instance.pin_bit(clock) if clock in inner.directions else None
                    outer = self.clock_root(module_name, clock_net) if clock_net else clock
                    flops.append((f"{instance.name}/{name}", outer))
                inversions += inner_inversions
                port, port_index = split_bit(start)
                net = instance.pin_bit(port, port_index or 0)
                if net is None:
                    raise Broken(f"{module_name}: {instance.name}/{start} is unconnected")
            elif re.match(r"SDF[HL]", cell) and pin == "QN":
                flops.append((instance.name, self.clock_root(module_name, instance.pin_bit("CLK"))))
                inversions += 1
                net = instance.pin_bit("SI")
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = instance.pin_bit("A")
            elif cell.startswith("INV") and pin == "Y":
                inversions += 1
                net = instance.pin_bit("A")
            else:
                raise Broken(f"{module_name}: {net} is driven by {cell} {instance.name}/{pin}")
            if net is None:
                raise Broken(f"{module_name}: an input of {instance.name} is unconnected")
        raise Broken(f"{module_name}: {bit} runs through more than {STEP_LIMIT} cells")

    def scan_flops(self, module_name, prefix=""):
        found = []
        for instance in self.design.modules[module_name].instances:
            if instance.cell in self.design.modules:
                found.extend(self.scan_flops(instance.cell, f"{prefix}{instance.name}/"))
            elif re.match(r"SDF[HL]", instance.cell):
                found.append(prefix + instance.name)
        return found


def trace(arguments):
    design = netlist.read(*arguments.netlist)
    if arguments.top not in design.modules:
        sys.exit(f"scan: FAIL, {arguments.top} is not in the netlists")
    tracer = Tracer(design)
    chains = []
    problems = []
    on_chains = set()
    for chain in range(CHAINS):
        try:
            flops, inversions, start = tracer.back(arguments.top, f"scan_out[{chain}]")
        except Broken as error:
            problems.append(f"chain {chain} is broken: {error}")
            chains.append({"chain": chain, "length": None})
            continue
        names = [name for name, _ in flops]
        clocks = sorted({clock for _, clock in flops})
        expected = RING_CHAIN_CLOCK if chain == CHAINS - 1 else CORE_CHAIN_CLOCK
        if start != f"scan_in[{chain}]":
            problems.append(f"chain {chain} starts at {start}, not scan_in[{chain}]")
        if not flops:
            problems.append(f"chain {chain} holds no flop")
        elif clocks != [expected]:
            problems.append(f"chain {chain} is clocked from {', '.join(clocks)}, not {expected} alone")
        repeated = on_chains.intersection(names)
        if repeated:
            problems.append(f"chain {chain} shares {len(repeated)} flops with another chain")
        on_chains.update(names)
        chains.append({"chain": chain, "length": len(flops), "inversions": inversions, "clocks": clocks,
                       "first": names[-1] if names else "", "last": names[0] if names else ""})

    every = tracer.scan_flops(arguments.top)
    missing = [name for name in every if name not in on_chains]
    if missing:
        problems.append(f"{len(missing)} of {len(every)} scan flops are on no chain, such as "
                        + ", ".join(missing[:5]))

    print(f"{'chain':>5} {'clock':>9} {'flops':>7} {'inverts':>8}  first and last flop")
    for entry in chains:
        if entry["length"] is None:
            print(f"{entry['chain']:>5} {'':>9} {'broken':>7}")
            continue
        print(f"{entry['chain']:>5} {' '.join(entry['clocks']):>9} {entry['length']:>7} "
              f"{'yes' if entry['inversions'] % 2 else 'no':>8}  {entry['first']} ... {entry['last']}")
    print(f"{len(on_chains)} of {len(every)} scan flops on the chains")
    with open(arguments.out, "w") as stream:
        json.dump({"top": arguments.top, "chains": chains, "problems": problems,
                   "scan_flops": len(every), "chained": len(on_chains)}, stream, indent=1)
    for problem in problems:
        print(f"scan: {problem}")
    sys.exit(1 if problems else 0)


def compare(arguments):
    with open(arguments.chains) as stream:
        traced = json.load(stream)
    shifted_in = {chain: [] for chain in range(CHAINS)}
    shifted_out = {chain: [] for chain in range(CHAINS)}
    if not os.path.exists(arguments.trace):
        sys.exit(f"scan: FAIL, the shift simulation wrote no {arguments.trace}")
    with open(arguments.trace) as stream:
        for line in stream:
            if not line.startswith("shift "):
                continue
            _, bits_in, bits_out = line.split()
            for chain in range(CHAINS):
                shifted_in[chain].append(bits_in[CHAINS - 1 - chain])
                shifted_out[chain].append(bits_out[CHAINS - 1 - chain])
    cycles = len(shifted_in[0])
    failures = 0
    for entry in traced["chains"]:
        chain = entry["chain"]
        length = entry["length"]
        if length is None:
            print(f"chain {chain}: FAIL, broken in the netlist")
            failures += 1
            continue
        sent = shifted_in[chain]
        seen = shifted_out[chain]
        if cycles < length + arguments.margin:
            print(f"chain {chain}: FAIL, {cycles} cycles shifted, {length + arguments.margin} needed")
            failures += 1
            continue
        flip = entry["inversions"] % 2
        expected = [str(int(bit) ^ flip) if bit in "01" else "x" for bit in sent]
        early = [cycle for cycle in range(length) if seen[cycle] in "01"]
        wrong = [cycle for cycle in range(length, cycles) if seen[cycle] != expected[cycle - length]]
        toggles = sum(1 for cycle in range(length + 1, cycles) if seen[cycle] != seen[cycle - 1])
        found = None
        for lag in range(cycles - arguments.margin + 1):
            if all(seen[cycle] == expected[cycle - lag] for cycle in range(lag, cycles)):
                found = lag
                break
        verdict = "PASS" if not early and not wrong and toggles else "FAIL"
        reasons = []
        if early:
            reasons.append(f"a defined bit came out after {early[0]} cycles, before the chain was full")
        if wrong:
            reasons.append(f"{len(wrong)} bits differ from the pattern, the first after {wrong[0]} cycles")
        if not toggles:
            reasons.append("the output never toggles")
        emerged = f"emerges after {found} cycles" if found is not None else "does not emerge at any lag"
        print(f"chain {chain}: {verdict}, {length} flops, {'inverted' if flip else 'true'}, pattern {emerged}"
              + (f" ({'; '.join(reasons)})" if reasons else ""))
        if verdict == "FAIL":
            failures += 1
    if traced["problems"]:
        for problem in traced["problems"]:
            print(f"FAIL {problem}")
        failures += 1
    sys.exit(1 if failures else 0)


def cycles(arguments):
    with open(arguments.chains) as stream:
        lengths = [entry["length"] or 0 for entry in json.load(stream)["chains"]]
    print(max(lengths) + arguments.margin)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--out", required=True)
    tracing.add_argument("netlist", nargs="+")
    comparing = commands.add_parser("compare")
    comparing.add_argument("--chains", required=True)
    comparing.add_argument("--trace", required=True)
    comparing.add_argument("--margin", type=int, default=64)
    counting = commands.add_parser("cycles")
    counting.add_argument("--chains", required=True)
    counting.add_argument("--margin", type=int, default=64)
    arguments = parser.parse_args()
    {"trace": trace, "compare": compare, "cycles": cycles}[arguments.command](arguments)


if __name__ == "__main__":
    main()
