"""Release 1.1 ECO: new cells moved where their pins can be reached.

Run in OpenROAD's Python (openroad -no_init -exit -python). Environment:
  ECO_IN    the cells phase's database (6_1_eco_placed.odb)
  ECO_OUT   the database to write (6_1_eco_cells.odb)

The ECO routes its touched nets with every other net's wiring held where it
is. A new cell's pin is on Metal1, so its net can reach it only through a
via to Metal2 at a point where no other net's Metal2 lies within the
spacing rule, and on from there up to Metal3 or along Metal2. The legalizer
put each new cell in the free sites nearest its point without looking at the
wiring above, and in the first held routing some pins had no such point.

Each new cell (eco_added property) keeps its site if every signal pin has
an access point; otherwise it moves to the nearest free site, in its row or
up to six rows away and up to 40 um along, where every pin has one. An
access point is a point of the pin where a Via1's Metal1 (0.29 by 0.21 um)
fits, with its centre on a half track of Metal2 (0.24 um grid), a Metal3
track (0.42 um grid), the pin's centre or either end of the span; the
Via1's landing on Metal2 keeps 0.21 um from every shape of another net, and
either a Via2 at the same point does so on Metal2 and Metal3 or Metal2 is
free for 0.6 um above or below.
Only new cells move; no start cell moves. Stops with an error when a cell has
no such site.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

SPACING = 210
TRACK_X = 480
TRACK_Y = 420
SEARCH_X = 40000
SEARCH_ROWS = 6
ESCAPE = 600


def fail(message):
    print(f"eco_clear_pin_access: FAIL: {message}")
    sys.exit(1)


class Shapes:
    """Boxes of one layer in 10 um bins."""

    BIN = 10000

    def __init__(self):
        self.bins = {}

    def add(self, box):
        for bx in range(box[0] // self.BIN, box[2] // self.BIN + 1):
            for by in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                self.bins.setdefault((bx, by), []).append(box)

    def hits(self, box):
        for bx in range(box[0] // self.BIN, box[2] // self.BIN + 1):
            for by in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                for other in self.bins.get((bx, by), ()):
                    if other[0] < box[2] and box[0] < other[2] and other[1] < box[3] and box[1] < other[3]:
                        return True
        return False


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def via_boxes(via, x, y):
    out = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None:
            out.append((layer.getName(), (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return out


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ECO_IN"])
    block = db.getChip().getBlock()
    tech = db.getTech()

    new_cells = [i for i in block.getInsts() if odb.dbBoolProperty.find(i, "eco_added")]
    if not new_cells:
        fail("no instance carries the eco_added property")
    region = None
    for inst in new_cells:
        b = inst.getBBox()
        box = (b.xMin(), b.yMin(), b.xMax(), b.yMax())
        region = box if region is None else (min(region[0], box[0]), min(region[1], box[1]), max(region[2], box[2]), max(region[3], box[3]))
    region = grow(region, 60000)

    def inside(box):
        return box[0] < region[2] and region[0] < box[2] and box[1] < region[3] and region[1] < box[3]

    # Metal2 and Metal3 of every net that keeps its wiring, and of the supplies
    layers = {"Metal2": Shapes(), "Metal3": Shapes()}
    for net in block.getNets():
        if odb.dbBoolProperty.find(net, "eco_touched"):
            if net.getWire() is not None:
                fail(f"touched net {net.getName()} still has wiring")
            continue
        wire = net.getWire()
        if wire is not None:
            for shape in eco_wires.wire_shapes(wire):
                if shape[0] == "via":
                    boxes = via_boxes(shape[1], shape[2], shape[3])
                else:
                    boxes = [(shape[1].getName(), tuple(shape[2:]))]
                for name, box in boxes:
                    if name in layers and inside(box):
                        layers[name].add(box)
        for special_wire in net.getSWires():
            for sbox in special_wire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia()
                    if via is None:
                        continue
                    x, y = sbox.getViaXY()
                    for name, box in via_boxes(via, x, y):
                        if name in layers and inside(box):
                            layers[name].add(box)
                else:
                    name = sbox.getTechLayer().getName()
                    box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
                    if name in layers and inside(box):
                        layers[name].add(box)
    for obstruction in block.getObstructions():
        b = obstruction.getBBox()
        name = b.getTechLayer().getName()
        box = (b.xMin(), b.yMin(), b.xMax(), b.yMax())
        if name in layers and inside(box):
            layers[name].add(box)

    via1 = tech.findVia("Via1_XY")
    via2 = tech.findVia("Via2_YX")
    if via1 is None or via2 is None:
        fail("no Via1_XY or Via2_YX in the technology")

    def free(boxes):
        return not any(layers[name].hits(grow(box, SPACING)) for name, box in boxes if name in layers)

    def access_point(box):
        """An access point for a Metal1 pin box, or None."""
        # The via's Metal1 (0.29 by 0.21 um) inside the pin: its centre
        # on a half track, at either end of that span or in the middle
        low_x, high_x = box[0] + 145, box[2] - 145
        low_y, high_y = box[1] + 105, box[3] - 105
        centre = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
        if low_x > high_x:
            low_x = high_x = centre[0]
        if low_y > high_y:
            low_y = high_y = centre[1]
        half = TRACK_X // 2
        xs = sorted({low_x, high_x, centre[0]} | set(range(-(-low_x // half) * half, high_x + 1, half)))
        ys = sorted({low_y, high_y, centre[1]} | set(range(-(-low_y // TRACK_Y) * TRACK_Y, high_y + 1, TRACK_Y)))
        for x in xs:
            for y in ys:
                if reachable_at(x, y):
                    return (x, y)
        return None

    def reachable_at(x, y):
        landing = [b for b in via_boxes(via1, x, y) if b[0] == "Metal2"]
        if not free(landing):
            return False
        if free(via_boxes(via2, x, y)):
            return True
        up = ("Metal2", (x - 100, y, x + 100, y + ESCAPE))
        down = ("Metal2", (x - 100, y - ESCAPE, x + 100, y))
        return free([up]) or free([down])

    def placer(inst, x, y, orient):
        master = inst.getMaster()
        width = master.getWidth()
        height = master.getHeight()
        if orient not in ("R0", "MX", "MY", "R180"):
            fail(f"{inst.getName()} in orientation {orient}")
        flip_x = orient in ("MY", "R180")
        flip_y = orient in ("MX", "R180")
        return lambda px, py: (x + (width - px if flip_x else px), y + (height - py if flip_y else py))

    def pin_boxes(inst, x, y, orient):
        """Metal1 boxes of each signal pin of inst with its placed box's
        lower left at x, y in orientation orient."""
        master = inst.getMaster()
        place = placer(inst, x, y, orient)
        pins = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    layer = geometry.getTechLayer()
                    if layer is None or layer.getName() != "Metal1":
                        continue
                    ax, ay = place(geometry.xMin(), geometry.yMin())
                    bx, by = place(geometry.xMax(), geometry.yMax())
                    pins.setdefault(mterm.getName(), []).append((min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
        return pins

    # The router's own access points
    # The detailed router routes a cell's pin to one access point of the
    # pattern it chose for the cell, and release 1.0's router stored each
    # start cell's preferred point, as an offset from the placed cell's lower
    # left in its orientation. A new cell of a master and orientation that a
    # start cell has takes that start cell's points; each is checked to lie
    # in its pin on the start cell.
    router_points = {}
    for inst in block.getInsts():
        if odb.dbBoolProperty.find(inst, "eco_added"):
            continue
        key = (inst.getMaster().getName(), inst.getOrient())
        if key in router_points or key[0] not in {c.getMaster().getName() for c in new_cells}:
            continue
        x, y = inst.getLocation()
        boxes = pin_boxes(inst, x, y, inst.getOrient())
        points = {}
        for pin in boxes:
            access = inst.findITerm(pin).getPrefAccessPoints()
            if not access:
                points = None
                break
            px, py = access[0].getPoint()
            ax, ay = x + px, y + py
            if not any(b[0] <= ax <= b[2] and b[1] <= ay <= b[3] for b in boxes[pin]):
                fail(f"the stored access point of {inst.getName()}/{pin} is not in its pin")
            points[pin] = (px, py)
        if points:
            router_points[key] = points
    print(f"eco_clear_pin_access: router access points for {len(router_points)} masters and orientations: "
          + ", ".join(f"{m} {o}" for m, o in sorted(router_points)))

    def all_pins_reached(inst, x, y, orient, strict):
        """strict: at the router's stored points where known; else at any
        access point of the pin's shape."""
        points = router_points.get((inst.getMaster().getName(), orient))
        if strict and points is not None:
            return all(reachable_at(x + px, y + py) for px, py in points.values())
        if strict:
            return False
        for pin, boxes in pin_boxes(inst, x, y, orient).items():
            if not any(access_point(box) for box in boxes):
                return False
        return True

    # Occupancy of the rows
    rows = list(block.getRows())
    placed = Shapes()
    for inst in block.getInsts():
        if odb.dbBoolProperty.find(inst, "eco_added"):
            continue
        b = inst.getBBox()
        box = (b.xMin(), b.yMin(), b.xMax(), b.yMax())
        if inside(box):
            placed.add(box)
    for blockage in block.getBlockages():
        if blockage.isSoft():
            continue
        b = blockage.getBBox()
        box = (b.xMin(), b.yMin(), b.xMax(), b.yMax())
        if inside(box):
            placed.add(box)
    new_boxes = {}
    for inst in new_cells:
        b = inst.getBBox()
        new_boxes[inst.getName()] = (b.xMin(), b.yMin(), b.xMax(), b.yMax())

    def overlaps_new(name, box):
        for other, other_box in new_boxes.items():
            if other != name and other_box[0] < box[2] and box[0] < other_box[2] and other_box[1] < box[3] and box[1] < other_box[3]:
                return True
        return False

    moved = 0
    loose = 0
    for inst in sorted(new_cells, key=lambda i: i.getName()):
        name = inst.getName()
        x, y = inst.getLocation()
        orient = inst.getOrient()
        if all_pins_reached(inst, x, y, orient, True):
            print(f"eco_clear_pin_access: {name} stays at {x / 1000:.2f},{y / 1000:.2f}")
            continue
        width = inst.getMaster().getWidth()
        height = inst.getMaster().getHeight()
        candidates = []
        for row in rows:
            rb = row.getBBox()
            if abs(rb.yMin() - y) > SEARCH_ROWS * height or rb.xMin() > x + SEARCH_X or rb.xMax() < x - SEARCH_X:
                continue
            site = row.getSite().getWidth()
            origin_x, origin_y = row.getOrigin()
            for step in range(max(0, (x - SEARCH_X - origin_x) // site), (x + SEARCH_X - origin_x) // site + 1):
                cx = origin_x + step * site
                if cx + width > rb.xMax():
                    break
                box = (cx, origin_y, cx + width, origin_y + height)
                if placed.hits(box) or overlaps_new(name, box):
                    continue
                candidates.append((abs(cx - x) + abs(origin_y - y), cx, origin_y, row.getOrient()))
        candidates.sort()
        found = None
        for strict in (True, False):
            for distance, cx, cy, corient in candidates:
                if all_pins_reached(inst, cx, cy, corient, strict):
                    found = (cx, cy, corient, strict)
                    break
            if found:
                break
        if found is None:
            fail(f"no free site with every pin reachable within {SEARCH_ROWS} rows and {SEARCH_X / 1000:.0f} um of {name}")
        cx, cy, corient, strict = found
        how = "at the router's points" if strict else "at some point of each pin only"
        if not strict:
            loose += 1
        if (cx, cy, corient) == (x, y, orient):
            print(f"eco_clear_pin_access: {name} stays at {x / 1000:.2f},{y / 1000:.2f}, reachable {how}")
            continue
        inst.setOrient(corient)
        inst.setLocation(cx, cy)
        new_boxes[name] = (cx, cy, cx + width, cy + height)
        moved += 1
        print(f"eco_clear_pin_access: {name} moved from {x / 1000:.2f},{y / 1000:.2f} to {cx / 1000:.2f},{cy / 1000:.2f} {corient}, reachable {how}")
    print(f"eco_clear_pin_access: {moved} of {len(new_cells)} new cells moved, {loose} reachable only at points other than the router's")
    odb.write_db(db, os.environ["ECO_OUT"])


main()
