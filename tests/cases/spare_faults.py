#!/usr/bin/env python3
"""Placed layouts with one spare fault each, for the spare check's failing cases."""

import argparse
import re
import sys
from pathlib import Path

GROUP = "spare_g05"
OTHER_GROUP = "spare_g06"
LANE_MIDDLE = "spare_g20"


def stop(text):
    sys.exit(f"spare_faults: {text}")


def span(text, section):
    start = re.search(rf"^{section} (\d+) ;\n", text, re.M)
    end = text.find(f"\nEND {section}", start.end() if start else 0)
    if not start or end < 0:
        stop(f"no {section} section")
    return start, end


def recount(text, section, change):
    start, _ = span(text, section)
    return text[:start.start(1)] + str(int(start.group(1)) + change) + text[start.end(1):]


def component(text, name):
    start, end = span(text, "COMPONENTS")
    found = re.compile(rf"^    - {re.escape(name)} \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+ ;$", re.M)
    found = found.search(text, start.end(), end)
    if not found:
        stop(f"no placed component {name}")
    return found


def move(text, name, dx, dy):
    found = component(text, name)
    x, y = int(found.group(1)) + dx, int(found.group(2)) + dy
    return text[:found.start(1)] + f"{x} {y}" + text[found.end(2):]


def connection(text, inst, pin):
    start, end = span(text, "NETS")
    where = text.find(f"( {inst} {pin} )", start.end(), end)
    if where < 0 or text.find(f"( {inst} {pin} )", where + 1, end) >= 0:
        stop(f"expected one net on {inst}/{pin}")
    return where


def net_of(text, inst, pin):
    where = connection(text, inst, pin)
    head = text.rfind("\n    - ", 0, where)
    return text[head + 7:].split(None, 1)[0]


def disconnect(text, inst, pin):
    where = connection(text, inst, pin)
    size = len(f"( {inst} {pin} )") + (text[where + len(f"( {inst} {pin} )")] == " ")
    return text[:where] + text[where + size:]


def connect(text, net, inst, pin):
    start, end = span(text, "NETS")
    head = re.compile(rf"^    - {re.escape(net)}[ \n]", re.M).search(text, start.end(), end)
    if not head:
        stop(f"no net {net}")
    return text[:head.end()] + f"( {inst} {pin} ) " + text[head.end():]


def rewire(text, inst, pin, net):
    old = net_of(text, inst, pin)
    print(f"spare_faults: {inst}/{pin} moved from {old} to {net}")
    return connect(disconnect(text, inst, pin), net, inst, pin)


def add_net(text, name, connections):
    _, end = span(text, "NETS")
    pins = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
    text = text[:end] + f"\n    - {name} {pins} + USE SIGNAL ;" + text[end:]
    return recount(text, "NETS", 1)


def port_net(text, port):
    start, end = span(text, "NETS")
    where = text.find(f"( PIN {port} )", start.end(), end)
    if where < 0:
        stop(f"no net on port {port}")
    return net_of(text, "PIN", port)


# Find a netlist gate with inputs A and B and output Y
def logic_gate(text):
    start, end = span(text, "COMPONENTS")
    found = re.compile(r"^    - (_\d+_) sky130_fd_sc_hd__nand2_1 ", re.M).search(text, start.end(), end)
    if not found:
        stop("no netlist nand2_1")
    return found.group(1)


def net_body(text, net):
    start, end = span(text, "NETS")
    found = re.compile(rf"^    - {re.escape(net)}[ \n]([^;]*);", re.M).search(text, start.end(), end)
    if not found:
        stop(f"no net {net}")
    return found.group(1)


# Put a spare flop between the first two flops of chain 0
def chain(text):
    spare = f"{GROUP}_ff0"
    net = port_net(text, "scan_in[0]")
    for _ in range(16):
        body = net_body(text, net)
        loads = re.findall(r"\( (\S+) SCD \)", body)
        drivers = re.findall(r"\( (\S+) Q \)", body)
        if loads and drivers:
            break
        if loads:
            net = net_of(text, loads[0], "Q")
        else:
            buffers = re.findall(r"\( (\S+) A \)", body)
            if not buffers:
                stop(f"chain 0 ends at {net}")
            net = net_of(text, buffers[0], "X")
    else:
        stop("no flop-to-flop link near the start of chain 0")
    text = disconnect(text, loads[0], "SCD")
    text = rewire(text, spare, "SCD", net)
    text = add_net(text, "scan_stitch_fault", [(spare, "Q"), (loads[0], "SCD")])
    print(f"spare_faults: {spare} stitched between {drivers[0]} and {loads[0]}")
    return text


# Rename a spare flop out of the spare pattern, so that it counts as a scan flop on no chain
def renamed(text):
    old, new = f"{GROUP}_ff0", "unstitched_ff0"
    text, count = re.subn(rf"(?<= ){re.escape(old)}(?= )", new, text)
    if count < 2:
        stop(f"{old} found {count} times")
    print(f"spare_faults: {old} renamed {new} at {count} places")
    return text


# Move a whole group into the channel 40 um south of a lower-row macro
def channel(text):
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start, end = span(text, "COMPONENTS")
    macro = re.compile(r"^    - (\S+) sky130_sram_\S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N ;$", re.M).search(text, start.end(), end)
    if not macro:
        stop("no macro in the lower row")
    names = re.findall(rf"^    - ({GROUP}_\S+) ", text[start.end():end], re.M)
    places = [component(text, name) for name in names]
    dx = int(macro.group(2)) + 100 * scale - min(int(place.group(1)) for place in places)
    dy = int(macro.group(3)) - 40 * scale - min(int(place.group(2)) for place in places)
    for name in names:
        text = move(text, name, dx, dy)
    print(f"spare_faults: {len(names)} cells of {GROUP} moved by ({dx / scale:.2f}, {dy / scale:.2f}) um, "
          f"below {macro.group(1)}")
    return text


# Move one spare cell 100 um east of its group
def spread(text):
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    print(f"spare_faults: {GROUP}_inv0 moved 100 um east")
    return move(text, f"{GROUP}_inv0", 100 * scale, 0)


# Remove the middle group of the lane band with its nets
def removed(text):
    text = disconnect(text, f"{LANE_MIDDLE}_gate0", "CLK")
    pattern = re.compile(rf"^    - {LANE_MIDDLE}_\S+ [^;]*;\n", re.M)
    for section in ("COMPONENTS", "NETS"):
        start, end = span(text, section)
        body, count = pattern.subn("", text[start.end():end + 1])
        if not count:
            stop(f"no {LANE_MIDDLE} entries in {section}")
        text = recount(text[:start.end()] + body + text[end + 1:], section, -count)
        print(f"spare_faults: {count} {section.lower()} of {LANE_MIDDLE} removed")
    return text


# Wire a spare inverter's output onto a netlist gate's output net
def output(text):
    net = net_of(text, logic_gate(text), "Y")
    print(f"spare_faults: {GROUP}_inv0/Y added to {net}")
    return connect(text, net, f"{GROUP}_inv0", "Y")


# Leave one input of a spare nand open
def floating(text):
    print(f"spare_faults: {GROUP}_nand1/B disconnected")
    return disconnect(text, f"{GROUP}_nand1", "B")


# Move a spare mux select onto a netlist gate's output net
def input_on_logic(text):
    return rewire(text, f"{GROUP}_mux0", "S", net_of(text, logic_gate(text), "Y"))


# Move a netlist gate's input onto a spare low tie
def tie(text):
    return rewire(text, logic_gate(text), "A", net_of(text, f"{GROUP}_tie1", "LO"))


# Move a spare gate's clock onto the APB clock port
def gate_clock(text):
    return rewire(text, f"{GROUP}_gate0", "CLK", port_net(text, "apb_pclk"))


# Move a spare flop's clock past its gate onto the core clock port
def flop_clock(text):
    return rewire(text, f"{GROUP}_ff1", "CLK", port_net(text, "core_clk"))


# Move a flop of the next group onto this group's spare gate
def gate_output(text):
    return rewire(text, f"{OTHER_GROUP}_ff0", "CLK", net_of(text, f"{GROUP}_gate0", "GCLK"))


FAULTS = {"chain": chain, "renamed": renamed, "channel": channel, "spread": spread, "removed": removed,
          "output": output, "floating": floating, "input": input_on_logic, "tie": tie, "gate-clock": gate_clock,
          "flop-clock": flop_clock, "gate-output": gate_output}

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    text = FAULTS[args.fault](Path(args.source).read_text())
    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(text)
    print(f"spare_faults: wrote {args.target}")
