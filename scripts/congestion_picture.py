# Usage: PICTURE_ODB=X.odb PICTURE_OUT=Y.png [PICTURE_WIDTH=800] openroad -python -no_init -exit scripts/congestion_picture.py
import os
import struct
import sys
import zlib

import numpy
import odb

THRESHOLDS = (0.8, 0.9, 1.0)
MACRO_GREY = (160, 160, 160)


# OpenROAD's Python prints a traceback for sys.exit, so a failure ends the
# process directly after flushing what was printed.
def fail(message):
    print(f"congestion_picture: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + row.tobytes() for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


def colour_of(ratio):
    # White to blue up to 80%, then one flat colour for each band of the summary.
    pixels = numpy.full(ratio.shape + (3,), 255, dtype=numpy.uint8)
    low = numpy.clip(numpy.nan_to_num(ratio) / THRESHOLDS[0], 0.0, 1.0)[..., None]
    pixels[:] = (255 - low * (255 - numpy.array([48, 96, 192]))).astype(numpy.uint8)
    for threshold, colour in zip(THRESHOLDS, ((240, 208, 64), (224, 128, 32), (192, 0, 0))):
        pixels[ratio > threshold] = colour
    pixels[numpy.isnan(ratio)] = (255, 255, 255)
    return pixels


odb_path = os.environ.get("PICTURE_ODB", "")
out_png = os.environ.get("PICTURE_OUT", "")
width = int(os.environ.get("PICTURE_WIDTH", "800"))
if not odb_path or not out_png:
    fail("set PICTURE_ODB and PICTURE_OUT")
if not os.path.isfile(odb_path):
    fail(f"no database {odb_path}")

database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
grid = block.getGCellGrid()
if grid is None:
    fail(f"{odb_path} has no gcell grid; run global_route first")
grid_x = numpy.array(grid.getGridX())
grid_y = numpy.array(grid.getGridY())
if len(grid_x) == 0 or len(grid_y) == 0:
    fail(f"{odb_path} has a gcell grid without grid lines")

# Capacity and usage of each routing layer
# The global router stores as usage the wires plus the tracks it took away
# for obstructions and layer adjustments, against the layer's full track count.
layers = []
for layer in database.getTech().getLayers():
    if layer.getType() != "ROUTING":
        continue
    capacity = numpy.zeros((len(grid_y), len(grid_x)))
    usage = numpy.zeros((len(grid_y), len(grid_x)))
    for column in range(len(grid_x)):
        for row in range(len(grid_y)):
            capacity[row, column] = grid.getCapacity(layer, column, row)
            usage[row, column] = grid.getUsage(layer, column, row)
    if capacity.sum() > 0:
        layers.append((layer.getName(), layer.getDirection()[0], capacity, usage))
if not layers:
    fail(f"{odb_path} has a gcell grid but no layer in it has capacity")
if sum(usage.sum() for _, _, _, usage in layers) == 0:
    fail(f"{odb_path} has a gcell grid but no usage on any layer")

ratios = []
for _, _, capacity, usage in layers:
    ratio = numpy.full(capacity.shape, numpy.nan)
    numpy.divide(usage, capacity, out=ratio, where=capacity > 0)
    ratios.append(ratio)
worst = numpy.fmax.reduce(ratios)

# Gcells under macros
# Their tracks are all blocked, so they read 100% and are kept out of the shares.
die = block.getDieArea()
centre_x = (grid_x + numpy.append(grid_x[1:], die.xMax())) / 2
centre_y = (grid_y + numpy.append(grid_y[1:], die.yMax())) / 2
under_macro = numpy.zeros(worst.shape, dtype=bool)
macros = [instance.getBBox() for instance in block.getInsts() if instance.getMaster().isBlock()]
for box in macros:
    inside_x = (centre_x > box.xMin()) & (centre_x < box.xMax())
    inside_y = (centre_y > box.yMin()) & (centre_y < box.yMax())
    under_macro |= inside_y[:, None] & inside_x[None, :]

# Summary
micron = block.getDbUnitsPerMicron()
print(f"congestion_picture: {odb_path}")
print(f"gcells: {len(grid_x)} x {len(grid_y)}, pitch {(grid_x[1] - grid_x[0]) / micron:.2f} um; "
      f"{under_macro.sum()} under {len(macros)} macros are left out of the shares")
print("usage counts wires and the tracks lost to obstructions and layer adjustments, so 100% leaves no track free")
print("the picture shows the worst layer of each gcell")
print(f"{'layer':10} {'dir':3} {'gcells':>7} {'>80%':>7} {'>90%':>7} {'>100%':>7} {'max':>7}")
table = [(name, direction, ratio) for (name, direction, _, _), ratio in zip(layers, ratios)]
for name, direction, ratio in table + [("worst", "-", worst)]:
    counted = ratio[~under_macro & ~numpy.isnan(ratio)]
    shares = [f"{100.0 * (counted > threshold).mean():6.2f}%" for threshold in THRESHOLDS]
    print(f"{name:10} {direction:3} {counted.size:7d} {' '.join(shares)} {100.0 * counted.max():6.1f}%")

# Heat map, one gcell lookup for each pixel
height = max(1, round(width * die.dy() / die.dx()))
pixel_x = die.xMin() + (numpy.arange(width) + 0.5) * die.dx() / width
pixel_y = die.yMax() - (numpy.arange(height) + 0.5) * die.dy() / height
column = numpy.clip(numpy.searchsorted(grid_x, pixel_x, side="right") - 1, 0, len(grid_x) - 1)
row = numpy.clip(numpy.searchsorted(grid_y, pixel_y, side="right") - 1, 0, len(grid_y) - 1)
pixels = colour_of(worst[row[:, None], column[None, :]])
pixels[under_macro[row[:, None], column[None, :]]] = MACRO_GREY

# Macro and die outlines
scale = width / die.dx()
for box in macros + [die]:
    left = int((box.xMin() - die.xMin()) * scale)
    right = min(width - 1, int((box.xMax() - die.xMin()) * scale))
    top = int((die.yMax() - box.yMax()) * scale)
    bottom = min(height - 1, int((die.yMax() - box.yMin()) * scale))
    pixels[top:bottom + 1, [left, right]] = 0
    pixels[[top, bottom], left:right + 1] = 0

write_png(out_png, pixels)
print("colours: white to blue up to 80%, yellow above 80%, orange above 90%, red above 100%, macros grey")
print("wrote", out_png)
