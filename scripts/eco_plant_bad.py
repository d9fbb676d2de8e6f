"""Release 1.1 ECO: a bad copy of one of the route stage's databases.

Run in OpenROAD's Python (openroad -no_init -exit -python). Environment:
  PLANT_IN    the database to copy
  PLANT_OUT   the bad copy to write
  PLANT_KIND  what to plant:
    unwired_net  the wiring of the first untouched net that has three or
                 more pins is taken away (into the cells stage's database:
                 scripts/eco_hold_nets.py must refuse it)
    held_shape   one more Metal2 box on the first held (special) signal net
                 (into the routed held copy: scripts/eco_splice_wires.py
                 must refuse it)
    moved_cell   the first logic cell is moved by one site to the right
                 (into the routed held copy: the splice must refuse it)
    extra_diode  one antenna diode more, on the first untouched routed
                 signal net with two or more pins, beside that net's driver
                 (into the ECO's final database: scripts/db_census.py must
                 refuse it against the plan)

Prints what it planted, so that the refusal can be matched to it. Used by
make eco-bad-inputs (eco/eco.mk), which expects each planted copy to be
refused.
"""
import os
import sys

import odb


def fail(message):
    print(f"eco_plant_bad: FAIL: {message}")
    sys.exit(1)


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["PLANT_IN"])
    block = db.getChip().getBlock()
    tech = db.getTech()
    kind = os.environ["PLANT_KIND"]
    planted = None
    if kind == "unwired_net":
        for net in block.getNets():
            if (net.isSpecial() or net.getWire() is None or odb.dbBoolProperty.find(net, "eco_touched")
                    or len(net.getITerms()) + len(net.getBTerms()) < 3):
                continue
            odb.dbWire_destroy(net.getWire())
            planted = net.getName()
            break
    elif kind == "held_shape":
        layer = tech.findLayer("Metal2")
        for net in block.getNets():
            if not net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or not net.getSWires():
                continue
            box = net.getSWires()[0].getWires()[0]
            x, y = (box.xMin(), box.yMin()) if not box.isVia() else box.getViaXY()
            odb.dbSBox_create(net.getSWires()[0], layer, x, y, x + 200, y + 200, "IOWIRE")
            planted = net.getName()
            break
    elif kind == "moved_cell":
        for inst in block.getInsts():
            master = inst.getMaster().getName()
            if inst.getMaster().isCore() and not master.startswith(("sg13g2_fill", "sg13g2_antenna")):
                x, y = inst.getLocation()
                inst.setLocation(x + 480, y)
                planted = inst.getName()
                break
    elif kind == "extra_diode":
        diode = db.findMaster("sg13g2_antennanp")
        if diode is None:
            fail("no master sg13g2_antennanp")
        for net in block.getNets():
            if (net.isSpecial() or net.getWire() is None or odb.dbBoolProperty.find(net, "eco_touched")
                    or net.getSigType() != "SIGNAL" or len(net.getITerms()) < 2):
                continue
            driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
            if driver is None:
                continue
            inst = odb.dbInst_create(block, diode, "planted_diode")
            if inst is None:
                fail("cannot create planted_diode")
            x, y = driver.getInst().getLocation()
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            inst.findITerm("A").connect(net)
            planted = net.getName()
            break
    else:
        fail(f"unknown PLANT_KIND {kind}")
    if planted is None:
        fail(f"found nothing to plant {kind} on")
    print(f"eco_plant_bad: {kind} planted on {planted}")
    odb.write_db(db, os.environ["PLANT_OUT"])


main()
