#!/usr/bin/env python3
"""Write an eqcheck job: the RTL reference, a netlist copy and the job file, in one folder."""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys

CLOCKS = ["core_clk", "fe_clk", "apb_pclk"]
SCAN_OUTPUTS = "scan_out"


def say(text):
    print(f"eqcheck_job: {text}", flush=True)


def merge_gate_copies(text, top, suffix):
    """Remove each copy of a clock gate and drive its GCLK net from the original's."""
    instance = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+\s|\S+)\s*\((.*?)\);\n", re.S | re.M)
    gates = {}
    for match in instance.finditer(text):
        if ".GCLK(" not in match.group(3):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        gates[match.group(2).strip().lstrip("\\")] = (match.span(), pins["GCLK"])
    copy_name = re.compile(rf"(.+?){suffix}")
    cuts = []
    assigns = []
    for name in sorted(gates):
        found = copy_name.fullmatch(name)
        if not found:
            continue
        original = found.group(1)
        if original not in gates:
            sys.exit(f"eqcheck_job: the clock gate copy {name} has no original {original}")
        span, net = gates[name]
        cuts.append(span)
        assigns.append(f"  assign {net} = {gates[original][1]} ;\n")
    for start, end in sorted(cuts, reverse=True):
        text = text[:start] + text[end:]
    head = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    end = text.index("\nendmodule", head.start())
    return text[:end] + "\n" + "".join(assigns) + text[end + 1:], len(cuts)


def rename_registers(text, table, synth_netlist):
    """Give each spare flop that holds an RTL register the name that synthesis gives that register."""
    if not synth_netlist:
        sys.exit("eqcheck_job: --registers needs --synth-netlist")
    synthesized = open(synth_netlist).read()
    with open(table, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows:
        sys.exit(f"eqcheck_job: {table} lists no register")
    for row in rows:
        spare, register = row["instance"], row["register"]
        names = re.findall(rf"^\s*\w+\s+\\({re.escape(register)}\$\S+)\s", synthesized, re.M)
        if len(names) != 1:
            sys.exit(f"eqcheck_job: synthesis names {len(names)} registers {register}")
        declaration = re.compile(rf"^(\s*\w+\s+){re.escape(spare)}(\s*\()", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}\\{names[0]} {match.group(2)}", text)
        if count != 1:
            sys.exit(f"eqcheck_job: the netlist holds {count} instances {spare}")
        say(f"{spare} holds {register}, renamed {names[0]}")
    return text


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
    parser.add_argument("--threads", type=int, default=0)
    parser.add_argument("--registers", default="",
                        help="a CSV of spare flops (instance) that hold RTL registers (register), renamed as synthesis names them")
    parser.add_argument("--synth-netlist", default="", help="the synthesized netlist, which gives the names for --registers")
    parser.add_argument("--gate-copies", default="",
                        help="the ending that a copy of a clock gate adds to its original's name, as a regular expression")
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
    if args.registers:
        text = rename_registers(text, args.registers, args.synth_netlist)
    if args.scan:
        text = re.sub(rf"\boutput \[9:0\] {SCAN_OUTPUTS};", f"wire [9:0] {SCAN_OUTPUTS};", text)
        text = re.sub(rf",\s*{SCAN_OUTPUTS}\)", ")", text, count=1)
    open(netlist, "w").write(text)

    # Merge copies of clock gates into their originals for the main job, since the checker pairs no copy with an RTL gate
    candidate = "in/net.v"
    if args.gate_copies:
        merged, copies = merge_gate_copies(text, args.top, args.gate_copies)
        open(os.path.join(inputs, "merged.v"), "w").write(merged)
        candidate = "in/merged.v"
        say(f"merged {copies} clock gate copies into their originals in in/merged.v")

    findings = open(os.path.join(inputs, "findings.txt")).read() if os.path.exists(os.path.join(inputs, "findings.txt")) else ""
    golden_x = "dont_care" if re.search(r"^(x|undriven|full_case|parallel_case)\b", findings, re.M) else "free"
    constants = "{scan_en: 0, test_mode: 0}"
    boxes = reference + ".boxes"
    job = [
        f"input_paths:\n  - ['in/ref.v', 'in/ref.v.boxes']\n  - ['{candidate}', 'in/ref.v.boxes']" if os.path.exists(boxes)
        else f"input_paths:\n  - 'in/ref.v'\n  - '{candidate}'",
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
    if args.threads:
        job.append(f"threads: {args.threads}")
    with open(os.path.join(folder, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")
    say(f"wrote {folder}/job.yaml; run 'eqcheck --config job.yaml' in {folder}")

    # Compare the merged netlist, as the golden, with the netlist itself in a second job
    if args.gate_copies:
        copies_job = [
            "input_paths:\n  - ['in/merged.v', 'in/ref.v.boxes']\n  - ['in/net.v', 'in/ref.v.boxes']" if os.path.exists(boxes)
            else "input_paths:\n  - 'in/merged.v'\n  - 'in/net.v'",
            f"verilog_design1_top: '{args.top}'",
            f"verilog_design2_top: '{args.top}'",
            f"liberty_files: [{', '.join(repr(lib) for lib in args.libs)}]",
            "mode: replace",
            f"clock: [{', '.join(CLOCKS)}]",
            "control_rule: off",
            f"constants: {constants}",
            f"budget_wall_s: {args.budget}",
            "report_json: copies_report.json",
            "log_file: copies.log",
        ]
        if args.threads:
            copies_job.append(f"threads: {args.threads}")
        with open(os.path.join(folder, "copies.yaml"), "w") as file:
            file.write("\n".join(copies_job) + "\n")
        say(f"wrote {folder}/copies.yaml; run 'eqcheck --config copies.yaml' in {folder} as well")


if __name__ == "__main__":
    main()
