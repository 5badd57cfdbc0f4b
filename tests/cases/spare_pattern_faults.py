#!/usr/bin/env python3
"""Routed layouts and netlists with a spare cell or clock gate out of its pattern, each written from a good one."""

import argparse
import re
import sys
from pathlib import Path

NET_START = re.compile(r"^    - (\S+) ", re.MULTILINE)
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
GATE = re.compile(r"__s?dlclkp_\d+$")
PORT_BUFFER = re.compile(r"^[ \t]*sky130_fd_sc_hd__buf_\d+ (\S+) \(\.A\(([^()]*)\),\s*\.X\(fgr_valid\)\);", re.MULTILINE)


def say(text):
    print(f"spare_pattern_faults: {text}", flush=True)


def stop(text):
    sys.exit(f"spare_pattern_faults: {text}")


class Layout:
    """A DEF with the master of every component and the connections of every net."""

    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        components = self.section("COMPONENTS")
        self.nets = self.section("NETS")
        self.masters = dict(re.findall(r"^    - (\S+) (\S+) ", self.text[slice(*components)], re.MULTILINE))
        if not self.masters:
            stop(f"{path}: no components")

    def section(self, name):
        start = re.search(rf"^{name} \d+ ;\n", self.text, re.MULTILINE)
        end = self.text.find(f"\nEND {name}\n", start.end() if start else 0)
        if not start or end < 0:
            stop(f"{self.path}: no {name} section")
        return start.start(), end + 1

    # Find the first net that passes a test, with the span of its connection list
    def find_net(self, wanted):
        start, end = self.nets
        for match in NET_START.finditer(self.text, start, end):
            ends = [found for found in (self.text.find(mark, match.end(), end) for mark in (" + ", " ;")) if found >= 0]
            if not ends:
                stop(f"{self.path}: cannot read the net {match.group(1)}")
            span = (match.end(), min(ends) + 1)
            pins = CONNECTION.findall(self.text[slice(*span)])
            if wanted(match.group(1), pins):
                return match.group(1), span, pins
        return None

    def is_gate(self, instance):
        return bool(GATE.search(self.masters.get(instance, "")))

    # Replace connection lists, last first so that earlier spans hold, and add components and nets
    def write(self, target, edits, components=(), nets=()):
        text = self.text
        for (start, end), pins in sorted(edits, reverse=True):
            text = text[:start] + connections(pins) + text[end:]
        for name, lines in (("NETS", nets), ("COMPONENTS", components)):
            if lines:
                end = text.index(f"\nEND {name}\n") + 1
                text = text[:end] + "".join(lines) + text[end:]
                text = re.sub(rf"^{name} (\d+) ;", lambda match: f"{name} {int(match.group(1)) + len(lines)} ;", text,
                              count=1, flags=re.MULTILINE)
        Path(target).write_text(text)


def connections(pins):
    return " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " "


# Put a leaf buffer between a spare gate and its flops
def spare_leaf(source, target, prefix):
    layout = Layout(source)
    found = layout.find_net(lambda name, pins: any(pin == "GCLK" and instance.startswith(prefix) for instance, pin in pins))
    if not found:
        stop(f"{source}: no spare gate drives a net")
    name, span, pins = found
    gate = next(instance for instance, pin in pins if pin == "GCLK")
    flops = [entry for entry in pins if entry[1] != "GCLK"]
    place = re.search(rf"^    - {re.escape(gate)} \S+ \+ PLACED (\( \d+ \d+ \)) ", layout.text, re.MULTILINE)
    if not place:
        stop(f"{source}: no placed component {gate}")
    leaf = "clock_spare_leaf"
    layout.write(target, [(span, [(gate, "GCLK"), (leaf, "A")])],
                 components=[f"    - {leaf} sky130_fd_sc_hd__clkbuf_1 + PLACED {place.group(1)} N ;\n"],
                 nets=[f"    - {leaf}_net {connections([(leaf, 'X'), *flops])}+ USE CLOCK ;\n"])
    say(f"{target}: {leaf} (clkbuf_1) put between {gate} and its {len(flops)} flops on {name}")


# Move one flop of a functional clock gate's leaf onto the gate's own output
def gate_bare(source, target, prefix):
    layout = Layout(source)

    def gate_to_leaf(name, pins):
        drivers = [instance for instance, pin in pins if pin == "GCLK"]
        return len(pins) == 2 and len(drivers) == 1 and not drivers[0].startswith(prefix) and layout.is_gate(drivers[0])

    found = layout.find_net(gate_to_leaf)
    if not found:
        stop(f"{source}: no functional clock gate drives a single leaf")
    gate_net, gate_span, gate_pins = found
    gate = next(instance for instance, pin in gate_pins if pin == "GCLK")
    leaf = next(instance for instance, pin in gate_pins if pin != "GCLK")
    found = layout.find_net(lambda name, pins: (leaf, "X") in pins or (leaf, "Y") in pins)
    flop = next((entry for entry in found[2] if entry[1] == "CLK"), None) if found else None
    if not flop:
        stop(f"{source}: the leaf {leaf} under {gate} drives no clock pin")
    leaf_net, leaf_span, leaf_pins = found
    layout.write(target, [(gate_span, [*gate_pins, flop]), (leaf_span, [entry for entry in leaf_pins if entry != flop])])
    say(f"{target}: {flop[0]}/CLK moved from {leaf_net} to {gate_net}, straight on the gate {gate}")


# Cut a spare gate's clock pin from its band leaf
def spare_unclocked(source, target, prefix):
    layout = Layout(source)

    def spare_clock(entry):
        return entry[1] == "CLK" and entry[0].startswith(prefix) and layout.is_gate(entry[0])

    found = layout.find_net(lambda name, pins: any(spare_clock(entry) for entry in pins))
    if not found:
        stop(f"{source}: no spare gate takes a clock")
    name, span, pins = found
    cut = next(entry for entry in pins if spare_clock(entry))
    layout.write(target, [(span, [entry for entry in pins if entry != cut])])
    say(f"{target}: {cut[0]}/CLK cut from {name}")


# Cut a spare flop's clear from its tie cell, so that no reset port and no tie reaches it
def spare_clear_open(source, target, prefix):
    layout = Layout(source)

    def spare_clear(entry):
        return entry[1] == "RESET_B" and entry[0].startswith(prefix)

    found = layout.find_net(lambda name, pins: any(spare_clear(entry) for entry in pins))
    if not found:
        stop(f"{source}: no spare flop has its clear on a net")
    name, span, pins = found
    cut = next(entry for entry in pins if spare_clear(entry))
    layout.write(target, [(span, [entry for entry in pins if entry != cut])])
    say(f"{target}: {cut[0]}/RESET_B cut from {name}")


# Wire a new output net into a netlist: the port buffer of fgr_valid reads it, and a spare cell drives it
def drive_fgr_valid(text, source, cell, output):
    driver = PORT_BUFFER.search(text)
    if not driver:
        stop(f"{source}: no buffer drives the port fgr_valid")
    net = f"{cell.group(2)}_out"
    body = cell.group(0)[:-2] + f",\n    .{output}({net}));"
    for start, end, new in sorted([(*driver.span(2), net), (*cell.span(), body)], reverse=True):
        text = text[:start] + new + text[end:]
    return re.sub(r"^([ \t]*wire )", rf"\1{net};\n\1", text, count=1, flags=re.MULTILINE), driver, net


# Let a spare NAND invert the net that the port buffer of fgr_valid reads
def spare_wired(source, target, prefix):
    text = Path(source).read_text()
    nand = re.search(rf"^[ \t]*(sky130_fd_sc_hd__nand2_\d+) ({re.escape(prefix)}\S*) \(\.A\([^()]*\),\s*\.B\([^()]*\)\);",
                     text, re.MULTILINE)
    driver = PORT_BUFFER.search(text)
    if not nand or not driver:
        stop(f"{source}: no spare NAND with both inputs tied, or no buffer on fgr_valid")
    read = driver.group(2).strip()
    rewired = re.sub(r"\.(A|B)\([^()]*\)", lambda match: f".{match.group(1)}({read})", nand.group(0))
    text = text[:nand.start()] + rewired + text[nand.end():]
    nand = re.search(rf"^[ \t]*(sky130_fd_sc_hd__nand2_\d+) ({re.escape(nand.group(2))}) \([^;]*\);", text, re.MULTILINE)
    text, driver, net = drive_fgr_valid(text, source, nand, "Y")
    Path(target).write_text(text)
    say(f"{target}: {nand.group(2)} reads {read} and drives {driver.group(1)}/A on {net}, so fgr_valid is inverted")


# Let a spare flop drive the port buffer of fgr_valid
def spare_read(source, target, prefix):
    text = Path(source).read_text()
    flop = re.search(rf"^[ \t]*(sky130_fd_sc_hd__s?df\w+) ({re.escape(prefix)}\S*) \([^;]*\);", text, re.MULTILINE)
    if not flop or ".Q(" in flop.group(0):
        stop(f"{source}: no spare flop with its output open")
    text, driver, net = drive_fgr_valid(text, source, flop, "Q")
    Path(target).write_text(text)
    say(f"{target}: {flop.group(2)}/Q drives {driver.group(1)}/A on {net}, so fgr_valid follows a held spare flop")


FAULTS = {"spare-leaf": spare_leaf, "gate-bare": gate_bare, "spare-unclocked": spare_unclocked,
          "spare-wired": spare_wired, "spare-read": spare_read, "spare-clear-open": spare_clear_open}

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--prefix", required=True, help="the start of every spare cell's name")
    args = parser.parse_args()
    FAULTS[args.fault](args.source, args.target, args.prefix)
