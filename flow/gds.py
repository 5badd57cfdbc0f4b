#!/usr/bin/env python3
"""GDS of the routed layout."""

import argparse
import os
import sys

import klayout.db as db

# Metal layers whose top-level pin shapes (datatype 16) are copied to drawing (datatype 20)
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def say(text):
    print(f"gds: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in [args.def_file, args.map] + args.lefs + args.gds:
        if not os.path.isfile(path):
            sys.exit(f"gds: missing {path}")

    # Read the DEF with every cell taken from the GDS libraries, none from LEF
    # LEF paths are given absolute, since relative ones count from the DEF's folder
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.read_lef_with_def = False
    config.lef_files = [os.path.abspath(path) for path in args.lefs]
    config.macro_resolution_mode = 2
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")
    say(f"read {args.def_file}: {layout.cells()} cells")

    # Fail on any cell that the GDS libraries left empty
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell_index)
    empty = sorted(layout.cell(index).name for index in used if layout.cell(index).is_empty())
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    say(f"{len(used)} cell masters placed, each with its layout")

    # Copy the block's own pin shapes onto drawing metal, so that wires from above reach them
    for name, number in PIN_LAYERS.items():
        pin = layout.find_layer(number, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin)
        count = 0
        for shape in shapes.each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            top.shapes(drawing).insert(shape)
            count += 1
        if count:
            say(f"{name}: {count} pin shapes copied to drawing")

    # Write zero timestamps, so that the same layout always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    say(f"wrote {args.out}")


if __name__ == "__main__":
    main()
