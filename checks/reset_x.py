#!/usr/bin/env python3
"""Four-state reset simulation: no output may be unknown once the resets have acted."""

import argparse
import os
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"reset: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--build", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    for source in args.sources:
        if not source.startswith("-") and not os.path.isfile(source):
            fail(f"missing {source}")

    # Write the file list and run
    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    testbench = Path(__file__).with_name("reset_x_tb.sv")
    file_list = build / "files.f"
    file_list.write_text("\n".join([*args.sources, str(testbench)]) + "\n")
    command = [*shlex.split(args.simulator), "-f", str(file_list), "--top", "reset_x_tb", "--timescale", "1ns/1ps"]
    log = build / "sim.log"
    print(f"reset: simulating the {args.label} in four states, log in {log}")
    start = time.time()
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            fail(f"cannot run the simulator: {error}")
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            fail(f"the simulation ran past {args.timeout} s, see {log}")
    seconds = time.time() - start

    # Read the testbench's own lines
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("RESETX ")]
    for line in lines:
        print(f"reset: {line[7:]}")
    if status or not lines or lines[-1] != "RESETX PASS" or any(" FAIL " in f" {line} " for line in lines):
        fail(f"{args.label}: status {status} after {seconds:.0f} s, see {log}")
    print(f"reset: {args.label}: every output known after each reset ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
