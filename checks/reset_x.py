#!/usr/bin/env python3
"""Four-state reset simulation: no output may be unknown once the resets have acted."""

import argparse
import os
import re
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
    parser.add_argument("--unjudged", action="append", default=[], metavar="OUTPUT",
                        help="an output whose unknown samples are reported but do not fail the run")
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

    # Read the testbench's line for each output and its verdict
    lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("RESETX ")]
    outputs = {}
    for line in lines:
        match = re.match(r"RESETX (FAIL )?(\S+) (known|unknown) in ", line)
        if match:
            outputs[match.group(2)] = not match.group(1)
    for name in args.unjudged:
        if name not in outputs:
            fail(f"{args.label}: the testbench reports no output {name}")
    unknown = [name for name, known in outputs.items() if not known]
    judged = [name for name in unknown if name not in args.unjudged]
    verdict = f"RESETX FAIL {len(unknown)} outputs unknown after reset" if unknown else "RESETX PASS"

    # Report an unjudged output's unknowns, and the testbench's verdict only where a judged output fails
    for line in lines:
        match = re.match(r"RESETX FAIL (\S+) (unknown in .*)", line)
        if match and match.group(1) in args.unjudged:
            print(f"reset: {match.group(1)} {match.group(2)}, not judged")
        elif line != verdict or judged or not unknown:
            print(f"reset: {line[7:]}")
    others = [line for line in lines[:-1] if " FAIL " in f" {line} " and not re.match(r"RESETX FAIL \S+ unknown in ", line)]
    if status or not outputs or lines[-1] != verdict or judged or others:
        fail(f"{args.label}: status {status} after {seconds:.0f} s, see {log}")
    if unknown:
        print(f"reset: {args.label}: every judged output known after each reset, {', '.join(unknown)} not judged ({seconds:.0f} s)")
    else:
        print(f"reset: {args.label}: every output known after each reset ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
