# Usage: RC_FIT_ODB=X.odb RC_FIT_SPEF=X.spef [RC_FIT_NETS=nets.csv] openroad -python -no_init -exit scripts/layer_rc_fit.py
# Prints the layer RC lines of set_layer_parasitics (flow/lib/platform.tcl)
# from a routed database and its own OpenRCX SPEF.
import os
import re
import sys

import numpy
import odb

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1")
MIN_LAYER_UM = 1000.0


# OpenROAD's Python prints a traceback for sys.exit, so a failure ends the
# process directly after flushing what was printed.
def fail(message):
    print(f"layer_rc_fit: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


def plain(name):
    return name.replace("\\", "")


# Routed length by metal and via count by cut layer, one row a net
def routed_geometry(block):
    dbu = block.getDbUnitsPerMicron()
    rows = {}
    kinds = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        lengths = dict.fromkeys(METALS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            x, y = path.point.x(), path.point.y()
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    cut_name = cut_layer_of(via)
                    if cut_name not in vias:
                        fail(f"net {net.getName()}: via {via.getName()} on an unexpected cut layer {cut_name}")
                    vias[cut_name] += 1
                else:
                    layer = shape.layer.getName()
                    if layer not in lengths:
                        fail(f"net {net.getName()}: wire on an unexpected layer {layer}")
                    lengths[layer] += (abs(shape.point.x() - x) + abs(shape.point.y() - y)) / dbu
                x, y = shape.point.x(), shape.point.y()
        rows[plain(net.getName())] = (lengths, vias)
        kinds[plain(net.getName())] = "clock" if net.getSigType() == "CLOCK" else "signal"
    return rows, kinds


def cut_layer_of(via):
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "CUT":
            return layer.getName()
    return None


# Total capacitance (coupling included) and summed resistance of each D_NET
def spef_totals(path):
    names = {}
    totals = {}
    c_scale = None
    r_scale = None
    units = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if section == "names":
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                section = None
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_scale = float(value) * units[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_scale = float(value) * units[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = plain(names.get(key, key))
                totals[net] = [float(cap) * c_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    totals[net][1] += float(fields[3]) * r_scale
    if c_scale is None or r_scale is None:
        fail(f"{path}: no C_UNIT or R_UNIT line")
    return totals


def least_squares(columns, matrix, target):
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < len(columns):
        fail(f"fit of {', '.join(columns)} is rank deficient ({rank})")
    return dict(zip(columns, solution))


database_path = os.environ.get("RC_FIT_ODB")
spef_path = os.environ.get("RC_FIT_SPEF")
if not database_path or not spef_path:
    fail("set RC_FIT_ODB and RC_FIT_SPEF")

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
geometry, kinds = routed_geometry(block)
extracted = spef_totals(spef_path)

# The SPEF must be of this database: the same routed nets, no more and no fewer
missing = [name for name in geometry if name not in extracted]
if missing:
    fail(f"{len(missing)} routed nets are not in the SPEF, first {missing[0]}")
extra = [name for name in extracted if name not in geometry]
if extra:
    fail(f"{len(extra)} SPEF nets have no routed wire in the database, first {extra[0]}")

# Signal nets only: clock nets are checked against the result below
signal = [name for name in geometry if kinds[name] == "signal"]
used_metals = [m for m in METALS if sum(geometry[n][0][m] for n in signal) >= MIN_LAYER_UM]
used_cuts = [c for c in CUTS if sum(geometry[n][1][c] for n in signal) > 0]
lengths = numpy.array([[geometry[n][0][m] for m in used_metals] for n in signal])
counts = numpy.array([[geometry[n][1][c] for c in used_cuts] for n in signal], dtype=float)
capacitance = numpy.array([extracted[n][0] for n in signal])
resistance = numpy.array([extracted[n][1] for n in signal])

# Capacitance per um (pF) from routed length; resistance per um and per via (ohm)
c_fit = least_squares(used_metals, lengths, capacitance)
r_fit = least_squares(used_metals + used_cuts, numpy.hstack([lengths, counts]), resistance)
for name, value in list(c_fit.items()) + list(r_fit.items()):
    if value <= 0:
        fail(f"fitted value for {name} is not positive ({value:.4e})")

# Fit quality on nets of 100 um and more
total_length = lengths.sum(axis=1)
long_nets = total_length >= 100.0
c_model = lengths @ numpy.array([c_fit[m] for m in used_metals])
r_model = numpy.hstack([lengths, counts]) @ numpy.array([r_fit[k] for k in used_metals + used_cuts])
c_error = (c_model[long_nets] - capacitance[long_nets]) / capacitance[long_nets]
r_error = (r_model[long_nets] - resistance[long_nets]) / resistance[long_nets]

print(f"database {database_path}")
print(f"parasitics {spef_path}")
print(f"signal nets {len(signal)}, of 100 um and more {int(long_nets.sum())}; clock nets {len(geometry) - len(signal)}")
unused = [m for m in METALS if m not in used_metals]
print(f"no fit, under {MIN_LAYER_UM:.0f} um of signal wire: {', '.join(unused) if unused else 'none'}")
print("layer      routed_um   c_pF_per_um   r_ohm_per_um")
for m in used_metals:
    print(f"{m:9s} {lengths[:, used_metals.index(m)].sum():11.0f}   {c_fit[m]:.4e}    {r_fit[m]:.4f}")
print("cut        vias        r_ohm")
for c in used_cuts:
    print(f"{c:9s} {int(counts[:, used_cuts.index(c)].sum()):8d}   {r_fit[c]:8.2f}")
print(f"capacitance: total model/extracted {c_model.sum() / capacitance.sum():.4f}, "
      f"nets of 100 um and more: median error {numpy.median(c_error):+.4f}, 95% within {numpy.percentile(numpy.abs(c_error), 95):.4f}")
print(f"resistance: total model/extracted {r_model.sum() / resistance.sum():.4f}, "
      f"nets of 100 um and more: median error {numpy.median(r_error):+.4f}, 95% within {numpy.percentile(numpy.abs(r_error), 95):.4f}")

# Clock nets against the signal fit
clock = [name for name in geometry if kinds[name] == "clock"]
if clock:
    clock_lengths = numpy.array([[geometry[n][0][m] for m in used_metals] for n in clock])
    clock_model = clock_lengths @ numpy.array([c_fit[m] for m in used_metals])
    clock_extracted = numpy.array([extracted[n][0] for n in clock])
    print(f"clock nets: capacitance model/extracted {clock_model.sum() / clock_extracted.sum():.4f}")

# Wire RC for placement estimates, weighted by each layer's share of routed length
for kind, names in (("signal", signal), ("clock", clock)):
    if not names:
        continue
    share = numpy.array([[geometry[n][0][m] for m in used_metals] for n in names]).sum(axis=0)
    share = share / share.sum()
    r_wire = sum(share[i] * r_fit[m] for i, m in enumerate(used_metals))
    c_wire = sum(share[i] * c_fit[m] for i, m in enumerate(used_metals))
    print(f"set_wire_rc -{kind} -resistance {r_wire * 1e-3:.4e} -capacitance {c_wire:.4e}")

# OpenROAD takes kohm and pF per um, and kohm per via
for m in used_metals:
    print(f"set_layer_rc -layer {m} -resistance {r_fit[m] * 1e-3:.4e} -capacitance {c_fit[m]:.4e}")
for c in used_cuts:
    print(f"set_layer_rc -via {c} -resistance {r_fit[c] * 1e-3:.4e}")

table = os.environ.get("RC_FIT_NETS")
if table:
    with open(table, "w") as stream:
        stream.write("net,kind," + ",".join(f"{m}_um" for m in METALS) + "," + ",".join(CUTS)
                     + ",extracted_pF,extracted_ohm\n")
        for name in geometry:
            lengths_row, vias_row = geometry[name]
            stream.write(f"{name},{kinds[name]}," + ",".join(f"{lengths_row[m]:.3f}" for m in METALS) + ","
                         + ",".join(str(vias_row[c]) for c in CUTS)
                         + f",{extracted[name][0]:.6e},{extracted[name][1]:.3f}\n")
sys.stdout.flush()
