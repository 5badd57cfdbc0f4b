#!/usr/bin/env python3
"""Reset domain crossings in a gate-level netlist."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|\}')
NET = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD]\w+"
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)")
ASSIGN = re.compile(rf"assign\s+({NET})\s*=\s*({NET})")
INSTANCE = re.compile(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CONSTANT = re.compile(r"(\d*)'[bBhHdD]\w+")
SLICE = re.compile(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]")


def fail(message):
    print(f"reset_domains: FAIL {message}")
    sys.exit(1)


class Cell:
    def __init__(self, name, directions=None):
        self.name = name
        self.directions = directions or {}
        self.marks = {}
        self.clocks = set()
        self.asynchronous = set()
        self.storage = False
        self.sequential = False
        self.gate_clock = None
        self.gate_output = None


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.inputs = {}


# Read pin directions and the ff, latch and clock gate groups of every cell
def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.DOTALL)
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, attribute, value = match.groups()
        if group:
            stack.append((group, name.strip().strip('"')))
            if group == "cell":
                cell = cells[stack[-1][1]] = Cell(stack[-1][1])
            elif cell and group in ("ff", "latch", "statetable", "memory"):
                cell.sequential = True
                cell.storage |= group in ("ff", "latch")
        elif attribute and cell:
            kind, owner = stack[-1]
            value = value.strip('"').strip()
            if kind in ("pin", "bus") and attribute == "direction" and "[" not in owner:
                cell.directions[owner] = value
            elif kind == "pin" and value == "true":
                cell.marks[attribute] = owner
            elif kind in ("ff", "latch") and attribute in ("clocked_on", "enable"):
                cell.clocks.update(re.findall(r"\w+", value))
            elif kind in ("ff", "latch") and attribute in ("clear", "preset"):
                cell.asynchronous.update(re.findall(r"\w+", value))
        elif stack and stack.pop()[0] == "cell":
            cell = None

    # Clock gates hold their enable in a latch, but they store nothing of the design
    for cell in cells.values():
        cell.clocks &= set(cell.directions)
        cell.asynchronous &= set(cell.directions)
        cell.sequential |= "clock" in cell.marks
        cell.gate_clock = cell.marks.get("clock_gate_clock_pin")
        cell.gate_output = cell.marks.get("clock_gate_out_pin")
        if cell.gate_clock and cell.gate_output:
            cell.storage = False


def span(name, first, last):
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


# Expand a connection into single-bit nets
def bits(expression, vectors):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit for part in expression.strip("{}").split(",") for bit in bits(part, vectors)]
    constant = CONSTANT.fullmatch(expression)
    if constant:
        return ["1'b0"] * int(constant.group(1) or 1)
    selected = SLICE.fullmatch(expression)
    if selected:
        return span(selected.group(1), int(selected.group(2)), int(selected.group(3)))
    if expression in vectors:
        return span(expression, *vectors[expression])
    return [expression] if expression else []


# Read the one flat module: input ports, instances and the driver of every net
def read_netlist(path, cells, blackboxes):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(errors="replace"), flags=re.DOTALL)
    inputs, vectors, instances, drivers = set(), {}, [], {}
    alias = Cell("assign", {"A": "input", "X": "output"})
    if len(re.findall(r"^\s*module\s", text, flags=re.MULTILINE)) != 1:
        fail(f"{path} must hold exactly one module, the flat netlist")
    for statement in text.split(";"):
        statement = " ".join(statement.split()).removeprefix("endmodule").strip()
        if not statement or statement.startswith("module "):
            continue
        declaration = DECLARATION.fullmatch(statement)
        assign = ASSIGN.fullmatch(statement)
        instance = INSTANCE.fullmatch(statement)
        if declaration:
            kind, first, last, names = declaration.groups()
            names = [name.strip() for name in names.split(",")]
            if not all(re.fullmatch(NET, name) for name in names):
                fail(f"cannot parse declaration of {path}: {statement[:120]!r}")
            for name in names:
                if first is not None:
                    vectors[name] = (int(first), int(last))
                if kind == "input":
                    inputs.update(bits(name, vectors))
            continue
        elif assign:
            target = Instance(f"assign {assign.group(1)}", alias)
            connections = [("X", assign.group(1)), ("A", assign.group(2))]
        elif instance:
            cell_name, name, body = instance.groups()
            if cell_name in blackboxes:
                continue
            if cell_name not in cells:
                fail(f"{name} is a {cell_name}, which no Liberty file holds and --blackbox does not list")
            target = Instance(name, cells[cell_name])
            connections = CONNECTION.findall(body)
            if CONNECTION.sub("", body).replace(",", "").strip():
                fail(f"cannot parse the connections of {name} in {path}")
        else:
            fail(f"cannot parse statement of {path}: {statement[:120]!r}")

        for pin, expression in connections:
            direction = target.cell.directions.get(pin)
            if direction is None:
                fail(f"{target.name}: {target.cell.name} has no pin {pin}")
            if direction == "input":
                target.inputs[pin] = bits(expression, vectors)
                continue
            for net in bits(expression, vectors):
                if net in drivers:
                    fail(f"{net} is driven by both {drivers[net][0].name} and {target.name}")
                drivers[net] = (target, pin)
        instances.append(target)
    return inputs, instances, drivers


# Follow a clock pin back through buffers, inverters and clock gates to a port
def clock_port(net, ports, drivers):
    seen = set()
    while net not in ports and net not in seen and net in drivers:
        seen.add(net)
        instance, pin = drivers[net]
        cell = instance.cell
        if pin == cell.gate_output:
            sources = instance.inputs.get(cell.gate_clock, [])
        elif not cell.sequential and len(instance.inputs) == 1:
            sources = next(iter(instance.inputs.values()))
        else:
            return None
        if len(sources) != 1:
            return None
        net = sources[0]
    return net if net in ports else None


# Collect the reset ports behind a net, passing flops only from their clear and preset pins
def reset_ports(start, resets, inputs, drivers):
    found, seen, pending = set(), {start}, [start]
    while pending:
        net = pending.pop()
        if net in resets:
            found.add(net)
            continue
        if net in inputs or CONSTANT.fullmatch(net):
            continue
        if net not in drivers:
            fail(f"{net} has no driver, so the reset behind it cannot be traced")
        instance, _ = drivers[net]
        if instance.cell.storage:
            pins = instance.cell.asynchronous
        else:
            pins = () if instance.cell.sequential else instance.inputs
        for pin in pins:
            for bit in instance.inputs.get(pin, []):
                if bit not in seen:
                    seen.add(bit)
                    pending.append(bit)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--domain", action="append", required=True, metavar="CLOCK=RESET")
    parser.add_argument("--blackbox", action="append", default=[], metavar="CELL")
    args = parser.parse_args()

    domains = dict(entry.split("=", 1) for entry in args.domain if "=" in entry)
    if len(domains) != len(args.domain):
        fail("every --domain must be written CLOCK=RESET")
    for path in [args.netlist, *args.liberty]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Read the cells, then the netlist
    cells = {}
    for path in args.liberty:
        count = len(cells)
        read_liberty(path, cells)
        print(f"reset_domains: {path}: {len(cells) - count} cells")
    inputs, instances, drivers = read_netlist(args.netlist, cells, set(args.blackbox))
    flops = [instance for instance in instances if instance.cell.storage]
    print(f"reset_domains: {args.netlist}: {len(instances)} instances, {len(flops)} flops and latches")
    resets = set(domains.values())
    missing = sorted((set(domains) | resets) - inputs)
    if missing:
        fail(f"{args.netlist} has no input port {', '.join(missing)}")
    if not flops:
        fail(f"no flops found in {args.netlist}")

    # Sort the flops by clock domain
    print("reset_domains: tracing clocks")
    members = defaultdict(list)
    untraced = []
    for flop in flops:
        roots = {clock_port(net, domains, drivers) for pin in flop.cell.clocks for net in flop.inputs.get(pin, [None])}
        if len(roots) == 1 and None not in roots:
            members[roots.pop()].append(flop)
        else:
            untraced.append(flop)
    for flop in untraced[:20]:
        print(f"reset_domains: {flop.name} ({flop.cell.name}): clock reaches no listed clock port")
    if untraced:
        fail(f"{len(untraced)} flops whose clock reaches no listed clock port")

    # Trace every clear and preset pin back to the reset ports
    print("reset_domains: tracing resets")
    reached = {}
    violations = set()
    for clock, reset in domains.items():
        asynchronous = 0
        ports = set()
        for flop in members[clock]:
            nets = [net for pin in flop.cell.asynchronous for net in flop.inputs.get(pin, [])]
            asynchronous += bool(nets)
            for net in nets:
                if net not in reached:
                    reached[net] = reset_ports(net, resets, inputs, drivers)
                ports |= reached[net]
                violations |= {(clock, flop.name, port) for port in reached[net] - {reset}}
        print(f"reset_domains: {clock}: {len(members[clock])} flops, {asynchronous} with asynchronous pins, "
              f"reset ports reached: {', '.join(sorted(ports)) or 'none'}")

    for clock, name, port in sorted(violations):
        print(f"reset_domains: {name} in {clock} is reset by {port}")
    if violations:
        fail(f"{len({name for _, name, _ in violations})} flops")
    print("reset_domains: PASS")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
