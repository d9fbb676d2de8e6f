"""Census of two databases: what an ECO changed, class by class, against its plan.

Run in OpenROAD's Python (openroad -no_init -exit -python). Environment:
  CENSUS_START  the start database (release 1.0's 6_final.odb)
  CENSUS_FINAL  the ECO's final database
  CENSUS_PLAN   the plan: the count of every class (eco/release_1_1_census.toml)

Each object of the design is compared by name between the two databases:
  nets         present in one only; for each net in both, signal and supply
               alike: its instance and port pins, its wire (every segment,
               via and patch, and the raw entries of its encoding), its
               special wires (each box and via with its layer, shape type
               and direction), its type, wire type, source, non-default rule
               and flags, its global-route guides and its parasitic records
  instances    present in one only, by master (diodes, fillers and taps
               included); for each in both: master, location, orientation,
               placement status, source, do-not-touch, halo, group, region
  ports        net, direction, type and pin shapes
  fill         shapes by layer: removed, added, kept
  blockages and obstructions, rows, track grids, block vias, non-default
  rules, regions, groups, modules (by name: OpenDB's Python cannot walk
               a block's hierarchical nets), die and core area

It prints each class with its count and its names (all of them up to 100,
then the first 100), then compares every class's count with the plan. It
fails when a class differs from the plan, when the plan names a class that
the census does not count, or when the census counts a class that the plan
does not name. The ECO's own record of the nets it touched (the eco_touched
property) is compared with the nets found changed.
"""
import collections
import os
import sys
import tomllib

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_wires  # noqa: E402

SHOWN = 100


def fail(message):
    print(f"db_census: FAIL: {message}")
    sys.exit(1)


def load(variable):
    path = os.environ.get(variable)
    if not path or not os.path.isfile(path):
        fail(f"{variable} names no database: {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} has no block")
    return db.getChip().getBlock()


def box_of(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def name_of(obj):
    return obj.getName() if obj is not None else None


# Nets

def pins(net):
    return frozenset([(i.getInst().getName(), i.getMTerm().getName()) for i in net.getITerms()]
                     + [("PIN", b.getName()) for b in net.getBTerms()])


def wire_geometry(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple(eco_wires.named(eco_wires.wire_shapes(wire)))


def wire_entries(net):
    wire = net.getWire()
    if wire is None:
        return None
    return tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.length()))


def special_wiring(net):
    wires = []
    for special_wire in net.getSWires():
        boxes = []
        for box in special_wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                boxes.append(("via", name_of(via), *box.getViaXY(), box.getWireShapeType()))
            else:
                boxes.append(("box", box.getTechLayer().getName(), *box_of(box), box.getWireShapeType(),
                              box.getDirection()))
        wires.append((special_wire.getWireType(), name_of(special_wire.getShield()), tuple(sorted(boxes))))
    return tuple(sorted(wires))


def net_kind(net):
    return (net.getSigType(), net.getWireType(), net.getSourceType(), name_of(net.getNonDefaultRule()))


def net_flags(net):
    return (net.isSpecial(), net.isDoNotTouch(), net.isWireOrdered(), net.isDisconnected(),
            net.isConnectedByAbutment(), net.isWildConnected(), net.isWireAltered(), net.getWeight(),
            net.getXTalkClass())


def guides(net):
    return tuple(sorted((g.getLayer().getName(), name_of(g.getViaLayer()), *box_of(g.getBox()), g.isCongested(),
                         g.isJumper(), g.isConnectedToTerm()) for g in net.getGuides()))


def parasitics(net):
    return (net.getRSegCount(), net.getCapNodeCount(), net.getCcCount())


def touched(net):
    return odb.dbBoolProperty.find(net, "eco_touched") is not None


# Instances

def inst_record(inst):
    halo = inst.getHalo()
    return (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus(),
            inst.getSourceType(), inst.isDoNotTouch(), box_of(halo) if halo is not None else None,
            name_of(inst.getGroup()), name_of(inst.getRegion()))


def bterm_record(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        shapes.append((bpin.getPlacementStatus(),
                       tuple(sorted((b.getTechLayer().getName(), *box_of(b)) for b in bpin.getBoxes()))))
    return (name_of(bterm.getNet()), bterm.getIoType(), bterm.getSigType(), tuple(sorted(shapes)))


def fills(block):
    found = collections.Counter()
    for fill in block.getFills():
        found[(fill.getTechLayer().getName(), *box_of(fill.getRect()))] += 1
    return found


def blockages(block):
    return collections.Counter((name_of(b.getInstance()), *box_of(b.getBBox()), b.isSoft(), b.getMaxDensity(),
                                b.isPushedDown()) for b in block.getBlockages())


def obstructions(block):
    found = collections.Counter()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        found[(name_of(obstruction.getInstance()), box.getTechLayer().getName(), *box_of(box),
               obstruction.isSlotObstruction(), obstruction.isFillObstruction(), obstruction.isPushedDown())] += 1
    return found


def rows(block):
    return collections.Counter((r.getName(), r.getSite().getName(), tuple(r.getOrigin()), r.getOrient(),
                                r.getDirection(), r.getSiteCount(), r.getSpacing()) for r in block.getRows())


def track_grids(block):
    found = set()
    for grid in block.getTrackGrids():
        found.add((grid.getTechLayer().getName(), tuple(grid.getGridX()), tuple(grid.getGridY())))
    return found


def block_vias(block):
    return {v.getName(): (name_of(v.getBottomLayer()), name_of(v.getTopLayer()),
                          tuple(sorted((b.getTechLayer().getName(), *box_of(b)) for b in v.getBoxes())))
            for v in block.getVias()}


def multiset_difference(start, final):
    removed = start - final
    added = final - start
    return removed, added


def main():
    start = load("CENSUS_START")
    final = load("CENSUS_FINAL")
    plan_path = os.environ.get("CENSUS_PLAN")
    if not plan_path or not os.path.isfile(plan_path):
        fail(f"CENSUS_PLAN names no plan: {plan_path}")
    with open(plan_path, "rb") as handle:
        plan = tomllib.load(handle).get("count")
    if not isinstance(plan, dict) or not plan:
        fail(f"{plan_path} has no [count] table")

    counts = {}
    names = {}
    info = []

    def record(cls, items):
        items = sorted(items, key=str)
        counts[cls] = len(items)
        names[cls] = items

    def record_by_kind(cls, counter):
        # a class counted by kind (a master, a layer): one figure per kind
        total = 0
        for kind, number in sorted(counter.items()):
            counts[f"{cls}.{kind}"] = number
            names[f"{cls}.{kind}"] = []
            total += number
        counts[cls] = total
        names[cls] = []

    # Nets
    start_nets = {n.getName(): n for n in start.getNets()}
    final_nets = {n.getName(): n for n in final.getNets()}
    record("nets_only_start", set(start_nets) - set(final_nets))
    record("nets_only_final", set(final_nets) - set(start_nets))
    common = sorted(set(start_nets) & set(final_nets))
    supply = {name for name in common
              if start_nets[name].getSigType() in ("POWER", "GROUND") or final_nets[name].getSigType() in ("POWER", "GROUND")}
    changes = collections.defaultdict(set)
    supply_pins = {}
    for name in common:
        a, b = start_nets[name], final_nets[name]
        kind = "supply" if name in supply else "signal"
        pins_a, pins_b = pins(a), pins(b)
        if pins_a != pins_b:
            changes[f"{kind}_nets_pins_changed"].add(name)
            if kind == "supply":
                supply_pins[name] = (pins_a - pins_b, pins_b - pins_a)
        geometry_a, geometry_b = wire_geometry(a), wire_geometry(b)
        if geometry_a != geometry_b:
            changes[f"{kind}_nets_wire_changed"].add(name)
        elif wire_entries(a) != wire_entries(b):
            changes[f"{kind}_nets_wire_encoding_changed"].add(name)
        if special_wiring(a) != special_wiring(b):
            changes[f"{kind}_nets_special_wiring_changed"].add(name)
        if net_kind(a) != net_kind(b):
            changes[f"{kind}_nets_type_changed"].add(name)
        if net_flags(a) != net_flags(b):
            changes[f"{kind}_nets_flags_changed"].add(name)
        if guides(a) != guides(b):
            changes[f"{kind}_nets_guides_changed"].add(name)
        if parasitics(a) != parasitics(b):
            changes[f"{kind}_nets_parasitics_changed"].add(name)
    for kind in ("signal", "supply"):
        for what in ("pins", "wire", "wire_encoding", "special_wiring", "type", "flags", "guides", "parasitics"):
            record(f"{kind}_nets_{what}_changed", changes[f"{kind}_nets_{what}_changed"])
    changed_existing = set()
    for cls, found in changes.items():
        if cls.startswith("signal_nets_") and cls != "signal_nets_guides_changed":
            changed_existing |= found
    record("signal_nets_changed", changed_existing)
    touched_final = {name for name, net in final_nets.items() if touched(net)}
    changed_or_new = changed_existing | (set(final_nets) - set(start_nets))
    record("nets_touched_by_eco", touched_final)
    record("nets_changed_not_touched", changed_or_new - touched_final)
    record("nets_touched_not_changed", touched_final - changed_or_new)

    # Pins that the supply nets gained and lost: those of cells that are in
    # one database only, and those of cells in both (a kept cell whose
    # supply pin moved to another net or away)
    for name, (lost, gained) in sorted(supply_pins.items()):
        for label, group, other in (("lost", lost, final), ("gained", gained, start)):
            of_kept = [f"{inst_name}/{pin}" for inst_name, pin in group
                       if inst_name == "PIN" or other.findInst(inst_name) is not None]
            of_others = [f"{inst_name}/{pin}" for inst_name, pin in group
                         if inst_name != "PIN" and other.findInst(inst_name) is None]
            whose = "removed" if label == "lost" else "added"
            record(f"supply_pins_{label}_{whose}_cells.{name}", of_others)
            names[f"supply_pins_{label}_{whose}_cells.{name}"] = []
            record(f"supply_pins_{label}_kept_cells.{name}", of_kept)

    # Instances
    start_insts = {i.getName(): i for i in start.getInsts()}
    final_insts = {i.getName(): i for i in final.getInsts()}
    record_by_kind("insts_only_start", collections.Counter(
        start_insts[n].getMaster().getName() for n in set(start_insts) - set(final_insts)))
    names["insts_only_start"] = [n for n in set(start_insts) - set(final_insts)
                                 if not start_insts[n].getMaster().getName().startswith("sg13g2_fill")]
    record_by_kind("insts_only_final", collections.Counter(
        final_insts[n].getMaster().getName() for n in set(final_insts) - set(start_insts)))
    names["insts_only_final"] = [n for n in set(final_insts) - set(start_insts)
                                 if not final_insts[n].getMaster().getName().startswith("sg13g2_fill")]
    changed_insts = [n for n in set(start_insts) & set(final_insts)
                     if inst_record(start_insts[n]) != inst_record(final_insts[n])]
    record("insts_changed", [n for n in changed_insts if not start_insts[n].getMaster().getName().startswith("sg13g2_fill")])
    record("insts_changed_fillers", [n for n in changed_insts if start_insts[n].getMaster().getName().startswith("sg13g2_fill")])
    for label, insts in (("start", start_insts), ("final", final_insts)):
        by_master = collections.Counter(i.getMaster().getName() for i in insts.values())
        for prefix in ("sg13g2_fill", "sg13g2_antenna", "sg13g2_decap", "sg13g2_tie"):
            info.append(f"{label} instances {prefix}*: "
                        f"{sum(n for m, n in by_master.items() if m.startswith(prefix))}")
        info.append(f"{label} instances: {len(insts)} of {len(by_master)} masters")

    # Ports
    start_bterms = {b.getName(): bterm_record(b) for b in start.getBTerms()}
    final_bterms = {b.getName(): bterm_record(b) for b in final.getBTerms()}
    record("ports_only_start", set(start_bterms) - set(final_bterms))
    record("ports_only_final", set(final_bterms) - set(start_bterms))
    record("ports_changed", [n for n in set(start_bterms) & set(final_bterms) if start_bterms[n] != final_bterms[n]])

    # Fill
    fill_start, fill_final = fills(start), fills(final)
    removed, added = multiset_difference(fill_start, fill_final)
    record_by_kind("fill_removed", collections.Counter(key[0] for key in removed.elements()))
    record_by_kind("fill_added", collections.Counter(key[0] for key in added.elements()))
    for layer, number in sorted(collections.Counter(key[0] for key in (fill_start & fill_final).elements()).items()):
        info.append(f"fill kept on {layer}: {number}")

    # Block-level objects
    for cls, reader in (("blockages", blockages), ("obstructions", obstructions), ("rows", rows)):
        removed, added = multiset_difference(reader(start), reader(final))
        record(f"{cls}_removed", [str(k) for k in removed.elements()])
        record(f"{cls}_added", [str(k) for k in added.elements()])
    record("track_grids_changed", track_grids(start) ^ track_grids(final))
    vias_start, vias_final = block_vias(start), block_vias(final)
    record("block_vias_only_start", set(vias_start) - set(vias_final))
    record("block_vias_only_final", set(vias_final) - set(vias_start))
    record("block_vias_changed", [n for n in set(vias_start) & set(vias_final) if vias_start[n] != vias_final[n]])
    for cls, reader in (("non_default_rules", lambda b: {r.getName() for r in b.getNonDefaultRules()}),
                        ("regions", lambda b: {r.getName() for r in b.getRegions()}),
                        ("groups", lambda b: {g.getName() for g in b.getGroups()}),
                        ("modules", lambda b: {m.getName() for m in b.getModules()})):
        record(f"{cls}_changed", reader(start) ^ reader(final))
    record("die_or_core_changed", [what for what, a, b in (
        ("die", box_of(start.getDieArea()), box_of(final.getDieArea())),
        ("core", box_of(start.getCoreArea()), box_of(final.getCoreArea()))) if a != b])

    # Report
    print(f"db_census: start {os.environ['CENSUS_START']}: {len(start_nets)} nets, {len(start_insts)} instances, "
          f"{sum(fill_start.values())} fill shapes")
    print(f"db_census: final {os.environ['CENSUS_FINAL']}: {len(final_nets)} nets, {len(final_insts)} instances, "
          f"{sum(fill_final.values())} fill shapes")
    for line in info:
        print(f"db_census: {line}")
    misses = []
    for cls in sorted(counts):
        expected = plan.get(cls)
        mark = "ok" if expected == counts[cls] else "MISS"
        if expected is None:
            mark = "MISS (not in the plan)" if counts[cls] else "ok (none, not in the plan)"
        if mark.startswith("MISS"):
            misses.append(cls)
        shown = names[cls][:SHOWN]
        more = f" ... and {len(names[cls]) - SHOWN} more" if len(names[cls]) > SHOWN else ""
        listed = f": {' '.join(map(str, shown))}{more}" if shown else ""
        print(f"census {cls} {counts[cls]} (plan {expected if expected is not None else '-'}) {mark}{listed}")
    for cls in sorted(set(plan) - set(counts)):
        print(f"census {cls} not counted (plan {plan[cls]}) MISS")
        misses.append(cls)
    if misses:
        fail(f"{len(misses)} classes differ from the plan: {' '.join(misses)}")
    print(f"db_census: PASS: {len(counts)} classes as the plan states")


main()
