# ===========================================================================
# bad_gds.py  GDS with one gate on an unprotected Metal1 plate
# ===========================================================================

import sys

import klayout.db as db

# Kit layers as GDS layer and datatype
ACTIV   = (1, 0)
GATPOLY = (5, 0)
CONT    = (6, 0)
METAL1  = (8, 0)


def box(cell, layout, layer, left, bottom, right, top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(left, bottom, right, top))


def main():
    if len(sys.argv) != 2:
        print("usage: bad_gds.py OUT.gds")
        return 2
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_fault")

    # A 0.13 um by 1 um gate, its poly contacted beside the active area
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, GATPOLY, 0.435, -0.3, 0.565, 1.8)
    box(cell, layout, GATPOLY, 0.3, 1.4, 0.7, 1.8)
    box(cell, layout, CONT, 0.42, 1.52, 0.58, 1.68)

    # A 40 um square of Metal1 on the gate, over 10,000 times its area
    box(cell, layout, METAL1, 0.3, 1.4, 40.3, 41.4)

    layout.write(sys.argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main())
