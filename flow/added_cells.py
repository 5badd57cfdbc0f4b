#!/usr/bin/env python3
"""Cells added after synthesis, by origin and stage"""

import argparse
import re
import sys
from pathlib import Path

STAGES = ["floorplan", "place", "cts", "groute", "route", "final"]

ORIGINS = [
    "port buffers",
    "placement repair",
    "design repair",
    "clock tree",
    "setup repair",
    "hold buffers",
    "antenna repair",
    "ties",
    "other",
]

# Origins that the cell count leaves out, as sign-off does
APART = ["taps", "fillers"]


def netlist_cells(path):
    """Instance names and masters of a gate-level netlist."""
    cells = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\(")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            cells[plain(match.group(2))] = match.group(1)
    return cells


def def_cells(path):
    """Instance names and masters of a DEF's COMPONENTS section."""
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    cells[plain(fields[1])] = fields[2]
    return cells


def plain(name):
    return name.replace("\\", "")


def is_macro(master):
    return master.startswith("sky130_sram_")


def origin(name, master, stage):
    """Tell which step of the flow put a cell in, by its name, master and stage."""
    base = master.split("__")[-1]
    if base.startswith("tapvpwrvgnd"):
        return "taps"
    if name.startswith("FILLER") or re.match(r"(fill|decap)_\d+$", base):
        return "fillers"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if base.startswith("conb"):
        return "ties"
    if re.match(r"(clkbuf_|clknet_|clkload|clock_leaf|delaybuf)", name):
        return "clock tree"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if name.startswith(("ANTENNA", "antbuf", "antload")) or base.startswith("diode"):
        return "antenna repair"
    if re.match(r"(load_slew|max_cap|max_length|fanout|wire)\d+$", name):
        return "design repair"
    if re.match(r"(rebuffer|split|clone|gate_clone|remap)\d+$", name):
        return "placement repair" if stage == "place" else "setup repair"
    return "other"


def count(build, netlist):
    """Added and removed cells per origin and stage."""
    # Start from the synthesized cells, macros aside
    previous = {name: master for name, master in netlist_cells(netlist).items() if not is_macro(master)}
    synthesized = len(previous)
    added = {stage: {} for stage in STAGES}
    removed = {stage: {} for stage in STAGES}
    totals = {}
    first_seen = {}
    for stage in STAGES:
        path = Path(build) / f"{stage}.def"
        if not path.exists():
            sys.exit(f"added_cells: FAIL no {path}")
        current = {name: master for name, master in def_cells(path).items() if not is_macro(master)}

        # Compare the stage with the one before it
        for name, master in current.items():
            if name not in previous:
                first_seen[name] = stage
                kind = origin(name, master, stage)
                added[stage][kind] = added[stage].get(kind, 0) + 1
        for name, master in previous.items():
            if name not in current:
                if name in first_seen:
                    kind = origin(name, master, first_seen[name])
                elif re.search(r"__(buf|inv|clkbuf|clkinv|bufbuf|bufinv)_\d+$", master):
                    kind = "synthesis buffers"
                else:
                    kind = "synthesis logic"
                removed[stage][kind] = removed[stage].get(kind, 0) + 1

        # Count the cells without taps and fillers
        totals[stage] = sum(1 for name, master in current.items() if origin(name, master, stage) not in APART)
        previous = current
    return synthesized, added, removed, totals


def table(synthesized, added, removed, totals):
    stages = STAGES[1:]
    width = max(len(kind) for kind in ORIGINS + ["synthesis buffers"]) + 2
    lines = [f"{'origin':<{width}}" + "".join(f"{stage:>9}" for stage in stages) + f"{'total':>9}"]
    kinds = ORIGINS + sorted({kind for stage in STAGES for kind in removed[stage]} - set(ORIGINS))
    for kind in kinds:
        net = [added[stage].get(kind, 0) - removed[stage].get(kind, 0) for stage in stages]
        if not any(added[stage].get(kind, 0) or removed[stage].get(kind, 0) for stage in stages):
            continue
        lines.append(f"{kind:<{width}}" + "".join(f"{value:>9}" for value in net) + f"{sum(net):>9}")
    lines.append(f"{'cells':<{width}}" + "".join(f"{totals[stage]:>9}" for stage in stages)
                 + f"{totals[stages[-1]] - synthesized:>+9}")
    lines.append("")
    lines.append(f"synthesized cells {synthesized}, routed cells {totals[stages[-1]]} "
                 f"({100.0 * (totals[stages[-1]] - synthesized) / synthesized:+.1f}%)")
    for kind in APART:
        count = sum(added[stage].get(kind, 0) for stage in STAGES)
        lines.append(f"{kind} apart: {count}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/flow", help="folder of the stages' DEFs")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    print(f"added_cells: reading {args.netlist} and the DEFs in {args.build}")
    # Count and write the table
    lines = table(*count(args.build, args.netlist))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        print(f"added_cells: wrote {args.out}")


if __name__ == "__main__":
    main()
