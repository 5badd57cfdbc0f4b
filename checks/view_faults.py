#!/usr/bin/env python3
"""Bad copies of the hand-off views, for the checks' own fault runs."""

import argparse
import re
import sys
from pathlib import Path


def fault(message):
    sys.exit(f"view_faults: {message}")


# Move one pin of a copy of the abstract from the south edge to the north edge
def pin_north(source, target, pin):
    text = Path(source).read_text()
    height = float(re.search(r"^\s+SIZE \S+ BY (\S+) ;", text, re.M).group(1))
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}$", text, re.M | re.S)
    if not block:
        fault(f"{source} has no pin {pin}")

    def move(match):
        x0, y0, x1, y1 = map(float, match.group(1).split())
        return f"RECT  {x0:g} {height - (y1 - y0):g} {x1:g} {height:g} ;"

    moved, count = re.subn(r"RECT\s+([^;]+);", move, block.group(0))
    text = text[:block.start()] + moved + text[block.end():]
    Path(target).write_text(text)
    print(f"view_faults: {target}: {count} shapes of {pin} moved to the north edge")


# Lower one input's setup tables in a copy of a timing view
def setup_lowered(source, target, pin, ns):
    text = Path(source).read_text()
    block = re.search(rf'^    pin\("{re.escape(pin)}"\) {{\n.*?^    }}$', text, re.M | re.S)
    setup = block and re.search(r"timing_type : setup_rising;\n(.*?)^      }$", block.group(0), re.M | re.S)
    if not setup:
        fault(f"{source} has no setup arc on {pin}")

    def lower(match):
        return "values(" + re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) - ns:.5f}", match.group(1)) + ");"

    lowered = re.sub(r"values\((.*?)\);", lower, setup.group(0), flags=re.S)
    start = block.start() + setup.start()
    text = text[:start] + lowered + text[start + len(setup.group(0)):]
    Path(target).write_text(text)
    print(f"view_faults: {target}: setup of {pin} lowered by {ns} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["pin-north", "setup-lowered"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("pin")
    parser.add_argument("--ns", type=float, default=0.3)
    args = parser.parse_args()
    if args.fault == "pin-north":
        pin_north(args.source, args.target, args.pin)
    else:
        setup_lowered(args.source, args.target, args.pin, args.ns)


if __name__ == "__main__":
    main()
