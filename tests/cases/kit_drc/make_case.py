"""Writes the bad case of scripts/kit_drc.py: a GDS of TopMetal2 lines.

  python3 tests/cases/kit_drc/make_case.py OUT.gds

The GDS is written at run time and is not kept. Its cell kit_drc_case holds
three pairs of TopMetal2 (134/0) lines, 300 um long and 100 um apart:

- 10 um wide, 3 um apart: breaks TM2.bR (5 um beside a line wider than
  5 um over a run of more than 50 um), as release 1.2's supply ring did;
- 8 um wide, 5 um apart: the supply ring as it is drawn now, legal;
- 4 um wide, 3 um apart: no line is wider than 5 um, legal.

Every shape is legal under TM2.a and TM2.b, so the kit's topmetal2 table
must report exactly one TM2.bR marker.
"""
import sys

import klayout.db as db

PAIRS = [(10.0, 3.0), (8.0, 5.0), (4.0, 3.0)]
LENGTH = 300.0


def main(path):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("kit_drc_case")
    layer = layout.layer(134, 0)
    x = 0.0
    for width, space in PAIRS:
        for y in (0.0, width + space):
            cell.shapes(layer).insert(db.DBox(x, y, x + LENGTH, y + width))
        x += LENGTH + 100.0
    layout.write(path)


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
