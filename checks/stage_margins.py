#!/usr/bin/env python3
"""Setup WNS of placement, clock tree and global route against sign-off's, within each stage's margin."""

import argparse
import json
import re
import sys
from pathlib import Path

from correlation import revision
from settings import read_settings, setting

TAG = "margins"
CORNER = "ss_100C_1v60"
STAGES = ["place", "cts", "groute"]


def fail(message):
    print(f"{TAG}: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Placement times ideal clocks at one corner and lists its ten worst paths, slack first
def placement_wns(reports):
    path = Path(reports) / "place_worst_paths.txt"
    slacks = []
    for line in read_text(path).splitlines():
        try:
            slacks.append(float(line.split()[0]))
        except (IndexError, ValueError):
            fail(f"cannot parse line of {path}: {line!r}")
    if not slacks:
        fail(f"{path} lists no paths")
    return min(slacks), path


# Later stages write one summary line for each corner
def summary_wns(reports, stage):
    path = Path(reports) / f"{stage}_summary.txt"
    pattern = re.compile(rf"^{stage} {CORNER}: setup WNS (-?\d+\.\d+) TNS")
    found = [float(match.group(1)) for match in map(pattern.match, read_text(path).splitlines()) if match]
    if len(found) != 1:
        fail(f"{path} has {len(found)} setup lines for {CORNER}, not one")
    return found[0], path


def signoff_wns(report):
    try:
        figures = json.loads(read_text(report))["figures"]
    except (ValueError, KeyError) as error:
        fail(f"cannot read the figures of {report}: {error}")
    for name in (f"setup_slack_func_{CORNER}_ns", "setup_slack_ns"):
        if isinstance(figures.get(name), (int, float)):
            return float(figures[name]), name
    fail(f"{report} has no setup slack figure for func at {CORNER}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--record")
    args = parser.parse_args()

    settings = read_settings(args.settings, TAG)
    final, figure = signoff_wns(args.signoff)
    print(f"{TAG}: sign-off setup WNS {final:+.3f} ns ({figure} in {args.signoff})")

    rows = []
    for stage in STAGES:
        wns, source = placement_wns(args.reports) if stage == "place" else summary_wns(args.reports, stage)
        margin = setting(settings, f"margin({stage})", args.settings, TAG)
        drop = wns - final
        passed = drop < margin
        rows.append((stage, wns, drop, margin, passed))
        print(f"{TAG}: {stage:<7} WNS {wns:+.3f} ns ({source}), drop to sign-off {drop:+.3f} ns, margin {margin:.3f} ns: "
              f"{'pass' if passed else 'FAIL'}")

    if args.record:
        write_record(args, final, figure, rows)
        print(f"{TAG}: record in {args.record}")
    failed = [row[0] for row in rows if not row[4]]
    if failed:
        fail(f"setup WNS fell by more than the margin after {', '.join(failed)}")
    print(f"{TAG}: PASS, every stage's drop within its margin")


def write_record(args, final, figure, rows):
    title = "Setup WNS by stage against sign-off"
    lines = [title, "=" * len(title), "",
             f"Setup WNS at {CORNER} of each stage of the flow (reports in {args.reports}) was compared with "
             f"sign-off's {figure} ({args.signoff}). The check ran on commit {revision()}. Placement times ideal clocks. The margins "
             f"and their reasons are in {args.settings}. A drop is the stage's WNS minus sign-off's, so a negative "
             "drop means that sign-off found more slack.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Stage", "     - WNS (ns)", "     - Drop to sign-off (ns)", "     - Margin (ns)", "     - Result"]
    for stage, wns, drop, margin, passed in rows:
        lines += [f"   * - {stage}", f"     - {wns:+.3f}", f"     - {drop:+.3f}", f"     - {margin:.3f}",
                  f"     - {'pass' if passed else 'FAIL'}"]
    lines += [f"   * - sign-off", f"     - {final:+.3f}", "     -", "     -", "     -"]
    Path(args.record).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
