#!/usr/bin/env python3
"""Write small GDS pairs for the mask comparison: a base and three changed copies.

base.gds holds one cell with a shape on each of met2 (69/20), met4 (71/20) and
the met2 label layer (69/5). drawn.gds moves the met2 shape, which the change
may do; met4.gds moves the met2 shape and the met4 shape, which it may not;
same.gds equals the base, a change that drew nothing; contact.gds moves the met2
shape and places a contact cell whose local interconnect pad lies on nothing of
the base, so the local interconnect mask changes. The label stays in place.
"""

import sys
from pathlib import Path

import klayout.db as db


def write(path, met2_x, met4_x, via=False):
    layout = db.Layout()
    layout.dbu = 0.005
    top = layout.create_cell("top")
    if via:
        # A contact cell as the router's GDS places it, with its own local interconnect pad
        contact = layout.create_cell("L1M1_PR")
        contact.shapes(layout.layer(67, 20)).insert(db.Box(-20, -20, 20, 20))
        contact.shapes(layout.layer(67, 44)).insert(db.Box(-17, -17, 17, 17))
        contact.shapes(layout.layer(68, 20)).insert(db.Box(-30, -20, 30, 20))
        top.insert(db.CellInstArray(contact.cell_index(), db.Trans(db.Vector(2000, 500))))
    top.shapes(layout.layer(69, 20)).insert(db.Box(met2_x, 0, met2_x + 100, 1000))
    top.shapes(layout.layer(71, 20)).insert(db.Box(met4_x, 0, met4_x + 300, 3000))
    top.shapes(layout.layer(69, 5)).insert(db.Text("a", db.Trans(db.Vector(0, 0))))
    layout.write(str(path))


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    write(folder / "base.gds", 0, 0)
    write(folder / "drawn.gds", 200, 0)
    write(folder / "met4.gds", 200, 600)
    write(folder / "same.gds", 0, 0)
    write(folder / "contact.gds", 200, 0, via=True)
    print(f"mask_pairs: wrote base, drawn, met4, same and contact to {folder}")


if __name__ == "__main__":
    main()
