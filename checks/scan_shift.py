#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist through every chain."""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

CHAINS = 10
CHAIN_LINE = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$")


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    lengths = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        match = CHAIN_LINE.match(line.strip())
        if not match:
            fail(f"cannot parse line of {path}: {line!r}")
        lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            fail(f"cannot run the simulator ({command[0]}): {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            fail(f"the simulation ran past {timeout} s, see {log}")
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    simulator = shlex.split(args.simulator)
    if not simulator:
        fail("no simulator command given")
    for path in [args.netlist, *args.models]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    lengths = read_chains(args.chains)
    print(f"scan: {args.chains}: " + ", ".join(f"chain {i} {lengths[i]}" for i in range(CHAINS)))

    # Write the lengths and the file list
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    testbench = Path(__file__).with_name("scan_shift_tb.sv")
    length_file = build / "lengths.txt"
    length_file.write_text(" ".join(str(lengths[i]) for i in range(CHAINS)) + "\n")
    file_list = build / "files.f"
    file_list.write_text("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY=#0", *args.models, args.netlist, str(testbench)]) + "\n")

    # Shift in four states, so that every flop starts unknown and only a shifted bit can match
    command = [*simulator, "-f", str(file_list), "--top", "scan_shift_tb", "--timescale", "1ns/1ps",
               f"+lengths={length_file}"]
    log = build / "shift.log"
    print(f"scan: simulating {args.netlist} in four states, log in {log}")
    status, seconds = run(command, log, args.timeout)
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("SCAN")]
    for line in lines:
        print(f"scan: {line[5:]}")
    if status or not lines or lines[-1] != "SCAN PASS" or any("FAIL" in line for line in lines):
        fail(f"shift simulation of {args.netlist} (status {status}, {seconds:.0f} s), see {log}")
    print(f"scan: all {CHAINS} chains shift at their lengths in {args.netlist} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
