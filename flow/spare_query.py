#!/usr/bin/env python3
"""Nearest free spares for a change's table."""

import argparse
import csv
import re
import sys


def say(text):
    print(f"spare_query: {text}", flush=True)


def parse_def(path):
    """Cell places and each net's pins, from a DEF."""
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    components = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block, re.M):
        name, master, x, y = match.groups()
        components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    nets = {}
    pin_net = {}
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+)(.*?)(?=\+|;)", block, re.S | re.M):
        name = match.group(1).replace("\\", "")
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        nets[name] = [(inst, pin) for inst, pin in pins if inst != "PIN"]
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
    ports = {}
    block = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- \S+ \+ NET (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block, re.S | re.M):
        ports[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return components, nets, pin_net, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the start layout")
    parser.add_argument("--table", required=True)
    parser.add_argument("--prefix", default="spare_g")
    parser.add_argument("--tie-cell", default="sky130_fd_sc_hd__conb_1")
    parser.add_argument("--write", help="write the table with the query's spares here")
    args = parser.parse_args()

    components, nets, pin_net, ports = parse_def(args.def_path)
    with open(args.table, newline="") as file:
        reader = csv.DictReader(file)
        fields = reader.fieldnames
        rows = list(reader)

    # Group the table's rows by spare, keeping their order
    spares = []
    for row in rows:
        if row["instance"].startswith(args.prefix) and row["instance"] not in spares:
            spares.append(row["instance"])

    # A spare is free when every pin is on a net of its own group or open
    def group_of(name):
        return "_".join(name.split("_")[:2])

    def free(name):
        pins = [(key, net) for key, net in pin_net.items() if key[0] == name]
        return all(net.startswith(group_of(name) + "_") for _, net in pins)

    by_master = {}
    ties = []
    for name, (master, x, y) in components.items():
        if not name.startswith(args.prefix):
            continue
        if master == args.tie_cell:
            ties.append(name)
        else:
            by_master.setdefault(master, []).append(name)

    # Choose each spare in turn: the free one of its master nearest to the pins of the nets that it joins
    chosen = {}
    taken = set()
    unplaced = {}
    for spare in spares:
        master = components[spare][0]
        joins = [row["to_net"] for row in rows if row["instance"] == spare]
        points = []
        for net in joins:
            pins = [components[inst][1:] for inst, pin in nets.get(net, []) if not inst.startswith(args.prefix)]
            pins += [ports[net]] if net in ports else []
            pins += [components[chosen[other]][1:] for other in chosen
                     if any(row["instance"] == other and row["to_net"] == net for row in rows)]
            pins += [components[row["instance"]][1:] for row in rows
                     if row["to_net"] == net and not row["instance"].startswith(args.prefix)]
            if pins:
                points.append(pins)
        if not points:
            unplaced[spare] = master
            continue

        def cost(candidate):
            x, y = components[candidate][1:]
            return sum(min(abs(x - px) + abs(y - py) for px, py in pins) for pins in points)

        if master == args.tie_cell:
            outputs = {row["pin"] for row in rows if row["instance"] == spare}
            candidates = [name for name in ties if name not in taken
                          and not any((name, pin) in pin_net for pin in outputs)]
        else:
            candidates = [name for name in by_master.get(master, []) if name not in taken and free(name)]
        if not candidates:
            say(f"FAIL no free {master} is left for {spare}")
            sys.exit(1)
        best = min(candidates, key=cost)
        chosen[spare] = best
        taken.add(best)
        say(f"{spare}: nearest free {master.split('__')[-1]} is {best}, {cost(best):.0f} um to its nets' pins")
    if unplaced:
        say(f"FAIL no pins to place {', '.join(unplaced)} by")
        sys.exit(1)

    differ = [spare for spare in chosen if chosen[spare] != spare]
    if args.write:
        with open(args.write, "w", newline="") as file:
            writer = csv.DictWriter(file, fieldnames=fields, lineterminator="\n")
            writer.writeheader()
            for row in rows:
                row = dict(row)
                row["instance"] = chosen.get(row["instance"], row["instance"])
                writer.writerow(row)
        say(f"wrote {args.write}")
    if differ:
        say(f"FAIL the table differs from the query for {len(differ)} spares: "
            + ", ".join(f"{spare} (query {chosen[spare]})" for spare in differ))
        sys.exit(1)
    say(f"{len(chosen)} spares of the table are the nearest free ones")


if __name__ == "__main__":
    main()
