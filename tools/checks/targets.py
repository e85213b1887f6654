#!/usr/bin/env python3
"""Targets of the requirements that the signoff command does not measure, each printed with its figure and verdict."""

import argparse
import json
import os
import re
import subprocess
import sys

import netlist

SLVT_LIMIT_PCT = 25.0
UTILIZATION_PCT = 54.0
# The floorplan rounds the core up to whole row pairs and sites, which can
# only lower the starting utilization, by up to two points at this size.
UTILIZATION_ROUNDING_PCT = 2.0
CHANNEL_LIMIT_UM = 12.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.005
PERIOD_PS = 941.0
# Skew across both levels is held to the figure that sign-off applies to the
# registers at each level's own ports on ASAP7: 5% of the period.
SKEW_LIMIT_PS = 0.05 * PERIOD_PS
IR_LIMIT_PCT = 3.0
PARTITIONS = 8
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAMS = ("fakeram_256x128", "fakeram7_128x64")

results = []


def judge(name, passed, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")


def vt_counts(cells):
    counts = {}
    for cell, count in cells.items():
        if PHYSICAL.match(cell) or cell in SRAMS or cell == "dpe_part":
            continue
        match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
        vt = match.group(1) if match else "unknown"
        counts[vt] = counts.get(vt, 0) + count
    return counts


def slvt(views):
    try:
        design = netlist.read(os.path.join(views, "dpe_part.v"), os.path.join(views, "lovage_dpe.v"))
    except (OSError, netlist.NetlistError) as error:
        judge("SLVT share", False, f"the netlists cannot be read ({error})")
        return
    part = vt_counts(design.leaf_instances("dpe_part"))
    top_cells = {}
    for instance in design.modules["lovage_dpe"].instances:
        if instance.cell not in design.modules:
            top_cells[instance.cell] = top_cells.get(instance.cell, 0) + 1
    top = vt_counts(top_cells)
    block = {vt: top.get(vt, 0) + PARTITIONS * part.get(vt, 0) for vt in set(top) | set(part)}
    for name, counts in (("partition", part), ("top", top), ("block", block)):
        total = sum(counts.values())
        share = 100.0 * counts.get("SL", 0) / total if total else 100.0
        judge(f"SLVT share, {name}", total > 0 and share <= SLVT_LIMIT_PCT,
              f"{share:.1f}% of {total} cells (at most {SLVT_LIMIT_PCT:.0f}%)")


def figures(database):
    if not os.path.exists(database):
        return None, f"{database} does not exist"
    run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", "tools/checks/floorplan_figures.tcl"],
                         env=dict(os.environ, FIGURES_DB=database), capture_output=True, text=True)
    found = {"partitions": {}}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"[a-z_0-9]+", words[0]):
            found[words[0]] = float(words[1])
        elif len(words) == 6 and words[0] == "partition":
            found["partitions"][words[1]] = [float(word) for word in words[2:]]
    if run.returncode != 0 or "core_area_um2" not in found:
        return None, f"openroad could not read {database}"
    return found, ""


def utilization(database):
    found, problem = figures(database)
    if found is None or "synth_cell_area_um2" not in found:
        judge("partition starting utilization", False, problem or f"{database} records no synthesized cell area")
        return
    start = 100.0 * (found["synth_cell_area_um2"] + found["macro_area_um2"]) / found["core_area_um2"]
    judge("partition starting utilization",
          UTILIZATION_PCT - UTILIZATION_ROUNDING_PCT < start <= UTILIZATION_PCT,
          f"{start:.2f}% from {database} ({UTILIZATION_PCT:.0f}%, rounded down by at most "
          f"{UTILIZATION_ROUNDING_PCT:.0f} points)")


def outline(database):
    found, problem = figures(database)
    if found is None:
        judge("channels", False, problem)
        judge("outline", False, problem)
        return
    boxes = found["partitions"]
    if len(boxes) != PARTITIONS:
        judge("channels", False, f"{len(boxes)} partitions placed in {database}, not {PARTITIONS}")
    else:
        rows = {}
        for box in boxes.values():
            rows.setdefault(round(box[1], 3), []).append(box)
        gaps = []
        for row in rows.values():
            row.sort()
            gaps.extend(right[0] - left[2] for left, right in zip(row, row[1:]))
        judge("channels", len(rows) == 2 and max(gaps) <= CHANNEL_LIMIT_UM + 1e-6,
              f"{len(rows)} rows, widest channel {max(gaps):.3f} um, narrowest {min(gaps):.3f} um "
              f"(at most {CHANNEL_LIMIT_UM:.0f} um)")
    ratio = found["die_width_um"] / found["die_height_um"]
    judge("outline", abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
          f"{found['die_width_um']:.3f} x {found['die_height_um']:.3f} um, {ratio:.4f}:1 ({ASPECT:.0f}:1)")


def read_latency(path):
    """(min, max) insertion delay of clk's rising edge, in ps."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"Clock clk\s*\nrise -> rise.*?\n-+\n\s*([-\d.]+)\s+([-\d.]+) latency", text, re.DOTALL)
    if not match:
        raise ValueError(f"{path} gives no latency of clk")
    return float(match.group(1)), float(match.group(2))


def read_arrivals(path):
    """Late arrival of clk by kind of sink: {group: (count, min, mean, max)}, in ps."""
    groups = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    for line in lines[1:]:
        match = re.fullmatch(r"(\w+ \w+)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line.strip())
        if not match:
            raise ValueError(f"{path}: unparsed line '{line}'")
        groups[match.group(1)] = (int(match.group(2)), *map(float, match.groups()[2:]))
    for group in ("partition registers", "top registers", "partition SRAMs"):
        if group not in groups:
            raise ValueError(f"{path} gives no {group}")
    return groups


def read_skew(path):
    """Worst skew of clk between launching and capturing registers, without the clock uncertainty that the report adds."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"Clock clk\s*\n.*?\n\s*([-\d.]+) clock uncertainty.*?\n\s*([-\d.]+) (?:setup|hold) skew",
                      text, re.DOTALL)
    if not match:
        raise ValueError(f"{path} gives no skew of clk")
    return float(match.group(2)) - float(match.group(1))


def clocks(flat, views):
    summary = os.path.join(flat, "func.ss.summary")
    if not os.path.exists(summary):
        judge("clock insertion delay", False, f"{summary} does not exist: run check-flat-timing first")
        judge("clock skew", False, f"{summary} does not exist")
        return
    with open(summary) as stream:
        text = stream.read()
    stamps = []
    for level in ("dpe_part", "lovage_dpe"):
        with open(os.path.join(views, f"{level}.source")) as stream:
            stamps.append(stream.read().splitlines()[1])
    if f"stamps: {' / '.join(stamps)}" not in text:
        judge("clock insertion delay", False, f"{summary} was made from other layout views: run check-flat-timing")
        judge("clock skew", False, f"{summary} was made from other layout views")
        return
    if "clocks propagated" not in text:
        judge("clock insertion delay", False, "flat timing ran with ideal clocks: one of the levels is only placed")
        judge("clock skew", False, "flat timing ran with ideal clocks: one of the levels is only placed")
        return
    try:
        low, high = read_latency(os.path.join(flat, "func.ss.latency.rpt"))
        groups = read_arrivals(os.path.join(flat, "func.ss.arrivals.rpt"))
        registers = [groups["partition registers"], groups["top registers"]]
        sram = groups["partition SRAMs"]
        judge("clock insertion delay", high - low <= SKEW_LIMIT_PS,
              f"clk at SS from {low:.1f} to {high:.1f} ps over every register of both levels, "
              f"spread {high - low:.1f} ps (at most {SKEW_LIMIT_PS:.0f} ps); late arrival at the "
              f"registers {min(group[1] for group in registers):.1f} to {max(group[3] for group in registers):.1f} ps "
              f"(partition mean {groups['partition registers'][2]:.1f}, top mean {groups['top registers'][2]:.1f}), "
              f"at the SRAMs {sram[1]:.1f} to {sram[3]:.1f} ps")
    except (OSError, ValueError) as error:
        judge("clock insertion delay", False, str(error))
    for corner, check in (("ss", "setup"), ("ff", "hold")):
        try:
            skew = read_skew(os.path.join(flat, f"func.{corner}.skew.rpt"))
            judge(f"clock skew, {check}", abs(skew) <= SKEW_LIMIT_PS,
                  f"clk at {corner.upper()} {skew:.1f} ps between launching and capturing registers "
                  f"(at most {SKEW_LIMIT_PS:.0f} ps)")
        except (OSError, ValueError) as error:
            judge(f"clock skew, {check}", False, str(error))


def rail_drops(path):
    """Static drop a rail, in percent of the supply, from a signoff report."""
    with open(path) as stream:
        report = json.load(stream)
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        number = re.match(r"\s*([-\d.eE+]+)\s*%", item.get("text", ""))
        if match and number:
            drops[match.group(1)] = float(number.group(1))
    return drops


def ir(part_report, top_report):
    levels = {}
    for name, path in (("partition", part_report), ("top", top_report)):
        try:
            levels[name] = rail_drops(path)
        except (OSError, ValueError) as error:
            judge("static IR drop", False, f"the {name}'s signoff report cannot be read ({error})")
            return
        if not levels[name]:
            judge("static IR drop", False, f"{path} holds no ir figures")
            return
    for rail in sorted(set(levels["partition"]) | set(levels["top"])):
        if rail not in levels["partition"] or rail not in levels["top"]:
            judge(f"static IR drop, {rail}", False, "measured at one level only")
            continue
        total = levels["partition"][rail] + levels["top"][rail]
        judge(f"static IR drop, {rail}", total <= IR_LIMIT_PCT,
              f"{levels['partition'][rail]:.2f}% in the partition + {levels['top'][rail]:.2f}% at the top "
              f"= {total:.2f}% (at most {IR_LIMIT_PCT:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder with both levels' netlists")
    parser.add_argument("--flat", required=True, help="folder of the flat timing reports")
    parser.add_argument("--part-db", required=True)
    parser.add_argument("--top-db", required=True)
    parser.add_argument("--part-report", required=True)
    parser.add_argument("--top-report", required=True)
    arguments = parser.parse_args()

    slvt(arguments.views)
    utilization(arguments.part_db)
    outline(arguments.top_db)
    clocks(arguments.flat, arguments.views)
    ir(arguments.part_report, arguments.top_report)

    failed = results.count(False)
    print(f"targets: {'PASS' if not failed else 'FAIL'}, {failed} of {len(results)} items failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
