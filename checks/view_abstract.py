#!/usr/bin/env python3
"""LEF abstract against the routed layout: outline, pin edges, supply pins and obstructions."""

import argparse
import re
import sys
from pathlib import Path

TAG = "abstract"
SUPPLY_LAYERS = {"met4", "met5"}

# A ring side runs along most of the die, a strap stub or pad would not
RING_SHARE = 0.9


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_lef(path, top):
    text = read_text(path)
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}$", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no macro {top}")
    body = macro.group(1)
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        fail(f"{path}: {top} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", match.group(2))
        shapes = [(layer, tuple(map(float, rect.split())))
                  for layer, rects in re.findall(r"LAYER (\w+) ;\n((?:\s+RECT [^;]+;\n)+)", match.group(2))
                  for rect in re.findall(r"RECT ([^;]+);", rects)]
        if not use or not shapes:
            fail(f"{path}: pin {match.group(1)} has no USE or no shape")
        pins[match.group(1)] = (use.group(1), shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.M | re.S)
    blocked = {}
    if obstruction:
        for layer, rects in re.findall(r"LAYER (\w+) ;\n((?:\s+RECT [^;]+;\n)+)", obstruction.group(1)):
            blocked.setdefault(layer, []).extend(tuple(map(float, rect.split())) for rect in re.findall(r"RECT ([^;]+);", rects))
    return (float(size.group(1)), float(size.group(2))), pins, blocked


def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        fail(f"cannot read the units, die area or pins of {path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    ports = dict(re.findall(r"^\s*- (\S+) \+ NET \S+.*?\+ USE (\w+)", pins.group(1), re.M | re.S))
    layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)\s", text))
    return (x1 - x0, y1 - y0), ports, layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    size, pins, blocked = read_lef(args.lef, args.top)
    die, ports, layers = read_def(args.def_file)
    print(f"{TAG}: {args.lef}: {size[0]} x {size[1]} um, {len(pins)} pins, obstructions on {', '.join(sorted(blocked))}")
    failures = []

    # Check the outline and the pin list against the layout
    if any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        failures.append(f"size {size[0]} x {size[1]} um, the die is {die[0]} x {die[1]} um")
    for name in sorted(set(ports) ^ set(pins)):
        failures.append(f"{name} is {'missing from the abstract' if name in ports else 'not a port of the layout'}")

    # Check that every signal pin lies on the south edge, and that the supply pins are the ring alone
    signal = supply = 0
    for name, (use, shapes) in sorted(pins.items()):
        for layer, (x0, y0, x1, y1) in shapes:
            if use in ("POWER", "GROUND"):
                supply += 1
                along = max(x1 - x0, y1 - y0) / (die[0] if x1 - x0 > y1 - y0 else die[1])
                if layer not in SUPPLY_LAYERS or along < RING_SHARE:
                    failures.append(f"{name} has a {layer} shape {x0} {y0} {x1} {y1} that is no side of the ring")
            else:
                signal += 1
                if y0 != 0 or x0 < 0 or x1 > die[0] or y1 > die[1]:
                    failures.append(f"{name} has a {layer} shape {x0} {y0} {x1} {y1} off the south edge")
    if {use for use, _ in pins.values() if use in ("POWER", "GROUND")} != {"POWER", "GROUND"}:
        failures.append("the abstract lacks a power or a ground pin")

    # Check that each layer the layout uses is blocked over the whole die
    for layer in sorted(layers):
        if not any(x0 <= 0 and y0 <= 0 and x1 >= die[0] and y1 >= die[1] for x0, y0, x1, y1 in blocked.get(layer, [])):
            failures.append(f"{layer} is used by the layout but not blocked over the die")

    for failure in failures[:20]:
        print(f"{TAG}: FAIL {failure}")
    if failures:
        fail(f"{args.lef} fails {len(failures)} of its checks")
    print(f"{TAG}: {signal} signal shapes on the south edge, {supply} ring shapes on {' and '.join(sorted(SUPPLY_LAYERS))}, "
          f"die blocked on {', '.join(sorted(layers))}")


if __name__ == "__main__":
    main()
