import sys

import klayout.db as db

# One gap of 15 nm on each of M1, M2 and M3 between a long wire and a short stub beside it, whose 18 nm
# ends touch the gap, and one pair of long M2 wires exactly 18 nm apart, which is legal.
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}


def main():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_space_bad")
    for row, (name, (layer, datatype)) in enumerate(LAYERS.items()):
        shapes = top.shapes(layout.layer(layer, datatype))
        y = 2.0 * row
        shapes.insert(db.DBox(0.0, y, 5.0, y + 0.018))
        shapes.insert(db.DBox(1.0, y + 0.033, 1.5, y + 0.051))
    shapes = top.shapes(layout.layer(20, 0))
    shapes.insert(db.DBox(0.0, 8.0, 5.0, 8.018))
    shapes.insert(db.DBox(0.0, 8.036, 5.0, 8.054))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
