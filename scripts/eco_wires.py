"""Shapes of a routed net's wire, for the release 1.1 ECO scripts.

Imported by eco_hold_nets.py, eco_splice_wires.py and
eco_clear_pin_access.py, which run in OpenROAD's Python.

OpenDB's path iterator gives a wire's segments and vias but not its patches
(the RECT entries that the detailed router adds for minimum area), and the
wire decoder cannot hand a patch's offsets to Python. The offsets are read
from the wire's raw entries instead: a RECT entry (opcode 14) holds the first
offset and is followed by three operand entries (opcode 11) with the rest.
"""
import odb

RECT_OPCODE = 14
OPERAND_OPCODE = 11
OPCODE_MASK = 0x1F


class WireError(Exception):
    pass


def patch_offsets(wire):
    """The offsets (dx1, dy1, dx2, dy2) of each patch, in wire order."""
    offsets = []
    index = 0
    length = wire.length()
    while index < length:
        if wire.getOpcode(index) & OPCODE_MASK == RECT_OPCODE:
            if index + 3 >= length or any(wire.getOpcode(index + k) & OPCODE_MASK != OPERAND_OPCODE for k in (1, 2, 3)):
                raise WireError(f"{wire.getNet().getName()}: a patch entry at {index} without its three operands")
            offsets.append(tuple(wire.getData(index + k) for k in range(4)))
            index += 4
        else:
            index += 1
    return offsets


def patches(wire):
    """Each patch as (layer, (x1, y1, x2, y2)), from the point and layer of
    the path that it follows."""
    offsets = patch_offsets(wire)
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif op == odb.dbWireDecoder.RECT:
            if not offsets:
                raise WireError(f"{wire.getNet().getName()}: more patches decoded than entries found")
            if point is None or layer is None:
                raise WireError(f"{wire.getNet().getName()}: a patch before any point")
            dx1, dy1, dx2, dy2 = offsets.pop(0)
            found.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
    if offsets:
        raise WireError(f"{wire.getNet().getName()}: patch entries that the decoder did not meet")
    return found


def wire_shapes(wire):
    """Every shape of a wire: ("box", layer, x1, y1, x2, y2) for segments and
    patches, ("via", tech via, x, y) for vias at their origin."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    raise WireError(f"{wire.getNet().getName()} has a block via")
                shapes.append(("via", via, path_shape.point.x(), path_shape.point.y()))
            else:
                shapes.append(("box", shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer, box in patches(wire):
        shapes.append(("box", layer, *box))
    return shapes


def named(shapes):
    """The shapes with layer and via names, sorted, for comparison."""
    return sorted((kind, what.getName(), *rest) for kind, what, *rest in shapes)
