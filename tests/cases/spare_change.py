#!/usr/bin/env python3
"""Changed layouts from a spare table, for the spare check's change cases."""

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["instance", "cell", "pin", "from_net", "to_net", "reason"]
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
NO_GATE = re.compile(r"__(conb|diode|sdf|df|sdlclkp|dlclkp|buf|clkbuf|dlygate|dlymetal)")


def stop(text):
    sys.exit(f"spare_change: {text}")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


class Layout:
    """The base DEF's nets as entries that can be rewired, with the text around them."""

    def __init__(self, text, prefix):
        start = re.search(r"^NETS (\d+) ;\n", text, re.M)
        end = text.find("\nEND NETS", start.end() if start else 0)
        if not start or end < 0:
            stop("no NETS section")
        self.head = text[:start.start()]
        self.tail = text[end + 1:]
        self.entries = re.split(r"(?m)^(?=    - )", text[start.end():end + 1])
        if self.entries and not self.entries[0].strip():
            self.entries.pop(0)
        self.index = {}
        self.pins = {}
        for number, entry in enumerate(self.entries):
            name = plain(entry.split(None, 2)[1])
            self.index[name] = number
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry.split(" + ")[0]):
                self.pins[(plain(inst), pin)] = name

        # Keep each component's name as the DEF spells it, and its cell
        components = text[text.find("\nCOMPONENTS "):text.find("\nEND COMPONENTS")]
        self.spelling = {}
        self.cells = {}
        for raw, cell in re.findall(r"^    - (\S+) (\S+)", components, re.M):
            self.spelling[plain(raw)] = raw
            self.cells[plain(raw)] = cell
        self.prefix = prefix

    def net_of(self, inst, pin):
        return self.pins.get((inst, pin))

    def pins_of(self, inst):
        return sorted(pin for other, pin in self.pins if other == inst)

    def disconnect(self, inst, pin):
        net = self.pins.pop((inst, pin), None)
        if net is None:
            stop(f"{inst}/{pin} is on no net")
        number = self.index[net]
        entry = self.entries[number]
        found = re.search(rf"\( {re.escape(self.spelling[inst])} {re.escape(pin)} \) ?", entry.split(" + ")[0])
        if not found:
            stop(f"{inst}/{pin} not found in the entry of {net}")
        self.entries[number] = entry[:found.start()] + entry[found.end():]

    def connect(self, inst, pin, net):
        if inst not in self.spelling:
            stop(f"no component {inst}")
        if (inst, pin) in self.pins:
            stop(f"{inst}/{pin} is on {self.pins[(inst, pin)]} already")
        if net not in self.index:
            self.index[net] = len(self.entries)
            self.entries.append(f"    - {escaped(net)} + USE SIGNAL ;\n")
        number = self.index[net]
        entry = self.entries[number]
        name = re.match(r"    - \S+ ", entry)
        self.entries[number] = entry[:name.end()] + f"( {self.spelling[inst]} {pin} ) " + entry[name.end():]
        self.pins[(inst, pin)] = net

    def rewire(self, inst, pin, net):
        old = self.net_of(inst, pin)
        if old:
            self.disconnect(inst, pin)
        if net:
            self.connect(inst, pin, net)
        print(f"spare_change: {inst}/{pin} from {old or 'open'} to {net or 'open'}")

    def text(self):
        return self.head + f"NETS {len(self.entries)} ;\n" + "".join(self.entries) + self.tail

    def group(self, inst):
        found = re.match(rf"^({re.escape(self.prefix)}\d+)_", inst)
        return found.group(1) if found else None

    def low_nets(self, group):
        return sorted({net for (inst, pin), net in self.pins.items() if pin == "LO" and self.group(inst) == group})


def read_table(path):
    with open(path, newline="") as file:
        rows = list(csv.DictReader(file))
    if not rows or list(rows[0]) != COLUMNS:
        stop(f"{path}: no rows under the header {','.join(COLUMNS)}")
    return rows


# Take each pin's net in this base as its from_net. The table is written against the routed layout, and the
# placed layout of the same build may lack the nets that the tree and routing repair add.
def rebase(layout, rows):
    kept = []
    for row in rows:
        if row["instance"] not in layout.spelling:
            stop(f"no component {row['instance']} in the base")
        net = layout.net_of(row["instance"], row["pin"]) or ""
        if net != row["from_net"]:
            print(f"spare_change: {row['instance']}/{row['pin']} is on {net or 'no net'} in this base, "
                  f"not {row['from_net'] or 'no net'}, so the case's table takes {net or 'no net'}")
            row["from_net"] = net
        if net != row["to_net"]:
            kept.append(row)
    return kept


def apply(layout, rows):
    for row in rows:
        if layout.net_of(row["instance"], row["pin"]) != (row["from_net"] or None):
            stop(f"{row['instance']}/{row['pin']} is not on {row['from_net'] or 'no net'} in the base")
        layout.rewire(row["instance"], row["pin"], row["to_net"])
    print(f"spare_change: {len(rows)} table rows applied")


def first_spare(layout, rows):
    for row in rows:
        if layout.group(row["instance"]) and not layout.cells[row["instance"]].endswith("conb_1"):
            return row
    stop("the table names no spare gate")


# Move a tie input of a spare to the group's other low tie, which leaves it tied inactive but rewired
def retie(layout, inst, pins):
    lows = layout.low_nets(layout.group(inst))
    for pin in pins:
        net = layout.net_of(inst, pin)
        if net in lows and len(lows) > 1:
            layout.rewire(inst, pin, next(other for other in lows if other != net))
            return pin
    return None


# Apply the table as it stands
def good(layout, rows):
    apply(layout, rows)
    return rows


# Leave the table's first spare row out of the layout
def skipped(layout, rows):
    row = first_spare(layout, rows)
    apply(layout, [other for other in rows if other is not row])
    print(f"spare_change: {row['instance']}/{row['pin']} left on {row['from_net'] or 'no net'}")
    return rows


# Rewire a gate of the change's first group that the table does not name
def outside(layout, rows):
    apply(layout, rows)
    group = layout.group(first_spare(layout, rows)["instance"])
    named = {row["instance"] for row in rows}
    for inst in sorted(layout.spelling):
        if layout.group(inst) == group and inst not in named and not NO_GATE.search(layout.cells[inst]):
            if retie(layout, inst, ["A", "A0", "A1", "B"]):
                return rows
    stop(f"no gate of {group} off the table to rewire")


# Rewire a pin of a table spare that the table does not list
def unlisted(layout, rows):
    apply(layout, rows)
    listed = {(row["instance"], row["pin"]) for row in rows}
    for row in rows:
        inst = row["instance"]
        if layout.group(inst) and not layout.cells[inst].endswith("conb_1"):
            if retie(layout, inst, [pin for pin in layout.pins_of(inst) if (inst, pin) not in listed]):
                return rows
    stop("no unlisted tie input on a table spare")


# Extend the table to take every gate that the change leaves free in its first group
def emptied(layout, rows):
    apply(layout, rows)
    group = layout.group(first_spare(layout, rows)["instance"])
    named = {row["instance"] for row in rows}
    extra = []
    for inst in sorted(layout.spelling):
        if layout.group(inst) != group or inst in named or NO_GATE.search(layout.cells[inst]):
            continue
        before = {pin: layout.net_of(inst, pin) for pin in layout.pins_of(inst)}
        pin = retie(layout, inst, sorted(before))
        if not pin:
            stop(f"{inst} has no input on a low tie")
        net = before[pin]
        extra.append({"instance": inst, "cell": layout.cells[inst], "pin": pin, "from_net": net,
                      "to_net": layout.net_of(inst, pin), "reason": "taken to empty the group"})
    print(f"spare_change: the table takes {len(extra)} more gates of {group}, which keeps none free")
    return rows + extra


# Put a logic input that the table does not list on the tie net that the change drives, or else on the group's low tie
def tie(layout, rows):
    apply(layout, rows)
    ties = [row for row in rows if layout.cells[row["instance"]].endswith("conb_1") and row["to_net"]]
    net = ties[0]["to_net"] if ties else layout.low_nets(layout.group(first_spare(layout, rows)["instance"]))[0]
    listed = {(row["instance"], row["pin"]) for row in rows}
    for row in rows:
        inst = row["instance"]
        if layout.group(inst):
            continue
        for pin in layout.pins_of(inst):
            if (inst, pin) not in listed and pin not in OUTPUTS:
                layout.rewire(inst, pin, net)
                return rows
    stop("no unlisted logic input on a table cell")


CASES = {"good": good, "skipped": skipped, "outside": outside, "unlisted": unlisted, "emptied": emptied, "tie": tie}

if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("table", help="the change's spare table")
    parser.add_argument("base", help="the base DEF")
    parser.add_argument("target", help="the changed DEF to write")
    parser.add_argument("target_table", help="the table to judge the changed DEF by")
    parser.add_argument("--prefix", default="spare_g")
    args = parser.parse_args()

    rows = read_table(args.table)
    print(f"spare_change: {args.case}: {len(rows)} rows of {args.table} on {args.base}")
    layout = Layout(Path(args.base).read_text(), args.prefix)
    rows = CASES[args.case](layout, rebase(layout, rows))

    Path(args.target).parent.mkdir(parents=True, exist_ok=True)
    Path(args.target).write_text(layout.text())
    with open(args.target_table, "w", newline="") as file:
        writer = csv.DictWriter(file, COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"spare_change: wrote {args.target} and {args.target_table}")
