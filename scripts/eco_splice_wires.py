"""Release 1.1 ECO: the touched nets' new wiring into the cells stage's database.

Run in OpenROAD's Python (openroad -no_init -exit -python). Environment:
  ECO_IN          the cells stage's database (6_1_eco_cells.odb)
  ECO_SCRATCH_DB  the routed held copy (eco_release_1_1_scratch.tcl)
  ECO_OUT         the database to write

Checks first that the copy is what it must be: the same instances at the
same places (apart from antenna diodes that its antenna rounds added), the
same nets with the same pins, and each held net's special wiring the very
shapes of its wiring in ECO_IN. Then each touched net's wiring is written
anew into ECO_IN's net, path by path through the wire encoder, each diode is
placed and connected, and each touched net's shapes are compared with the
copy's. Any difference stops the script with an error.
"""
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402


def fail(message):
    print(f"eco_splice_wires: FAIL: {message}")
    sys.exit(1)


def wire_shapes(wire):
    return eco_wires.named(eco_wires.wire_shapes(wire))


def special_shapes(net):
    shapes = []
    for special_wire in net.getSWires():
        for box in special_wire.getWires():
            if box.isVia():
                x, y = box.getViaXY()
                shapes.append(("via", box.getTechVia().getName(), x, y))
            else:
                shapes.append(("box", box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def pins(net):
    return sorted([(i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms()]
                  + [("PIN", b.getName()) for b in net.getBTerms()])


def copy_wire(source, target_net, tech, block):
    """Encode source (a dbWire of the copy) into a new wire of target_net."""
    if target_net.getWire() is not None:
        fail(f"{target_net.getName()} already has wiring in ECO_IN")
    offsets = eco_wires.patch_offsets(source)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    junctions = {}

    def layer_of(layer):
        found = tech.findLayer(layer.getName())
        if found is None:
            fail(f"no layer {layer.getName()}")
        return found

    def rule_after():
        if decoder.peek() != odb.dbWireDecoder.RULE:
            return None
        decoder.next()
        rule = decoder.getRule()
        ndr = rule.getNonDefaultRule()
        target_ndr = block.findNonDefaultRule(ndr.getName()) or tech.findNonDefaultRule(ndr.getName())
        if target_ndr is None:
            fail(f"no non-default rule {ndr.getName()} in ECO_IN")
        target_rule = target_ndr.getLayerRule(layer_of(rule.getLayer()))
        if target_rule is None:
            fail(f"rule {ndr.getName()} has no {rule.getLayer().getName()} entry in ECO_IN")
        return target_rule

    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            layer = layer_of(decoder.getLayer())
            wire_type = decoder.getWireType()
            rule = rule_after()
            if rule is None:
                encoder.newPath(layer, wire_type)
            else:
                encoder.newPath(layer, wire_type, rule)
        elif op == odb.dbWireDecoder.JUNCTION:
            junction = junctions.get(decoder.getJunctionValue())
            if junction is None:
                fail(f"{target_net.getName()}: a branch from an unknown junction")
            wire_type = decoder.getWireType()
            rule = rule_after()
            if rule is None:
                encoder.newPath(junction, wire_type)
            else:
                encoder.newPath(junction, wire_type, rule)
        elif op == odb.dbWireDecoder.SHORT:
            junction = junctions.get(decoder.getJunctionValue())
            if junction is None:
                fail(f"{target_net.getName()}: a short from an unknown junction")
            layer = layer_of(decoder.getLayer())
            wire_type = decoder.getWireType()
            rule = rule_after()
            if rule is None:
                encoder.newPathShort(junction, layer, wire_type)
            else:
                encoder.newPathShort(junction, layer, wire_type, rule)
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"no via {decoder.getTechVia().getName()} in ECO_IN")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == odb.dbWireDecoder.RECT:
            if not offsets:
                fail(f"{target_net.getName()}: more patches decoded than found")
            encoder.addRect(*offsets.pop(0))
        elif op == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            target = block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName())
            encoder.addITerm(target)
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"{target_net.getName()}: wire opcode {op} is not copied")
    if offsets:
        fail(f"{target_net.getName()}: patches that the decoder did not meet")
    encoder.end()


def main():
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, os.environ["ECO_IN"])
    block = target_db.getChip().getBlock()
    tech = target_db.getTech()
    source_db = odb.dbDatabase.create()
    odb.read_db(source_db, os.environ["ECO_SCRATCH_DB"])
    source = source_db.getChip().getBlock()

    # Instances: the same, where they were, apart from new diodes
    diodes = []
    for inst in source.getInsts():
        target = block.findInst(inst.getName())
        if target is None:
            if inst.getMaster().getName() != "sg13g2_antennanp":
                fail(f"the copy has a new {inst.getMaster().getName()} {inst.getName()}")
            diodes.append(inst)
            continue
        if (target.getMaster().getName() != inst.getMaster().getName() or target.getLocation() != inst.getLocation()
                or target.getOrient() != inst.getOrient()):
            fail(f"{inst.getName()} differs between the copy and ECO_IN")
    if len(source.getInsts()) - len(diodes) != len(block.getInsts()):
        fail("the copy lacks instances of ECO_IN")

    # Nets: the same pins; held nets' special wiring the same shapes
    touched = []
    held = 0
    diode_names = {d.getName() for d in diodes}
    for net in block.getNets():
        copy = source.findNet(net.getName())
        if copy is None:
            fail(f"the copy has no net {net.getName()}")
        copy_pins = [p for p in pins(copy) if p[0] not in diode_names]
        if copy_pins != pins(net):
            fail(f"{net.getName()} has other pins in the copy")
        if net.isSpecial():
            continue
        if odb.dbBoolProperty.find(net, "eco_touched"):
            if copy.isSpecial() or copy.getWire() is None:
                fail(f"touched net {net.getName()} is not routed in the copy")
            touched.append((net, copy))
            continue
        if net.getWire() is None:
            if copy.getWire() is not None or copy.getSWires():
                fail(f"{net.getName()} has no wiring in ECO_IN but has some in the copy")
            continue
        if not copy.isSpecial() or copy.getWire() is not None:
            fail(f"untouched net {net.getName()} is not held in the copy")
        if special_shapes(copy) != wire_shapes(net.getWire()):
            fail(f"the copy's held wiring of {net.getName()} is not its wiring in ECO_IN")
        held += 1
    if len(source.getNets()) != len(block.getNets()):
        fail("the copy has nets that ECO_IN lacks")

    # Diodes, as the copy placed and connected them
    for diode in diodes:
        master = target_db.findMaster(diode.getMaster().getName())
        inst = odb.dbInst_create(block, master, diode.getName())
        inst.setOrient(diode.getOrient())
        inst.setLocation(*diode.getLocation())
        inst.setPlacementStatus(diode.getPlacementStatus())
        for iterm in diode.getITerms():
            if iterm.getNet() is None or iterm.getNet().isSpecial():
                continue
            inst.findITerm(iterm.getMTerm().getName()).connect(block.findNet(iterm.getNet().getName()))
        print(f"eco_splice_wires: diode {diode.getName()} on {inst.findITerm('A').getNet().getName()}")

    # Touched nets' wiring, then each compared with the copy's
    for net, copy in touched:
        copy_wire(copy.getWire(), net, tech, block)
        if wire_shapes(net.getWire()) != wire_shapes(copy.getWire()):
            fail(f"the spliced wiring of {net.getName()} is not the copy's")
    print(f"eco_splice_wires: {held} held nets equal to ECO_IN, {len(touched)} touched nets spliced, {len(diodes)} diodes")
    odb.write_db(target_db, os.environ["ECO_OUT"])


main()
