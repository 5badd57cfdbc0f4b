#!/usr/bin/env python3
"""Cut a net's wires back from the pins that a metal-only change took off it."""

import argparse
import re
import sys

from metal_splice import element_shape, net_entries, split_entry, via_layers


def say(text):
    print(f"metal_trim: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def element_points(element, vias):
    """The layer and place of each point at which an element can join another."""
    layer, points, tail = element_shape(element)
    via = next((word for word in tail if word in vias), None)
    if via:
        names = vias[via]
        (x, y), = points
        return [(names[0], x, y), (names[-1], x, y)], via
    if "RECT" in tail:
        return [], None
    return [(layer, x, y) for x, y in points], None


def on_segment(point, element, vias):
    """True where a point lies on a straight segment of its own layer."""
    layer, points, tail = element_shape(element)
    if len(points) != 2 or tail:
        return False
    (x0, y0), (x1, y1) = points
    name, x, y = point
    return name == layer and min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1) \
        and (x0 == x1 == x or y0 == y1 == y)


def trim(elements, boxes, vias, pin_layer, held):
    """Remove the access to each lost pin, then every element left with a free end, up to the held layers."""
    def inside(x, y):
        return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)

    kept = list(elements)
    removed = []
    for element in elements:
        points, via = element_points(element, vias)
        if via and points[0][0] == pin_layer and inside(points[0][1], points[0][2]):
            kept.remove(element)
            removed.append(element)
    if not removed:
        return None, "no access to a lost pin"

    # Remove elements with an end that joins nothing, but keep each that lies on a held layer or meets one
    # there, so that the held layers and their vias' landings stay whole
    def on_held(element):
        points, via = element_points(element, vias)
        return bool({point[0] for point in points} & held) or bool(via and set(vias[via]) & held)

    fixed = [element for element in elements if on_held(element)]
    while True:
        loose = None
        for element in kept:
            points, via = element_points(element, vias)
            if not points or element in fixed:
                continue
            if via and points[0][0] == pin_layer:
                continue
            if any(point in element_points(other, vias)[0] or on_segment(point, other, vias)
                   for other in fixed for point in points):
                continue
            near = any(point in element_points(gone, vias)[0] or on_segment(point, gone, vias) for point in points
                       for gone in removed) or any(on_segment(point, element, vias)
                                                   for gone in removed for point in element_points(gone, vias)[0])
            if not near:
                continue
            others = [other for other in kept if other is not element]
            for point in points:
                joined = any(point in element_points(other, vias)[0] or on_segment(point, other, vias) for other in others)
                if not joined:
                    loose = element
                    break
            if loose:
                break
        if not loose:
            break
        kept.remove(loose)
        removed.append(loose)

    # Drop the patches that no longer lie on wire of their layer
    for element in list(kept):
        layer, points, tail = element_shape(element)
        if "RECT" in tail:
            point = (layer, points[0][0], points[0][1])
            if not any(on_segment(point, other, vias) or point in element_points(other, vias)[0]
                       for other in kept if other is not element):
                kept.remove(element)
                removed.append(element)
    return kept, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rewired", required=True, help="the rewired layout")
    parser.add_argument("--nets", required=True, help="the changed nets, with the lost pins' boxes of each net to cut back")
    parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF")
    parser.add_argument("--held", nargs="+", required=True, help="the layers that the change may not alter, cuts included")
    parser.add_argument("--pin-layer", default="li1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.rewired) as file:
        text = file.read()
    vias = via_layers(args.lef, text)
    entries = net_entries(text)
    held = set(args.held)
    replacements = []
    with open(args.nets) as file:
        for line in file:
            words = line.split()
            if not words or words[0] != "trimmed":
                continue
            name = words[1]
            numbers = [int(word) for word in words[2:]]
            boxes = [numbers[index:index + 4] for index in range(0, len(numbers), 4)]
            head, elements = split_entry(entries[name][0])
            kept, removed = trim(elements, boxes, vias, args.pin_layer, held)
            if kept is None:
                fail(f"{name}: {removed}")
            say(f"{name}: cut back by {len(removed)} wire and via elements, {len(kept)} kept")
            indent = re.match(r"\s*", entries[name][0]).group(0)
            entry = indent + head.lstrip() + ("\n      + ROUTED " + "\n      NEW ".join(kept) if kept else "") + " ;"
            replacements.append((entries[name][1], entries[name][2], entry))

    pieces = []
    last = 0
    for start, end, entry in sorted(replacements):
        pieces += [text[last:start], entry]
        last = end
    pieces.append(text[last:])
    with open(args.out, "w") as file:
        file.write("".join(pieces))
    say(f"wrote {args.out}, {len(replacements)} nets cut back")


if __name__ == "__main__":
    main()
