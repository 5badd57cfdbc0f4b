#!/usr/bin/env python3
"""Bad inputs for the project's own checks, each written from a good one."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"check_faults: {what}: expected one {old!r}, found {text.count(old)}")
    return text.replace(old, new)


# Lengthen one chain by a flop in a copy of the chain list
def chain_length(source, target):
    lines = Path(source).read_text().splitlines()
    lines[3] = re.sub(r" flops (\d+) ", lambda match: f" flops {int(match.group(1)) + 1} ", lines[3], count=1)
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"check_faults: {target}: {lines[3]}")


# Swap the scan inputs of two scan flops in a copy of the netlist
def scan_swap(source, target):
    text = Path(source).read_text()
    flops = list(re.finditer(r"sky130_fd_sc_hd__sdf\w+ (\S+)\s+\([^;]*?\.SCD\((.*?)\)", text))
    first = flops[len(flops) // 3]
    second = next(flop for flop in flops[len(flops) // 3 + 1:] if flop.group(2) != first.group(2))

    # Replace the later net first, so that the earlier one keeps its offsets
    text = text[:second.start(2)] + first.group(2) + text[second.end(2):]
    text = text[:first.start(2)] + second.group(2) + text[first.end(2):]
    Path(target).write_text(text)
    print(f"check_faults: {target}: SCD of {first.group(1)} ({first.group(2)}) and {second.group(1)} ({second.group(2)}) swapped")


# Take the reset off the finger valid flag in a copy of the RTL
def reset_removed(source, target):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target)
    ranker = Path(target) / "srch_ranker.sv"
    text = replace_once(ranker.read_text(), "      fgr_valid <= 1'b0;\n      records_done <= 1'b0;\n",
                        "      records_done <= 1'b0;\n", "ranker reset")
    ranker.write_text(text)
    print(f"check_faults: {ranker}: fgr_valid has no reset value")


# Make every estimated endpoint 2 ns more optimistic
def estimate_shift(source, target):
    lines = Path(source).read_text().splitlines()
    rows = [line.split("\t") for line in lines[1:]]
    lines[1:] = [f"{name}\t{float(slack) + 2.0:.4f}" for name, slack in rows]
    Path(target).write_text("\n".join(lines) + "\n")
    print(f"check_faults: {target}: {len(rows)} endpoints estimated 2 ns higher")


# Copy the stage reports with the clock tree's setup WNS 2 ns better
def stage_wns(source, target):
    Path(target).mkdir(parents=True, exist_ok=True)
    for name in ("place_worst_paths.txt", "cts_summary.txt", "groute_summary.txt"):
        shutil.copy(Path(source) / name, Path(target) / name)
    summary = Path(target) / "cts_summary.txt"
    text = re.sub(r"^(cts ss_100C_1v60: setup WNS )(-?\d+\.\d+)",
                  lambda match: f"{match.group(1)}{float(match.group(2)) + 2.0:.3f}", summary.read_text(), flags=re.MULTILINE)
    summary.write_text(text)
    print(f"check_faults: {summary}: setup WNS raised by 2 ns")


# Copy the floorplan log with a starting utilization of 48%
def utilization(source, target):
    text = re.sub(r"starting utilization \d+\.\d+%", "starting utilization 48.00%", Path(source).read_text())
    Path(target).write_text(text)
    print(f"check_faults: {target}: starting utilization 48.00%")


# Clear one core flop from the front-end reset synchronizer in a copy of the netlist
def reset_cross(source, target):
    text = Path(source).read_text()
    synchronizer = re.search(r"\\u_fe_reset\.stage2\S*\s+\([^;]*?\.Q\((.*?)\)", text)
    if not synchronizer:
        sys.exit(f"check_faults: {source}: no flop u_fe_reset.stage2")
    flops = [match for match in re.finditer(r"sky130_fd_sc_hd__df\w+ (\S+)\s+\([^;]*\);", text)
             if ".CLK(core_clk)" in match.group(0) and ".RESET_B(" in match.group(0)]
    if not flops:
        sys.exit(f"check_faults: {source}: no flop with a RESET_B clocked by core_clk")
    flop = flops[len(flops) // 2]
    old = re.search(r"\.RESET_B\((.*?)\)", flop.group(0)).group(1)
    body = flop.group(0).replace(f".RESET_B({old})", f".RESET_B({synchronizer.group(1)})")
    Path(target).write_text(text[:flop.start()] + body + text[flop.end():])
    print(f"check_faults: {target}: RESET_B of {flop.group(1)} moved from {old.strip()} to {synchronizer.group(1).strip()}")


# Slow one leaf of the core reset tree in a copy of the extracted parasitics
def reset_net_slow(source, target):
    text = Path(source).read_text()
    flop = re.search(r"^\*(\d+) u_sample_fifo\\\.read_gray\\\[0\\\]\\\$\S+$", text, re.MULTILINE)
    if not flop:
        sys.exit(f"check_faults: {source}: no flop u_sample_fifo.read_gray[0] in the name map")
    net = re.search(r"^\*D_NET (\S+) [^\n]*\n\*CONN\n(?:(?!\*END).*\n)*?\*I \*" + flop.group(1) + r":RESET_B .*\n(?:.*\n)*?\*END",
                    text, re.MULTILINE)
    if not net:
        sys.exit(f"check_faults: {source}: no net reaches RESET_B of u_sample_fifo.read_gray[0]")
    body = re.sub(r"^(\d+ \S+ \S+ )(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) * 1e5:g}",
                  net.group(0).split("*RES\n", 1)[1], flags=re.MULTILINE)
    slowed = net.group(0).split("*RES\n", 1)[0] + "*RES\n" + body
    Path(target).write_text(text[:net.start()] + slowed + text[net.end():])
    print(f"check_faults: {target}: resistance of net {net.group(1)} to RESET_B of u_sample_fifo.read_gray[0] raised 100,000 times")


# Slow the APB reset notice's crossing into its core synchronizer in a copy of the extracted parasitics
def notice_route_slow(source, target):
    text = Path(source).read_text()
    flop = re.search(r"^\*(\d+) u_apb_bridge\\\.u_notice_apb_reset\\\.u_sync_notice\\\.meta\\\$\S+$", text, re.MULTILINE)
    if not flop:
        sys.exit(f"check_faults: {source}: no flop u_apb_bridge.u_notice_apb_reset.u_sync_notice.meta in the name map")
    net = re.search(r"^\*D_NET (\S+) [^\n]*\n\*CONN\n(?:(?!\*END).*\n)*?\*I \*" + flop.group(1) + r":D .*\n(?:.*\n)*?\*END",
                    text, re.MULTILINE)
    if not net:
        sys.exit(f"check_faults: {source}: no net reaches D of u_apb_bridge.u_notice_apb_reset.u_sync_notice.meta")
    head, body = net.group(0).split("*RES\n", 1)
    body = re.sub(r"^(\d+ \S+ \S+ )(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) * 1e5:g}", body, flags=re.MULTILINE)
    Path(target).write_text(text[:net.start()] + head + "*RES\n" + body + text[net.end():])
    print(f"check_faults: {target}: resistance of net {net.group(1)} to D of u_apb_bridge.u_notice_apb_reset.u_sync_notice.meta "
          "raised 100,000 times")


# Add a sample buffer flop to a copy of the netlist whose output drives nothing
def dead_register(source, target):
    text = Path(source).read_text()
    source_flop = re.search(r"\\u_sample_buf\.write_word\[0\]\S*\s+\([^;]*?\.Q\((.*?)\)", text)
    if not source_flop:
        sys.exit(f"check_faults: {source}: no flop u_sample_buf.write_word[0]")
    net = source_flop.group(1).strip()
    flop = ("  wire \\u_sample_buf.written_end[0] ;\n"
            "  sky130_fd_sc_hd__dfrtp_1 \\u_sample_buf.written_end[0]$_DFF_PP0_  (\n"
            f"    .CLK(core_clk),\n    .D({net}),\n    .Q(\\u_sample_buf.written_end[0] ),\n    .RESET_B(core_rst_n)\n  );\n")
    text = replace_once(text, "endmodule", flop + "endmodule", "netlist end")
    Path(target).write_text(text)
    print(f"check_faults: {target}: u_sample_buf.written_end[0] added, loaded from {net} and read by nothing")


# Put an AND gate in place of the core clock's root buffer in a copy of the routed layout
def clock_and(source, target):
    text = Path(source).read_text()
    nets = text.index("\nNETS ")
    root = re.compile(r"^    - core_clk \( PIN core_clk \)[^;]*?\( (\S+) A \)", re.MULTILINE).search(text, nets)
    if not root:
        sys.exit(f"check_faults: {source}: no cell on the core_clk port's net")
    component = re.compile(rf"^    - {re.escape(root.group(1))} (sky130_fd_sc_hd__\w+) ", re.MULTILINE).search(text)
    if not component or component.start() > nets:
        sys.exit(f"check_faults: {source}: no component {root.group(1)}")
    text = text[:component.start(1)] + "sky130_fd_sc_hd__and2_4" + text[component.end(1):]
    Path(target).write_text(text)
    print(f"check_faults: {target}: {root.group(1)} turned from {component.group(1)} into sky130_fd_sc_hd__and2_4")


# Write a bound on the core clock's tree cells one below their count
def tree_cell_bound(source, target):
    lines = Path(source).read_text().splitlines()
    count = sum(1 for line in lines[1:] if line.split("\t")[0] == "core_clk" and line.split("\t")[3] == "tree")
    if not count:
        sys.exit(f"check_faults: {source}: no tree cells of core_clk")
    Path(target).write_text(f"set clock(tree_cells) {count - 1}\n")
    print(f"check_faults: {target}: {count - 1} core_clk tree cells allowed, {count} counted")


FAULTS = {"chain-length": chain_length, "scan-swap": scan_swap, "reset-removed": reset_removed,
          "estimate-shift": estimate_shift, "stage-wns": stage_wns, "utilization": utilization,
          "reset-cross": reset_cross, "reset-net-slow": reset_net_slow, "notice-route-slow": notice_route_slow,
          "dead-register": dead_register, "clock-and": clock_and, "tree-cell-bound": tree_cell_bound}

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    FAULTS[args.fault](args.source, args.target)
