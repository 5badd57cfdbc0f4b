#!/usr/bin/env python3
"""Routed slack estimate against sign-off's extracted slack, endpoint by endpoint."""

import argparse
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"correlation: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def clean(name):
    return name.replace("\\", "")


def read_estimate(path):
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != ["endpoint", "slack_ns"]:
        fail(f"{path} does not start with the header endpoint, slack_ns")
    slacks = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            slacks[clean(fields[0])] = float(fields[1])
        except (IndexError, ValueError):
            fail(f"cannot parse line of {path}: {line!r}")
    return slacks


# Sign-off's timer writes one row per endpoint: slack, side, check, port flag, slack in ns, pin, startpoint
def read_signoff(path):
    slacks = {}
    for line in read_lines(path):
        if not line.startswith("slack\tmax\t"):
            continue
        fields = line.split("\t")
        try:
            pin = clean(fields[5])
            slack = float(fields[4])
        except (IndexError, ValueError):
            fail(f"cannot parse line of {path}: {line!r}")
        slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        fail(f"{path} holds no setup slack rows")
    return slacks


def revision():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        # Leave out runs/, where the checks write their own records and sign-off its table
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".", ":!runs"],
                               capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"
    return f"{commit}{' with uncommitted changes' if dirty else ''}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="the route stage's endpoint slacks")
    parser.add_argument("--signoff", required=True, help="sign-off's timer rows of the main mode's slow corner")
    parser.add_argument("--limit", type=float, required=True, help="largest difference per endpoint, ns")
    parser.add_argument("--endpoints", type=int, default=500)
    parser.add_argument("--record")
    parser.add_argument("--table")
    args = parser.parse_args()

    estimate = read_estimate(args.estimate)
    signoff = read_signoff(args.signoff)
    print(f"correlation: {len(estimate)} endpoints from {args.estimate}")
    print(f"correlation: {len(signoff)} setup endpoints from {args.signoff}")
    if len(estimate) < args.endpoints:
        fail(f"the flow lists {len(estimate)} endpoints, fewer than {args.endpoints}")

    # Compare the flow's worst endpoints, each with its sign-off slack
    worst = sorted(estimate, key=estimate.get)[:args.endpoints]
    missing = [pin for pin in worst if pin not in signoff]
    if missing:
        fail(f"{len(missing)} of the flow's endpoints are not in sign-off's rows, first {missing[0]}")
    rows = [(pin, estimate[pin], signoff[pin], estimate[pin] - signoff[pin]) for pin in worst]
    rows.sort(key=lambda row: -abs(row[3]))
    misses = [row for row in rows if abs(row[3]) > args.limit]
    largest = abs(rows[0][3])
    mean = sum(abs(row[3]) for row in rows) / len(rows)
    bias = sum(row[3] for row in rows) / len(rows)

    # Sign-off's own worst endpoints that the flow's list leaves out
    signoff_worst = sorted(signoff, key=signoff.get)[:args.endpoints]
    overlap = len(set(signoff_worst) & set(worst))
    print(f"correlation: {overlap} of sign-off's {args.endpoints} worst endpoints are among the flow's {args.endpoints}")

    print(f"correlation: {len(rows)} endpoints compared, limit {args.limit:.3f} ns")
    print(f"correlation: largest difference {largest:.3f} ns, mean {mean:.3f} ns, mean estimate minus sign-off {bias:+.3f} ns")
    print(f"correlation: {'estimate':>9} {'sign-off':>9} {'diff':>7}  endpoint")
    for pin, flow_slack, signoff_slack, difference in rows[:10]:
        print(f"correlation: {flow_slack:9.3f} {signoff_slack:9.3f} {difference:+7.3f}  {pin}")

    if args.table:
        with open(args.table, "w") as table:
            table.write("endpoint,estimate_ns,signoff_ns,difference_ns\n")
            for row in sorted(rows, key=lambda row: row[1]):
                table.write(f"{row[0]},{row[1]:.4f},{row[2]:.4f},{row[3]:+.4f}\n")
        print(f"correlation: every compared endpoint in {args.table}")

    if args.record:
        write_record(args, rows, misses, largest, mean, bias, overlap)
        print(f"correlation: record in {args.record}")

    if misses:
        fail(f"{len(misses)} of {len(rows)} endpoints differ by more than {args.limit:.3f} ns")
    print(f"correlation: PASS, every one of the {len(rows)} endpoints within {args.limit:.3f} ns")


def write_record(args, rows, misses, largest, mean, bias, overlap):
    title = "Routed slack estimate against sign-off"
    lines = [title, "=" * len(title), "",
             f"The route stage's slack estimate at ss_100C_1v60 ({args.estimate}) was compared with sign-off's "
             f"extracted setup slack in the func mode ({args.signoff}), on the flow's {len(rows)} worst endpoints. "
             "The estimate uses the per-layer RC that the kit setup takes from the extraction rules. "
             f"The check ran on commit {revision()}.",
             "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Figure", "     - Value",
             "   * - Endpoints compared", f"     - {len(rows)}",
             "   * - Limit per endpoint", f"     - {args.limit:.3f} ns",
             "   * - Largest difference", f"     - {largest:.3f} ns",
             "   * - Mean difference", f"     - {mean:.3f} ns",
             "   * - Mean of estimate minus sign-off", f"     - {bias:+.3f} ns",
             "   * - Endpoints over the limit", f"     - {len(misses)}",
             f"   * - Sign-off's {args.endpoints} worst also in the flow's list", f"     - {overlap}",
             "", "The ten largest differences:", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - Endpoint", "     - Estimate (ns)", "     - Sign-off (ns)", "     - Difference (ns)"]
    for pin, flow_slack, signoff_slack, difference in rows[:10]:
        lines += [f"   * - ``{pin}``", f"     - {flow_slack:.3f}", f"     - {signoff_slack:.3f}", f"     - {difference:+.3f}"]
    lines += ["", f"Result: {'FAIL' if misses else 'PASS'}."]

    # Keep the record's later sections, which the check does not write
    record = Path(args.record)
    kept = []
    if record.exists():
        old = record.read_text().splitlines()
        for index in range(1, len(old) - 1):
            if old[index] and set(old[index + 1]) == {"-"} and len(old[index + 1]) == len(old[index]):
                kept = [""] + old[index:]
                break
    record.write_text("\n".join(lines + kept) + "\n")


if __name__ == "__main__":
    main()
