"""Release 1.1 ECO: release 1.0's metal fill, kept wherever the ECO's new
cells and wires leave it room.

Run in OpenROAD's Python (openroad -no_init -exit -python). Environment:
  ECO_IN          the route stage's database (6_2_eco_route.odb), which holds
                  no fill
  ECO_FILL_FROM   release 1.0's final database, whose fill is copied
  ECO_FILL_RULES  the fill rules (the flow platform's fill.json, as the final
                  stage reads it): space_to_non_fill of each layer
  ECO_OUT         the database to write

Every fill shape of release 1.0 is copied in its order, except a shape that
lies closer than its layer's space_to_non_fill to a shape of a touched net's
new wiring (segments, patches and the via enclosures on that layer) or, on
Metal1, to a cell that the ECO added. Release 1.0's fill was clear of every
other net and cell, and those are where they were, so no fill is laid
anywhere else and the places that the touched nets' old wiring left are not
filled again. Stops with an error when ECO_IN already has fill or no
touched wiring, or when a layer of the fill has no rule.
"""
import collections
import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

TILE = 20000  # dbu; the index's bin size


def fail(message):
    print(f"eco_keep_fill: FAIL: {message}")
    sys.exit(1)


def load(variable):
    path = os.environ.get(variable)
    if not path or not os.path.isfile(path):
        fail(f"{variable} names no database: {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def touched(net):
    return odb.dbBoolProperty.find(net, "eco_touched") is not None


def wiring_shapes(block):
    """The touched nets' wiring, as (layer, box) in dbu."""
    shapes = []
    for net in block.getNets():
        if not touched(net) or net.getWire() is None:
            continue
        for kind, what, *rest in eco_wires.wire_shapes(net.getWire()):
            if kind == "box":
                shapes.append((what.getName(), tuple(rest)))
                continue
            x, y = rest
            for box in what.getBoxes():
                if box.getTechLayer().getType() != "ROUTING":
                    continue
                shapes.append((box.getTechLayer().getName(),
                               (x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())))
    return shapes


def main():
    target_db = load("ECO_IN")
    source_db = load("ECO_FILL_FROM")
    block = target_db.getChip().getBlock()
    source = source_db.getChip().getBlock()
    if len(list(block.getFills())):
        fail("ECO_IN already has fill")
    rules_path = os.environ.get("ECO_FILL_RULES")
    if not rules_path or not os.path.isfile(rules_path):
        fail(f"ECO_FILL_RULES names no file: {rules_path}")
    rules = json.load(open(rules_path))["layers"]
    units = block.getDbUnitsPerMicron()
    spacing = {}
    for name, rule in rules.items():
        spacing[rule["name"]] = round(rule["non-opc"]["space_to_non_fill"] * units)
    tech = target_db.getTech()

    # Added cells: every instance that release 1.0 does not have, the
    # antenna diodes included, apart from filler
    start_names = {inst.getName() for inst in source.getInsts()}
    shapes = wiring_shapes(block)
    if not shapes:
        fail("ECO_IN has no touched net with wiring")
    added_cells = [inst for inst in block.getInsts()
                   if inst.getName() not in start_names and not inst.getMaster().getName().startswith("sg13g2_fill")]
    for inst in added_cells:
        box = inst.getBBox()
        shapes.append(("Metal1", (box.xMin(), box.yMin(), box.xMax(), box.yMax())))

    index = collections.defaultdict(list)
    for layer, (x0, y0, x1, y1) in shapes:
        if layer not in spacing:
            continue
        space = spacing[layer]
        bloated = (x0 - space, y0 - space, x1 + space, y1 + space)
        for tx in range(bloated[0] // TILE, bloated[2] // TILE + 1):
            for ty in range(bloated[1] // TILE, bloated[3] // TILE + 1):
                index[(layer, tx, ty)].append(bloated)

    kept = collections.Counter()
    dropped = collections.Counter()
    for fill in source.getFills():
        layer_name = fill.getTechLayer().getName()
        if layer_name not in spacing:
            fail(f"fill on {layer_name}, which has no rule in {rules_path}")
        rect = fill.getRect()
        x0, y0, x1, y1 = rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()
        clash = False
        for tx in range(x0 // TILE, x1 // TILE + 1):
            for ty in range(y0 // TILE, y1 // TILE + 1):
                for bx0, by0, bx1, by1 in index.get((layer_name, tx, ty), ()):
                    if x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
                        clash = True
                        break
                if clash:
                    break
            if clash:
                break
        if clash:
            dropped[layer_name] += 1
            continue
        layer = tech.findLayer(layer_name)
        if odb.dbFill_create(block, False, 0, layer, x0, y0, x1, y1) is None:
            fail(f"cannot copy a fill shape on {layer_name}")
        kept[layer_name] += 1

    for layer in sorted(set(kept) | set(dropped)):
        print(f"eco_keep_fill: {layer}: {kept[layer]} kept, {dropped[layer]} dropped beside new wiring")
    print(f"eco_keep_fill: {sum(kept.values())} of {sum(kept.values()) + sum(dropped.values())} fill shapes kept, "
          f"{len(shapes)} new shapes ({len(added_cells)} added cells), no fill laid elsewhere")
    odb.write_db(target_db, os.environ["ECO_OUT"])


main()
