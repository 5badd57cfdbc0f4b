#!/usr/bin/env python3
"""Utilization, each clock's skew and insertion delay, and the core clock tree's size, against the flow's bounds."""

import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from settings import read_settings, setting

TAG = "clocks"
TREE_COLUMNS = ["clock", "instance", "master", "kind", "level"]
SINK_COLUMNS = ["clock", "pin", "master", "kind", "level"]
CELL_KINDS = ("tree", "gate", "spare gate")


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


def floorplan_utilization(log):
    try:
        text = Path(log).read_text()
    except OSError as error:
        fail(f"cannot read {log}: {error}")
    found = re.findall(r"^floorplan: .*; starting utilization (\d+\.\d+)%", text, re.MULTILINE)
    if len(found) != 1:
        fail(f"{log} has {len(found)} starting utilization lines, not one")
    return float(found[0])


def signoff_utilization(report):
    try:
        figures = json.loads(Path(report).read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the figures of {report}: {error}")
    if not isinstance(figures.get("utilisation_pct"), (int, float)):
        fail(f"{report} has no utilisation_pct figure (sign-off's placement check makes it)")
    return float(figures["utilisation_pct"])


def read_table(path, columns):
    try:
        with open(path) as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != columns:
                fail(f"{path} does not have the columns {', '.join(columns)}")
            rows = []
            for row in reader:
                if None in row or None in row.values():
                    fail(f"cannot parse line {reader.line_num} of {path}")
                rows.append(row)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return rows


def number(text, path, kind=float):
    try:
        return kind(text)
    except ValueError:
        fail(f"cannot parse {text!r} in {path}")


# One row per register clock pin: clock, tree root (port or gate output), pin, latest arrival
def read_arrivals(path):
    clocks = defaultdict(lambda: defaultdict(list))
    for row in read_table(path, ["clock", "root", "pin", "latency_ns"]):
        latency = number(row["latency_ns"], path)
        if not math.isfinite(latency):
            fail(f"{row['pin']} has no clock arrival ({row['latency_ns']}) in {path}")
        clocks[row["clock"]][row["root"]].append((latency, row["pin"]))
    if not clocks:
        fail(f"{path} lists no register clock pins")
    return clocks


# The walk from the clock port: tree cells, gates and spare gates with their level, and the pins that end it
def read_tree(clock, cells_path, sinks_path):
    cells = [row for row in read_table(cells_path, TREE_COLUMNS) if row["clock"] == clock]
    sinks = [row for row in read_table(sinks_path, SINK_COLUMNS) if row["clock"] == clock]
    for row in cells:
        if row["kind"] not in CELL_KINDS:
            fail(f"{cells_path} gives {row['instance']} the kind {row['kind']!r}, not {', '.join(CELL_KINDS)}")
        number(row["level"], cells_path, int)
    registers = [number(row["level"], sinks_path, int) for row in sinks if row["kind"] == "register clock"]
    if not cells or not registers:
        fail(f"{cells_path} and {sinks_path} hold no tree of {clock} that reaches a register")
    return cells, sinks, registers


# Each macro clock pin's arrival against the mean of the registers that capture its read data
def read_macro_clocks(path):
    rows = read_table(path, ["instance", "pin", "latency_ns", "capture_registers", "capture_mean_ns", "offset_ns"])
    if not rows:
        fail(f"{path} lists no macro clock pins")
    return [(number(row["offset_ns"], path), f"{row['instance']}/{row['pin']}", row["capture_registers"]) for row in rows]


def counted(rows, column):
    return sorted(Counter(row[column] for row in rows).items(), key=lambda item: (-item[1], item[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--tree-cells", required=True)
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--macro-clocks", required=True)
    parser.add_argument("--tree-clock", default="core_clk")
    parser.add_argument("--settings", required=True, nargs="+", help="a later file overrides an earlier one")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fe_clk", "apb_pclk"])
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path, TAG))
    paths = " and ".join(args.settings)
    target = setting(settings, "floorplan(utilization_pct)", paths, TAG)
    tolerance = setting(settings, "floorplan(utilization_tolerance_pct)", paths, TAG)
    skew_bound = setting(settings, "clock(skew_ns)", paths, TAG)
    latency_bound = setting(settings, "clock(latency_ns)", paths, TAG)
    cell_bound = setting(settings, "clock(tree_cells)", paths, TAG)
    misses = []

    # Utilization
    start = floorplan_utilization(args.floorplan_log)
    final = signoff_utilization(args.signoff)
    start_ok = abs(start - target) <= tolerance
    print(f"{TAG}: {'figure':<34} {'value':>9} {'bound':>14}  result")
    print(f"{TAG}: {'starting utilization (floorplan)':<34} {start:8.2f}% {f'{target:.0f} +- {tolerance:.0f}%':>14}  "
          f"{'pass' if start_ok else 'FAIL'}")
    print(f"{TAG}: {'final utilization (sign-off)':<34} {final:8.2f}% {'-':>14}  reported")
    if not start_ok:
        misses.append("starting utilization")

    # Skew within each tree and insertion delay, per clock
    clocks = read_arrivals(args.arrivals)
    for clock in args.clocks:
        if clock not in clocks:
            fail(f"{args.arrivals} has no registers of {clock}")
        arrivals = [arrival for group in clocks[clock].values() for arrival in group]
        latest = max(arrivals)
        spread, root = max((max(group)[0] - min(group)[0], root) for root, group in clocks[clock].items())
        overall = latest[0] - min(arrivals)[0]
        skew_ok = spread <= skew_bound
        latency_ok = latest[0] <= latency_bound
        print(f"{TAG}: {clock + ' skew within one tree':<34} {spread:7.3f}ns {f'{skew_bound:.3f} ns':>14}  "
              f"{'pass' if skew_ok else 'FAIL'} (tree from {root})")
        print(f"{TAG}: {clock + ' spread over all registers':<34} {overall:7.3f}ns {'-':>14}  reported "
              f"({len(arrivals)} registers, {len(clocks[clock])} trees)")
        print(f"{TAG}: {clock + ' insertion delay':<34} {latest[0]:7.3f}ns {f'{latency_bound:.3f} ns':>14}  "
              f"{'pass' if latency_ok else 'FAIL'} ({latest[1]})")
        if not skew_ok:
            misses.append(f"{clock} skew")
        if not latency_ok:
            misses.append(f"{clock} insertion delay")

    # Cells, gates, sinks and levels of the judged tree
    clock = args.tree_clock
    cells, sinks, registers = read_tree(clock, args.tree_cells, args.sinks)
    tree = [row for row in cells if row["kind"] == "tree"]
    gates = [row for row in cells if row["kind"] == "gate"]
    spare_gates = [row for row in cells if row["kind"] == "spare gate"]
    spare_flops = [row for row in sinks if row["kind"] == "spare register clock"]
    sinks = [row for row in sinks if row["kind"] != "spare register clock"]
    cells_ok = len(tree) <= cell_bound
    print(f"{TAG}: {clock + ' tree cells':<34} {len(tree):9d} {f'{cell_bound:.0f}':>14}  "
          f"{'pass' if cells_ok else 'FAIL'}")
    for master, count in counted(tree, "master"):
        print(f"{TAG}:   {master:<32} {count:9d}")
    print(f"{TAG}: {clock + ' clock gates':<34} {len(gates):9d} {'-':>14}  reported")
    for master, count in counted(gates, "master"):
        print(f"{TAG}:   {master:<32} {count:9d}")
    print(f"{TAG}: {clock + ' sinks':<34} {len(sinks):9d} {'-':>14}  reported")
    for kind, count in counted(sinks, "kind"):
        print(f"{TAG}:   {kind:<32} {count:9d}")
    print(f"{TAG}: {clock + ' register levels, most':<34} {max(registers):9d} {'-':>14}  reported")
    print(f"{TAG}: {clock + ' register levels, mean':<34} {sum(registers) / len(registers):9.2f} {'-':>14}  reported")

    # Spare gates and their flops stay out of the bound and the figures above, since a tied enable holds them off
    print(f"{TAG}: {clock + ' spare gates':<34} {len(spare_gates):9d} {'-':>14}  reported")
    print(f"{TAG}: {clock + ' spare flops':<34} {len(spare_flops):9d} {'-':>14}  reported")
    if not cells_ok:
        misses.append(f"{clock} tree cells")

    # Macro clock pins against their capture registers
    offset, pin, captures = max(read_macro_clocks(args.macro_clocks), key=lambda entry: abs(entry[0]))
    print(f"{TAG}: {'SRAM clock against its captures':<34} {offset:+7.3f}ns {'-':>14}  reported "
          f"({pin}, {captures} capture registers)")

    if misses:
        fail(", ".join(misses))
    print(f"{TAG}: PASS")


if __name__ == "__main__":
    main()
