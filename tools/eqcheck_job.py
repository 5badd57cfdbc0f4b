#!/usr/bin/env python3
"""Write an eqcheck job: the RTL reference, a netlist copy and the job file, in one folder."""

import argparse
import os
import re
import shutil
import subprocess
import sys

CLOCKS = ["core_clk", "fe_clk", "apb_pclk"]
SCAN_OUTPUTS = "scan_out"


def say(text):
    print(f"eqcheck_job: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--stages", default="")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--scan", action="store_true", help="the netlist has stitched scan chains")
    parser.add_argument("--budget", type=int, default=3600)
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its working folder
    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)

    # Reference from the RTL; scan outputs are left off it when the netlist has chains
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
               "--findings", os.path.join(inputs, "findings.txt")]
    for lib in args.libs:
        command += ["--lib", lib]
    if args.scan:
        command += ["--remove-port", SCAN_OUTPUTS]
    command += args.sources
    say("writing the reference")
    subprocess.run(command, check=True)

    # Netlist copy, scan outputs cut off alike
    netlist = os.path.join(inputs, "net.v")
    text = open(args.netlist).read()
    if args.scan:
        text = re.sub(rf"\boutput \[9:0\] {SCAN_OUTPUTS};", f"wire [9:0] {SCAN_OUTPUTS};", text)
        text = re.sub(rf",\s*{SCAN_OUTPUTS}\)", ")", text, count=1)
    open(netlist, "w").write(text)

    findings = open(os.path.join(inputs, "findings.txt")).read() if os.path.exists(os.path.join(inputs, "findings.txt")) else ""
    golden_x = "dont_care" if re.search(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M) else "free"
    constants = "{scan_en: 0, test_mode: 0}"
    boxes = reference + ".boxes"
    job = [
        "input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']" if os.path.exists(boxes)
        else "input_paths:\n  - 'in/ref.v'\n  - 'in/net.v'",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: [{', '.join(repr(lib) for lib in args.libs)}]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: [{', '.join(CLOCKS)}]",
        "control_rule: off",
        f"constants: {constants}",
        f"budget_wall_s: {args.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if args.stages:
        stages = os.path.join(inputs, "stages")
        if os.path.isdir(stages):
            shutil.rmtree(stages)
        shutil.copytree(args.stages, stages)
        job.append("hints: ['in/stages']")
    with open(os.path.join(folder, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")
    say(f"wrote {folder}/job.yaml; run 'eqcheck --config job.yaml' in {folder}")


if __name__ == "__main__":
    main()
