#!/usr/bin/env python3
"""Sign-off's power and the standard-cell area, by clock tree, registers, spare cells, macros and other logic."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TAG = "power"
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_COLUMNS = ["clock", "instance", "master", "kind", "level"]
FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP")
CORE_CLOCK = "core_clk"
SPARES = "spare cells"
OTHER_GROUPS = ["registers", SPARES, "SRAM macros", "other logic", "fill and tap"]


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_table(path, columns):
    rows = []
    try:
        with open(path, newline="") as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != columns:
                fail(f"{path} does not have the columns {', '.join(columns)}")
            for row in reader:
                if None in row or None in row.values() or not all(row.values()):
                    fail(f"cannot parse line {reader.line_num} of {path}")
                rows.append((reader.line_num, row))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    return rows


# Size and class of every cell and macro
def read_lefs(paths):
    masters = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1\s*$", read_text(path), re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.MULTILINE)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", match.group(2), re.MULTILINE)
            if not size or not kind:
                fail(f"{path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)) * float(size.group(2)), kind.group(1))
    if not masters:
        fail(f"no macros in {', '.join(paths)}")
    return masters


# Cells with a flip-flop or latch, and integrated clock gates
def read_liberty(path):
    cells = {}
    cell = None
    for line in read_text(path).splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            cells[cell] = "logic"
        elif cell and re.match(r"\s*clock_gating_integrated_cell\s*:", line):
            cells[cell] = "gate"
        elif cell and cells[cell] == "logic" and re.match(r"\s*(ff|latch)\s*\(", line):
            cells[cell] = "register"
    if not cells:
        fail(f"{path} holds no cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--tree-cells", required=True, help="the clock check's tree_cells.tsv")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty file")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--spare-prefix", required=True, help="the start of every spare cell's name")
    parser.add_argument("--limits", help="sign-off's limits, for the power that it adds to each macro")
    parser.add_argument("--signoff", help="sign-off's report.json, whose total the groups must match")
    args = parser.parse_args()

    # Read the inputs
    masters = read_lefs(args.lef)
    cells = read_liberty(args.liberty)
    clock_groups = {}
    for _, row in read_table(args.tree_cells, TREE_COLUMNS):
        if row["instance"].startswith(args.spare_prefix):
            continue
        if row["clock"] != CORE_CLOCK:
            clock_groups[row["instance"]] = f"{row['clock']} tree and gates"
        elif row["kind"] == "tree":
            clock_groups[row["instance"]] = f"{CORE_CLOCK} tree"
        else:
            clock_groups[row["instance"]] = f"{CORE_CLOCK} gates"
    tree_groups = list(dict.fromkeys(clock_groups.values()))
    macro_mw = {}
    if args.limits:
        try:
            macro_mw = tomllib.loads(read_text(args.limits)).get("power", {}).get("macro_mw", {})
        except tomllib.TOMLDecodeError as error:
            fail(f"cannot read {args.limits}: {error}")
    print(f"{TAG}: {len(masters)} masters, {len(cells)} Liberty cells, {len(clock_groups)} clock tree cells and gates")

    # Sort each instance into its group
    # Put every spare cell, spare gates included, into a group of its own
    # A tied enable holds the spares off, so their power is little more than the spare gates' clock pins.
    power = defaultdict(float)
    area = defaultdict(float)
    count = defaultdict(int)
    added = 0.0
    spare_gates = 0
    spare_gate_power = 0.0
    found = set()
    for line, row in read_table(args.power, POWER_COLUMNS):
        try:
            values = [float(row[name]) for name in POWER_COLUMNS[2:]]
        except ValueError:
            fail(f"cannot parse line {line} of {args.power}")
        total = values[-1] * 1e3
        instance, master = row["instance"], row["cell"]
        if master not in masters:
            fail(f"{instance}: no LEF macro {master}")
        size, kind = masters[master]
        if instance.startswith(args.spare_prefix):
            group = SPARES
            if cells.get(master) == "gate":
                spare_gates += 1
                spare_gate_power += total
        elif instance in clock_groups:
            group = clock_groups[instance]
            found.add(instance)
        elif kind.startswith("BLOCK"):
            group = "SRAM macros"
            total += macro_mw.get(master, 0.0)
            added += macro_mw.get(master, 0.0)
        elif kind in FILL_CLASSES:
            group = "fill and tap"
        elif master not in cells:
            fail(f"{instance}: no Liberty cell {master}")
        elif cells[master] == "gate":
            fail(f"{instance}: clock gate {master} lies on no clock tree")
        elif cells[master] == "register":
            group = "registers"
        else:
            group = "other logic"
        power[group] += total
        area[group] += size
        count[group] += 1
    missing = sorted(set(clock_groups) - found)
    if missing:
        fail(f"{len(missing)} clock tree cells have no power, {missing[0]} among them: the two files are of different layouts")

    # Print the groups
    total_power = sum(power.values())
    print(f"{TAG}: {'group':<26} {'cells':>7} {'power (mW)':>11} {'share':>7} {'area (um2)':>12}")
    for group in tree_groups + OTHER_GROUPS:
        print(f"{TAG}: {group:<26} {count[group]:7d} {power[group]:11.3f} {100 * power[group] / total_power:6.1f}% "
              f"{area[group]:12,.0f}")
    print(f"{TAG}: {'total':<26} {sum(count.values()):7d} {total_power:11.3f} {100.0:6.1f}% {sum(area.values()):12,.0f}")
    clock_power = sum(power[group] for group in tree_groups)
    cell_area = sum(area.values()) - area["SRAM macros"] - area["fill and tap"]
    print(f"{TAG}: clock trees and gates {clock_power:.3f} mW, standard cells without fill and tap {cell_area:,.0f} um2")
    print(f"{TAG}: spare cells {power[SPARES]:.3f} mW, {spare_gate_power:.3f} mW of it in {spare_gates} spare clock gates")
    if added:
        print(f"{TAG}: the SRAM macros' power holds {added:.3f} mW that sign-off adds to their own")

    # Compare the total with sign-off's
    if args.signoff:
        try:
            figures = json.loads(read_text(args.signoff))["figures"]
            signoff = {name: float(figures[name]) for name in ("power_mw", "clock_power_mw", "macro_power_mw", "cell_area_um2")}
        except (ValueError, KeyError, TypeError) as error:
            fail(f"cannot read the power figures of {args.signoff}: {error}")
        print(f"{TAG}: sign-off's power_mw {signoff['power_mw']:.3f}, clock_power_mw {signoff['clock_power_mw']:.3f}, "
              f"macro_power_mw {signoff['macro_power_mw']:.3f}, cell_area_um2 {signoff['cell_area_um2']:,.0f}")
        if abs(total_power - signoff["power_mw"]) > 0.01:
            fail(f"the groups add up to {total_power:.3f} mW, not sign-off's {signoff['power_mw']:.3f} mW")

if __name__ == "__main__":
    main()
