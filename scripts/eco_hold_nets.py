"""Release 1.1 ECO: the held copy of the cells stage's database.

Run in OpenROAD's Python (openroad -no_init -exit -python). Environment:
  ECO_IN        the cells stage's database (6_1_eco_cells.odb)
  ECO_HELD_DEF  the DEF to write
  ECO_KEEPOUT   optional: NET:LAYER:MARGIN_UM[,...]; a routing blockage on
                LAYER round each of NET's wire shapes there, MARGIN_UM wide
                on each side, so that new wires keep that distance from it.
                NET is a net's name or INSTANCE/PIN for the net on that pin.

Every net that the ECO did not touch (no eco_touched property) and that has
wiring becomes a special net whose special wiring is the same shapes: each
wire segment and each patch as a box on its layer, each via at its origin. A detailed router
routing the written copy can then route the touched nets only and can rip
up nothing else. The copy is a scratch file for routing; the splice
(scripts/eco_splice_wires.py) takes the touched nets' new wiring back into
the cells stage's own database. Stops with an error on an untouched net
with two or more pins and no wiring, since the router would route it.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402


def fail(message):
    print(f"eco_hold_nets: FAIL: {message}")
    sys.exit(1)


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["ECO_IN"])
    block = db.getChip().getBlock()
    tech = db.getTech()

    keepouts = []
    for item in filter(None, os.environ.get("ECO_KEEPOUT", "").split(",")):
        name, layer_name, margin = item.split(":")
        if "/" in name:
            inst_name, pin_name = name.rsplit("/", 1)
            inst = block.findInst(inst_name)
            iterm = inst.findITerm(pin_name) if inst is not None else None
            net = iterm.getNet() if iterm is not None else None
        else:
            net = block.findNet(name)
        layer = tech.findLayer(layer_name)
        if net is None or layer is None or net.getWire() is None:
            fail(f"keep-out {item}: no such routed net or layer")
        keepouts.append((net, layer, round(float(margin) * 1000)))

    held = touched = single = shapes_written = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        if odb.dbBoolProperty.find(net, "eco_touched"):
            touched += 1
            continue
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) >= 2:
                fail(f"untouched net {net.getName()} has {len(net.getITerms()) + len(net.getBTerms())} pins and no wiring")
            single += 1
            continue
        shapes = eco_wires.wire_shapes(wire)
        # A special wire of shape type NONE is extended by half its width at
        # both ends when the detailed router reads it, which would make each
        # held wire 0.1 um longer there than it is; any other shape type is
        # read as it is drawn.
        special_wire = odb.dbSWire_create(net, "ROUTED")
        for shape in shapes:
            if shape[0] == "via":
                odb.dbSBox_create(special_wire, shape[1], shape[2], shape[3], "IOWIRE")
            else:
                odb.dbSBox_create(special_wire, shape[1], shape[2], shape[3], shape[4], shape[5], "IOWIRE")
        shapes_written += len(shapes)
        odb.dbWire_destroy(wire)
        net.setSpecial()
        for iterm in net.getITerms():
            iterm.setSpecial()
        held += 1

    blockages = 0
    for net, layer, margin in keepouts:
        for box in net.getSWires()[0].getWires():
            if box.isVia() or box.getTechLayer().getName() != layer.getName():
                continue
            odb.dbObstruction_create(block, layer, box.xMin() - margin, box.yMin() - margin,
                                     box.xMax() + margin, box.yMax() + margin)
            blockages += 1
        print(f"eco_hold_nets: keep-out of {margin / 1000:.2f} um on {layer.getName()} round {net.getName()}")
        if odb.dbBoolProperty.find(net, "eco_touched"):
            fail(f"keep-out net {net.getName()} is a touched net")

    print(f"eco_hold_nets: {held} nets held as special wiring ({shapes_written} shapes), "
          f"{touched} touched nets left to route, {single} untouched nets with one pin, {blockages} keep-out boxes")
    if touched == 0:
        fail("no net carries the eco_touched property")
    odb.write_def(block, os.environ["ECO_HELD_DEF"])


main()
