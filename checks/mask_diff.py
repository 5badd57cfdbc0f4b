#!/usr/bin/env python3
"""Compare two GDS layouts mask by mask: only the named layers may differ.

Every layer and datatype found in either layout is compared cell by cell: each
cell's own shapes by XOR and its instances by cell and placement, so equal cells
give equal masks without flattening. The check fails where a layer outside the allowed list differs, or where
the allowed layers do not differ at all (a change that drew nothing).
"""

import argparse
import sys
from collections import Counter

import klayout.db as db


def say(text):
    print(f"mask_diff: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--changed", required=True, help="GDS of the changed layout")
    parser.add_argument("--may-change", nargs="+", required=True, metavar="NAME[:LAYER/DATATYPE]",
                        help="the layers that the change may draw on; a bare name is looked up in --map")
    parser.add_argument("--map", help="the kit's layer map: name, purposes, layer, datatype on each line")
    args = parser.parse_args()

    # A bare name stands for its wiring and via shapes (purposes NET or VIA), not its pins or obstructions
    drawing = {}
    if args.map:
        with open(args.map) as file:
            for line in file:
                fields = line.split()
                if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
                    purposes = fields[1].split(",")
                    if "NET" in purposes or "VIA" in purposes:
                        drawing.setdefault(fields[0], set()).add((int(fields[2]), int(fields[3])))
    allowed = {}
    for item in args.may_change:
        if ":" not in item:
            if item not in drawing:
                say(f"FAIL no wiring layer {item!r} in the layer map")
                return 1
            for pair in drawing[item]:
                allowed[pair] = item
            continue
        try:
            name, pair = item.split(":")
            layer, datatype = (int(v) for v in pair.split("/"))
        except ValueError:
            say(f"FAIL cannot read the layer {item!r}")
            return 1
        allowed[(layer, datatype)] = name
    say("the change may draw on " + ", ".join(f"{name} {l}/{d}" for (l, d), name in sorted(allowed.items())))

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            say(f"FAIL {path} has {len(tops)} top cells")
            return 1
        layouts.append((layout, tops[0]))
    (base, base_top), (changed, changed_top) = layouts
    if base_top.name != changed_top.name:
        say(f"FAIL the top cells differ: {base_top.name} and {changed_top.name}")
        return 1

    # Compare cell by cell: each cell's own shapes on every layer, and its instances. Equal cells and
    # instances give equal masks, so a layer differs only where some cell's own shapes on it differ.
    pairs = sorted({(info.layer, info.datatype) for layout, _ in layouts for info in layout.layer_infos()})
    names = sorted({cell.name for layout, _ in layouts for cell in layout.each_cell()})
    changed_shapes = {pair: 0 for pair in pairs}
    moved = db.Region()
    moved_count = [0]
    changed_labels = set()
    instance_faults = []
    for cell_name in names:
        cells = [layout.cell(cell_name) for layout, _ in layouts]
        if None in cells:
            # A cell of one layout alone, such as a via that the base never used, counts only where it is
            # placed, and the top's instances that differ are compared flat below
            say(f"cell {cell_name} is in one layout only")
            continue
        placed = []
        for (layout, _), cell in zip(layouts, cells):
            placed.append(Counter((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb,
                                   str(inst.a), str(inst.b)) for inst in cell.each_inst()))
        if placed[0] != placed[1]:
            if cell_name != base_top.name:
                instance_faults.append(f"cell {cell_name} places other instances")
            else:
                # The top's wiring places via cells: compare every layer flat over the instances that differ
                for (layout, _), cell, own, other in zip(layouts, cells, placed, placed[::-1]):
                    extra = own - other
                    for inst in cell.each_inst():
                        key = (layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb,
                               str(inst.a), str(inst.b))
                        if extra[key] > 0:
                            extra[key] -= 1
                            moved.insert(inst.bbox())
                            moved_count[0] += 1
        for layer, datatype in pairs:
            regions, texts = [], []
            for (layout, _), cell in zip(layouts, cells):
                index = layout.find_layer(layer, datatype)
                if index is None:
                    regions.append(db.Region())
                    texts.append([])
                    continue
                regions.append(db.Region(cell.shapes(index)))
                texts.append(sorted((t.string, t.x, t.y) for t in db.Texts(cell.shapes(index)).each()))
            if regions[0].is_empty() and regions[1].is_empty() and not texts[0] and not texts[1]:
                continue
            changed_shapes[(layer, datatype)] += (regions[0] ^ regions[1]).count()
            if texts[0] != texts[1]:
                changed_labels.add((layer, datatype))
    if moved_count[0]:
        moved.merge()
        say(f"{moved_count[0]} instances of the top differ; every layer is compared flat over them")
        for layer, datatype in pairs:
            regions = []
            for layout, top in layouts:
                index = layout.find_layer(layer, datatype)
                if index is None:
                    regions.append(db.Region())
                    continue
                shapes = db.Region()
                for box in moved.each():
                    shapes.insert(db.Region(top.begin_shapes_rec_overlapping(index, box.bbox())))
                regions.append(shapes & moved)
            changed_shapes[(layer, datatype)] += (regions[0] ^ regions[1]).count()
    for fault in instance_faults:
        say(f"FAIL {fault}")
    failed = len(instance_faults)
    drawn = 0
    for layer, datatype in pairs:
        shapes = changed_shapes[(layer, datatype)]
        labels = (layer, datatype) in changed_labels
        name = allowed.get((layer, datatype), "")
        if shapes == 0 and not labels:
            state = "same"
        elif (layer, datatype) in allowed:
            state = f"changed ({shapes} shapes{', labels' if labels else ''}), allowed"
            drawn += 1
        else:
            state = f"FAIL changed ({shapes} shapes{', labels' if labels else ''})"
            failed += 1
        say(f"{layer}/{datatype} {name} {state}".replace("  ", " "))
    say(f"{len(pairs)} layers compared, {drawn} of the {len(allowed)} allowed layers changed, {failed} others changed")
    if failed:
        say("FAIL layers outside the change's masks differ")
        return 1
    if drawn == 0:
        say("FAIL none of the change's masks differ")
        return 1
    say("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
