#!/usr/bin/env python3
"""Starting and final utilization, and each clock's skew and insertion delay, against the flow's bounds."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

from settings import read_settings, setting

TAG = "clocks"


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


# One row per register clock pin: clock, tree root (port or gate output), pin, latest arrival
def read_arrivals(path):
    clocks = defaultdict(lambda: defaultdict(list))
    try:
        with open(path) as file:
            reader = csv.DictReader(file, delimiter="\t")
            if reader.fieldnames != ["clock", "root", "pin", "latency_ns"]:
                fail(f"{path} does not have the columns clock, root, pin, latency_ns")
            for row in reader:
                clocks[row["clock"]][row["root"]].append((float(row["latency_ns"]), row["pin"]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except (TypeError, ValueError):
        fail(f"cannot parse a row of {path}")
    if not clocks:
        fail(f"{path} lists no register clock pins")
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan-log", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "fe_clk", "apb_pclk"])
    args = parser.parse_args()

    settings = read_settings(args.settings, TAG)
    target = setting(settings, "floorplan(utilization_pct)", args.settings, TAG)
    tolerance = setting(settings, "floorplan(utilization_tolerance_pct)", args.settings, TAG)
    skew_bound = setting(settings, "clock(skew_ns)", args.settings, TAG)
    latency_bound = setting(settings, "clock(latency_ns)", args.settings, TAG)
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

    if misses:
        fail(", ".join(misses))
    print(f"{TAG}: PASS")


if __name__ == "__main__":
    main()
