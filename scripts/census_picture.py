"""PNG of where an ECO changed the layout: the two databases of a census.

Run in OpenROAD's Python (openroad -no_init -exit -python). Environment:
  CENSUS_START, CENSUS_FINAL  as for scripts/db_census.py
  PICTURE_OUT                 the PNG to write
  PICTURE_WIDTH               pixels across (default 1400)

Draws the region round every change, with a margin of 40 um: the touched
nets' new wiring in red, their old wiring in pale blue, fill shapes taken
out in black, fill shapes laid in green, cells added in orange and cells
removed (filler) in grey. Fails if the two databases do not differ.
"""
import os
import struct
import sys
import zlib

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

MARGIN = 40000


def fail(message):
    print(f"census_picture: FAIL: {message}")
    sys.exit(1)


def load(variable):
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ[variable])
    return db.getChip().getBlock()


def wiring(block, names):
    boxes = []
    for name in names:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        for kind, _what, *rest in eco_wires.wire_shapes(net.getWire()):
            if kind == "box":
                boxes.append(tuple(rest))
            else:
                x, y = rest
                boxes.append((x - 200, y - 200, x + 200, y + 200))
    return boxes


def fills(block):
    return {(f.getTechLayer().getName(), f.getRect().xMin(), f.getRect().yMin(), f.getRect().xMax(),
             f.getRect().yMax()) for f in block.getFills()}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    start, final = load("CENSUS_START"), load("CENSUS_FINAL")
    touched = [n.getName() for n in final.getNets() if odb.dbBoolProperty.find(n, "eco_touched") is not None]
    new_wires = wiring(final, touched)
    old_wires = wiring(start, touched)
    fill_start, fill_final = fills(start), fills(final)
    fill_out = [key[1:] for key in fill_start - fill_final]
    fill_in = [key[1:] for key in fill_final - fill_start]
    start_insts = {i.getName(): i for i in start.getInsts()}
    final_insts = {i.getName(): i for i in final.getInsts()}

    def box(inst):
        b = inst.getBBox()
        return (b.xMin(), b.yMin(), b.xMax(), b.yMax())
    cells_in = [box(final_insts[n]) for n in set(final_insts) - set(start_insts)]
    cells_out = [box(start_insts[n]) for n in set(start_insts) - set(final_insts)]
    changes = new_wires + fill_out + fill_in + cells_in + cells_out
    if not changes:
        fail("the databases do not differ")
    x0 = min(b[0] for b in changes) - MARGIN
    y0 = min(b[1] for b in changes) - MARGIN
    x1 = max(b[2] for b in changes) + MARGIN
    y1 = max(b[3] for b in changes) + MARGIN
    width = int(os.environ.get("PICTURE_WIDTH", "1400"))
    scale = width / (x1 - x0)
    height = max(1, int((y1 - y0) * scale))
    image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

    def paint(boxes, colour, least=1):
        for bx0, by0, bx1, by1 in boxes:
            c0 = int((bx0 - x0) * scale)
            c1 = max(c0 + least, int((bx1 - x0) * scale))
            r1 = height - int((by0 - y0) * scale)
            r0 = min(r1 - least, height - int((by1 - y0) * scale))
            image[max(0, r0):max(0, r1), max(0, c0):max(0, c1)] = colour
    paint(old_wires, (170, 200, 240))
    paint(cells_out, (160, 160, 160), 2)
    paint(new_wires, (220, 30, 30))
    paint(cells_in, (255, 150, 0), 3)
    paint(fill_in, (0, 160, 0), 3)
    paint(fill_out, (0, 0, 0), 3)
    write_png(os.environ["PICTURE_OUT"], image)
    print(f"census_picture: {os.environ['PICTURE_OUT']}: {width} x {height} px, region "
          f"{x0 / 1000:.1f},{y0 / 1000:.1f} to {x1 / 1000:.1f},{y1 / 1000:.1f} um; {len(new_wires)} new wire shapes, "
          f"{len(fill_out)} fill shapes out, {len(fill_in)} in, {len(cells_in)} cells in, {len(cells_out)} out")


main()
