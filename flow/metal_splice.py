#!/usr/bin/env python3
"""Merge a metal-only change's routed nets into its layout."""

import argparse
import re
import sys


def say(text):
    print(f"metal_splice: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def via_layers(lef_paths, def_text):
    """Layers of each via, from the technology LEF and the DEF's own vias."""
    layers = {}
    order = []
    for path in lef_paths:
        with open(path) as file:
            text = file.read()
        order += re.findall(r"^LAYER (\S+)\s*$", text, re.M)
        for match in re.finditer(r"^VIA (\S+).*?^END \1", text, re.S | re.M):
            found = re.findall(r"^\s*LAYER (\S+) ;", match.group(0), re.M)
            layers[match.group(1)] = sorted(found, key=lambda name: order.index(name) if name in order else len(order))
    block = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.S | re.M)
    if block:
        for match in re.finditer(r"^\s*- (\S+)(.*?);", block.group(1), re.S | re.M):
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            layers[match.group(1)] = list(found.groups()) if found else re.findall(r"\+ RECT (\S+)", match.group(2))
    return layers


def net_entries(text):
    """Each regular net's text in a DEF, by name, with the span that it takes."""
    block = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    entries = {}
    for match in re.finditer(r"^\s*- (\S+) .*?;\s*$", block.group(1), re.S | re.M):
        entries[match.group(1)] = (match.group(0), block.start(1) + match.start(), block.start(1) + match.end())
    return entries


def split_entry(entry):
    """The pins and options of a net, and its routing elements."""
    head, found, routing = entry.rstrip().rstrip(";").partition("+ ROUTED")
    elements = [re.sub(r"\s+", " ", part).strip() for part in re.split(r"\bNEW\b", routing)] if found else []
    return head.rstrip(), [element for element in elements if element]


def element_shape(element):
    """Layer, points, and via or patch of one routing element."""
    layer = element.split()[0]
    points = re.findall(r"\( (\S+) (\S+)(?: (\S+))? \)", element)
    tail = re.sub(r"\(.*?\)", "", element[len(layer):]).split()
    resolved = []
    for x, y, _ in points:
        last = resolved[-1] if resolved else (None, None)
        resolved.append((int(last[0]) if x == "*" else int(x), int(last[1]) if y == "*" else int(y)))
    return layer, resolved, tail


def element_layers(element, vias):
    layer, points, tail = element_shape(element)
    names = [layer]
    for word in tail:
        if word in vias:
            names += vias[word]
    return names


def covered(element, others):
    """True where a straight segment lies within the union of others on its layer and line."""
    layer, points, tail = element_shape(element)
    if len(points) != 2 or tail:
        return element in others
    (x0, y0), (x1, y1) = points
    if x0 != x1 and y0 != y1:
        return False
    low, high = (min(y0, y1), max(y0, y1)) if x0 == x1 else (min(x0, x1), max(x0, x1))
    spans = []
    for other in others:
        other_layer, other_points, other_tail = element_shape(other)
        if other_layer != layer or len(other_points) != 2 or other_tail:
            continue
        (a0, b0), (a1, b1) = other_points
        if x0 == x1 and a0 == a1 == x0:
            spans.append((min(b0, b1), max(b0, b1)))
        elif y0 == y1 and b0 == b1 == y0:
            spans.append((min(a0, a1), max(a0, a1)))
    reach = low
    for start, end in sorted(spans):
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edit", required=True, help="the rewired layout, with the held nets' wires")
    parser.add_argument("--route", required=True, help="the routing session's layout")
    parser.add_argument("--nets", required=True, help="the changed nets and their kinds")
    parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF")
    parser.add_argument("--layers", nargs="+", required=True, help="the layers that the change may draw on, cuts included")
    parser.add_argument("--pin-layer", default="li1", help="the cells' pin layer, which new vias may land on but no wire may run on")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.edit) as file:
        edit = file.read()
    with open(args.route) as file:
        route = file.read()
    vias = via_layers(args.lef, edit)
    vias.update(via_layers([], route))
    kinds = {}
    with open(args.nets) as file:
        for line in file:
            if line.strip():
                kind, name = line.split()[:2]
                kinds[name] = kind
    edit_entries = net_entries(edit)
    route_entries = net_entries(route)
    allowed = set(args.layers)

    # Build each changed net's entry from the routing session; a joined net's own wires must be there in full,
    # though the router may have cut a segment where its new branch meets it
    replacements = []
    added_total = 0
    for name, kind in kinds.items():
        if name not in edit_entries or name not in route_entries:
            fail(f"{name} is missing from a layout")
        head, old = split_entry(edit_entries[name][0])
        route_head, new = split_entry(route_entries[name][0])
        if re.findall(r"\( \S+ \S+ \)", head.split("+")[0]) != re.findall(r"\( \S+ \S+ \)", route_head.split("+")[0]):
            fail(f"{name} has other pins in the routing session")
        pins = re.findall(r"\( \S+ \S+ \)", head.split("+")[0])
        if not new and len(pins) > 1:
            fail(f"{name} was not routed")
        if kind == "trimmed":
            added = [element for element in new if element not in old]
            elements = old + added
        elif kind == "joined":
            lost = [element for element in old if element not in new]
            moved = [element for element in lost if not covered(element, new)]
            if moved:
                fail(f"{name} lost wires of its own, such as {moved[0]}")
            added = [element for element in new if element not in old]
            elements = new
        else:
            added = new
            elements = new
        outside = [element for element in added if set(element_layers(element, vias)) - allowed]
        if outside:
            fail(f"{name} has new wire off the change's layers: {outside[0]}")
        low = [element for element in added if element.split()[0] == args.pin_layer
               and not set(element_shape(element)[2]) & set(vias)]
        if low:
            fail(f"{name} has new wire on the pin layer: {low[0]}")
        added_total += len(added)
        say(f"{kind} net {name}: {len(added)} new wire and via elements")
        text = head + ("\n      + ROUTED " + "\n      NEW ".join(elements) if elements else "") + " ;"
        indent = re.match(r"\s*", edit_entries[name][0]).group(0)
        replacements.append((edit_entries[name][1], edit_entries[name][2], indent + text.lstrip()))

    # Write the layout with the changed nets' entries replaced
    pieces = []
    last = 0
    for start, end, text in sorted(replacements):
        pieces += [edit[last:start], text]
        last = end
    pieces.append(edit[last:])
    with open(args.out, "w") as file:
        file.write("".join(pieces))
    say(f"wrote {args.out}: {len(replacements)} nets, {added_total} new elements")


if __name__ == "__main__":
    main()
