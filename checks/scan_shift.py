#!/usr/bin/env python3
"""Scan shift simulation of a layout netlist through every chain."""

import argparse
import os
import re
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
            fail(f"cannot run {command[0]}: {error}")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            fail(f"{command[0]} ran past {timeout} s, see {log}")
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in [args.netlist, *args.models]:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    lengths = read_chains(args.chains)
    print(f"scan: {args.chains}: " + ", ".join(f"chain {i} {lengths[i]}" for i in range(CHAINS)))

    # Build the netlist with the kit's cell and SRAM models
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    testbench = Path(__file__).with_name("scan_shift_tb.sv")
    command = [args.verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "-DUNIT_DELAY=#0",
               "--top-module", "scan_shift_tb", "-Mdir", str(build / "obj"), "-o", "scan_shift_tb", "-j", "8",
               "--output-split", "20000", "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
               *args.models, args.netlist, str(testbench)]
    # Build again unless the last build read these very files, by path, size and time
    binary = build / "obj" / "scan_shift_tb"
    stamp = build / "inputs.txt"
    inputs = "".join(f"{path} {os.stat(path).st_size} {os.stat(path).st_mtime_ns}\n"
                     for path in [args.netlist, str(testbench), *args.models])
    if binary.exists() and stamp.exists() and stamp.read_text() == inputs:
        print(f"scan: {binary} was built from these files, so it is not built again")
    else:
        stamp.unlink(missing_ok=True)
        print(f"scan: building {args.netlist} in {build}")
        status, seconds = run(command, build / "build.log", args.timeout)
        if status or not binary.exists():
            fail(f"the build stopped with status {status}, see {build / 'build.log'}")
        stamp.write_text(inputs)
        print(f"scan: built in {seconds:.0f} s")

    # Shift from a random start state, so that nothing but the pattern can reach the outputs in time
    length_file = build / "lengths.txt"
    length_file.write_text(" ".join(str(lengths[i]) for i in range(CHAINS)) + "\n")
    command = [str(binary), "+verilator+rand+reset+2", "+verilator+seed+7", f"+lengths={length_file}"]
    print("scan: shifting")
    status, seconds = run(command, build / "shift.log", args.timeout)
    lines = [line for line in (build / "shift.log").read_text().splitlines() if line.startswith("SCAN")]
    for line in lines:
        print(f"scan: {line[5:]}")
    if status or not lines or lines[-1] != "SCAN PASS" or any("FAIL" in line for line in lines):
        fail(f"shift simulation of {args.netlist} (status {status}, {seconds:.0f} s), see {build / 'shift.log'}")
    print(f"scan: all {CHAINS} chains shift at their lengths in {args.netlist} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
