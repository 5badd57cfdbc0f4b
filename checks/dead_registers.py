#!/usr/bin/env python3
"""Dead registers in a gate-level netlist."""

import argparse
import fnmatch
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

# Registers that may stay although no port or macro reads them, as name pattern: reason
ALLOWED = {}

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;|\}')
NET = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d*'[bBhHdD]\w+"
DECLARATION = re.compile(r"(input|output|inout|wire)\b\s*(?:\[(\d+):(\d+)\])?\s*(.*)")
ASSIGN = re.compile(rf"assign\s+({NET})\s*=\s*({NET})")
INSTANCE = re.compile(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)")
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CONSTANT = re.compile(r"(\d*)'[bBhHdD]\w+")
SLICE = re.compile(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]")
BIT = re.compile(r"(.*)\[(\d+)\]")


def say(text):
    print(f"dead_registers: {text}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


class Cell:
    def __init__(self, name, directions=None):
        self.name = name
        self.directions = directions or {}
        self.register = False
        self.macro = False


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.inputs = []
        self.outputs = []


# Read pin directions, and which cells store a bit (ff, latch) or are macros (memory)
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
            elif cell and group in ("ff", "latch"):
                cell.register = True
            elif cell and group == "memory":
                cell.macro = True
        elif attribute and cell:
            kind, owner = stack[-1]
            if kind in ("pin", "bus") and attribute == "direction" and "[" not in owner:
                cell.directions[owner] = value.strip('"').strip()
        elif stack and stack.pop()[0] == "cell":
            cell = None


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


# Read the one flat module: output ports, instances and the driver of every net
def read_netlist(path, cells):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(errors="replace"), flags=re.DOTALL)
    if len(re.findall(r"^\s*module\s", text, flags=re.MULTILINE)) != 1:
        fail(f"{path} must hold exactly one module, the flat netlist")
    outputs, vectors, instances, drivers = [], {}, [], {}
    alias = Cell("assign", {"A": "input", "X": "output"})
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
                if kind in ("output", "inout"):
                    outputs += bits(name, vectors)
            continue
        elif assign:
            target = Instance(f"assign {assign.group(1)}", alias)
            connections = [("X", assign.group(1)), ("A", assign.group(2))]
        elif instance:
            cell_name, name, body = instance.groups()
            if cell_name not in cells:
                fail(f"{name} is a {cell_name}, which no Liberty file holds")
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
                target.inputs += bits(expression, vectors)
                continue
            for net in bits(expression, vectors):
                if net in drivers:
                    fail(f"{net} is driven by both {drivers[net].name} and {target.name}")
                drivers[net] = target
                target.outputs.append(net)
        instances.append(target)
    return outputs, instances, drivers


# Walk back from the roots through every input pin of every cell met
def live_cells(roots, drivers):
    live, seen, pending = set(), set(roots), list(roots)
    while pending:
        instance = drivers.get(pending.pop())
        if instance is None or instance in live:
            continue
        live.add(instance)
        for net in instance.inputs:
            if net not in seen:
                seen.add(net)
                pending.append(net)
    return live


# Name a register as the RTL does: no escape, no synthesis suffix
def register_name(instance):
    return instance.name.lstrip("\\").split("$")[0]


# Join the bits of one word for the listing
def words(names):
    grouped = defaultdict(list)
    for name in names:
        match = BIT.fullmatch(name)
        word, index = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped[word].append((index, name))
    listed = []
    for word, members in sorted(grouped.items()):
        indexes = [index for index, _ in members if index is not None]
        label = f"{word}[{max(indexes)}:{min(indexes)}]" if len(indexes) > 1 else members[0][1]
        listed.append((label, [name for _, name in members]))
    return listed


def count(members):
    return f" ({len(members)} bits)" if len(members) > 1 else ""


def plural(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    for path in [args.netlist, *args.liberty]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # Read the cells, then the netlist
    cells = {}
    for path in args.liberty:
        known = len(cells)
        read_liberty(path, cells)
        say(f"{path}: {len(cells) - known} cells")
    outputs, instances, drivers = read_netlist(args.netlist, cells)
    registers = [instance for instance in instances if instance.cell.register]
    macros = [instance for instance in instances if instance.cell.macro]
    say(f"{args.netlist}: {len(instances)} cells, {len(registers)} registers and latches, "
        f"{len(macros)} macros, {len(outputs)} output bits")
    if not registers or not macros or not outputs:
        fail(f"{args.netlist} has no registers, macros or outputs to judge")

    # Mark what output ports and macro inputs depend on
    say("walking back from the output ports and the macro inputs")
    roots = outputs + [net for macro in macros for net in macro.inputs]
    live = live_cells(roots, drivers)
    dead = [instance for instance in registers if instance not in live]
    dead_logic = [instance for instance in instances
                  if instance not in live and not instance.cell.register and not instance.cell.macro]
    say(f"{plural(len(registers) - len(dead), 'functional register')}, {plural(len(dead), 'dead register')}, "
        f"{plural(len(dead_logic), 'other cell')} that reach no port or macro")

    # Sort the dead registers by the allow list
    names = [register_name(instance) for instance in dead]
    reasons = {}
    used = set()
    for name in names:
        for pattern, reason in ALLOWED.items():
            if fnmatch.fnmatchcase(name, pattern):
                reasons[name] = reason
                used.add(pattern)
                break
    allowed = [name for name in names if name in reasons]
    unlisted = [name for name in names if name not in reasons]
    for label, members in words(allowed):
        say(f"allowed {label}{count(members)}: {reasons[members[0]]}")
    for label, members in words(unlisted):
        say(f"{label}{count(members)} reaches no port, macro or functional register")

    stale = sorted(set(ALLOWED) - used)
    for pattern in stale:
        say(f"allow list pattern {pattern} matches no dead register")
    if unlisted or stale:
        fail(f"{plural(len(unlisted), 'dead register')} not on the allow list, "
             f"{plural(len(stale), 'unused allow list pattern')}")
    say(f"PASS {plural(len(dead), 'dead register')}, all on the allow list")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")
