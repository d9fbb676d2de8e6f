#!/usr/bin/env python3
"""Supply current density against the technology's DC limits."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 20.0

# Geometry of the supply nets, in database units
GEOMETRY_TCL = r"""
set db [odb::dbDatabase_create]
odb::read_db $db $::env(DENSITY_ODB)
set block [[$db getChip] getBlock]
set out [open $::env(DENSITY_GEOMETRY) w]
puts $out "dbu [$block getDbUnitsPerMicron]"

proc place_box {inst box} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set origin [$inst getBBox]
  set x0 [$origin xMin]
  set y0 [$origin yMin]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]] }
    MX { return [list [expr {$x0 + $x1}] [expr {$y0 + $height - $y2}] [expr {$x0 + $x2}] [expr {$y0 + $height - $y1}]] }
    MY { return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $y1}] [expr {$x0 + $width - $x1}] [expr {$y0 + $y2}]] }
    R180 { return [list [expr {$x0 + $width - $x2}] [expr {$y0 + $height - $y2}] [expr {$x0 + $width - $x1}] [expr {$y0 + $height - $y1}]] }
    default { error "[$inst getName] is [$inst getOrient], which this check does not place" }
  }
}

foreach name $::env(DENSITY_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} { set via [$box getTechVia] }
      lassign [$box getViaXY] x y
      set cuts 0
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {[$layer getType] eq "CUT"} {
          incr cuts
        } else {
          puts $out "wire $name [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]"
        }
      }
      puts $out "via $name [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cuts"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isPlaced]} continue
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box isVia] || [$box getTechLayer] eq "NULL"} continue
        puts $out "pin $name [[$box getTechLayer] getName] [join [place_box $inst $box]] $kind"
      }
    }
  }
}
close $out
"""


class Unmeasurable(Exception):
    pass


def read_limits(lef_path):
    """Layer order, type and DCCURRENTDENSITY AVERAGE (mA/um or mA per cut) from a technology LEF."""
    order, kinds, limits = [], {}, {}
    layer = None
    with open(lef_path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#")[0].strip()
            if match := re.match(r"LAYER\s+(\S+)\s*$", line):
                layer = match.group(1)
                order.append(layer)
            elif layer and (match := re.match(r"END\s+(\S+)", line)) and match.group(1) == layer:
                layer = None
            elif layer and (match := re.match(r"TYPE\s+(\S+)\s*;", line)):
                kinds[layer] = match.group(1)
            elif layer and line.startswith("DCCURRENTDENSITY"):
                match = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
                if not match:
                    raise Unmeasurable(f"{lef_path}:{number}: DCCURRENTDENSITY in a form this check does not read: {line}")
                limits[layer] = float(match.group(1))
    routing = [name for name in order if kinds.get(name) == "ROUTING"]
    cut_between = {}
    for lower, upper in zip(routing, routing[1:]):
        between = order[order.index(lower) + 1:order.index(upper)]
        cuts = [name for name in between if kinds.get(name) == "CUT"]
        if len(cuts) == 1:
            cut_between[(lower, upper)] = cuts[0]
    return routing, cut_between, limits


def read_geometry(odb_path, nets, threads):
    """Supply wires, pin shapes and via arrays (box and cuts) of the nets, in um."""
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "geometry.tcl")
        table = os.path.join(folder, "geometry.txt")
        with open(script, "w") as stream:
            stream.write(GEOMETRY_TCL)
        environment = dict(os.environ, DENSITY_ODB=odb_path, DENSITY_GEOMETRY=table, DENSITY_NETS=" ".join(nets))
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
                                 env=environment, capture_output=True, text=True)
        except OSError as error:
            raise Unmeasurable(f"cannot start openroad: {error}")
        if run.returncode != 0 or not os.path.exists(table):
            raise Unmeasurable(f"reading {odb_path} failed: {(run.stdout + run.stderr).strip()[-400:]}")
        shapes = defaultdict(list)
        arrays = defaultdict(list)
        micron = None
        with open(table) as stream:
            for line in stream:
                fields = line.split()
                if fields[0] == "dbu":
                    micron = float(fields[1])
                elif fields[0] in ("wire", "pin"):
                    box = tuple(int(value) / micron for value in fields[3:7])
                    kind = "strap" if fields[0] == "wire" else fields[7]
                    shapes[(fields[1], fields[2])].append((box, kind))
                elif fields[0] == "via":
                    box = tuple(int(value) / micron for value in fields[4:8])
                    arrays[(fields[1], fields[2], fields[3])].append((box, int(fields[8])))
                else:
                    raise Unmeasurable(f"unexpected geometry line: {line.strip()}")
    return shapes, arrays


def buckets_of(box):
    x1, y1, x2, y2 = box
    for i in range(math.floor(x1 / BUCKET_UM), math.floor(x2 / BUCKET_UM) + 1):
        for j in range(math.floor(y1 / BUCKET_UM), math.floor(y2 / BUCKET_UM) + 1):
            yield i, j


class LayerIndex:
    def __init__(self, entries):
        self.entries = entries
        self.grid = defaultdict(list)
        for number, (box, _) in enumerate(entries):
            for key in buckets_of(box):
                self.grid[key].append(number)

    def containing(self, x, y):
        key = (math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))
        found = []
        for number in self.grid.get(key, ()):
            box, kind = self.entries[number]
            if box[0] - 1e-6 <= x <= box[2] + 1e-6 and box[1] - 1e-6 <= y <= box[3] + 1e-6:
                found.append((box, kind))
        return found


def across(box, start, end):
    """Width of a box across the current's direction from start to end."""
    dx, dy = box[2] - box[0], box[3] - box[1]
    if start[1] == end[1]:
        return dy
    if start[0] == end[0]:
        return dx
    return min(dx, dy)


def read_segments(path):
    if not os.path.exists(path):
        raise Unmeasurable(f"no file {path}")
    rows = []
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise Unmeasurable(f"{path}: header {header} is not the drop analysis' segment format")
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1, current = row
                rows.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), abs(float(current))))
            except ValueError:
                raise Unmeasurable(f"{path}:{number}: unparsed line {','.join(row)}")
    if not rows:
        raise Unmeasurable(f"{path} holds no segment")
    return rows


def group_by_array(entries, arrays):
    """Via segments of each via array: the array whose box holds the segment's middle, else the nearest within a bucket."""
    grid = defaultdict(list)
    for number, (box, _) in enumerate(arrays):
        for key in buckets_of(box):
            grid[key].append(number)
    members = defaultdict(list)
    lost = []
    for start, end, milliamps in entries:
        x, y = (start[0] + end[0]) / 2, (start[1] + end[1]) / 2
        best = None
        # The drop analysis puts a via's nodes on each layer's own grid, so a
        # segment's middle can fall in the bucket next to its array's.
        column, row = math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)
        nearby = {number for i in (column - 1, column, column + 1) for j in (row - 1, row, row + 1)
                  for number in grid.get((i, j), ())}
        for number in sorted(nearby):
            box = arrays[number][0]
            distance = math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
            if best is None or distance < best[0]:
                best = (distance, number)
        if best is None or best[0] > BUCKET_UM / 2:
            lost.append((start, end))
        else:
            members[best[1]].append((start, end, milliamps))
    return members, lost


def measure(segments, shapes, arrays, lef, scale):
    """Worst density of each net, layer and kind, with counts, unmatched segments and idle via arrays."""
    routing, cut_between, limits = read_limits(lef)
    level = {name: number for number, name in enumerate(routing)}

    # worst[(net, layer, kind)] = (ratio, current mA, width um or cuts, start, end)
    worst = {}
    counts = defaultdict(int)
    unmatched = []
    idle = {}

    def record(key, ratio, current, size, start, end):
        counts[key] += 1
        if key not in worst or ratio > worst[key][0]:
            worst[key] = (ratio, current, size, start, end)

    for net, rows in segments.items():
        indexes = {}
        pads = {}
        vias = defaultdict(list)
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            start, end = (x0, y0), (x1, y1)
            milliamps = current * scale * 1e3
            if layer0 != layer1:
                if level.get(layer0, -9) > level.get(layer1, -9):
                    layer0, layer1, start, end = layer1, layer0, end, start
                if (layer0, layer1) not in cut_between:
                    raise Unmeasurable(f"{net}: segment from {layer0} to {layer1} crosses no single cut layer")
                vias[(layer0, layer1)].append((start, end, milliamps))
                continue
            if layer0 not in limits:
                raise Unmeasurable(f"{layer0} has no DCCURRENTDENSITY in {lef}")
            if layer0 not in indexes:
                indexes[layer0] = LayerIndex(shapes.get((net, layer0), []))
            index = indexes[layer0]
            at_start, at_end = index.containing(*start), index.containing(*end)
            both = [entry for entry in at_start if entry in at_end]
            straps = [box for box, kind in both if kind == "strap"]
            if straps:
                kind, width = "strap", min(across(box, start, end) for box in straps)
                if layer0 not in pads:
                    pads[layer0] = LayerIndex([(box, "pad") for (name, lower, upper), found in arrays.items()
                                               if name == net and layer0 in (lower, upper) for box, _ in found])
                if any(entry in pads[layer0].containing(*end) for entry in pads[layer0].containing(*start)):
                    kind = "pad"
            elif both:
                kind, width = both[0][1], min(across(box, start, end) for box, _ in both)
            elif at_start and at_end:
                touched = at_start + at_end
                kind = next((kind for _, kind in touched if kind != "strap"), "strap")
                width = min(across(box, start, end) for box, _ in touched)
            else:
                unmatched.append(f"{net} {layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                continue
            density = milliamps / width
            record((net, layer0, kind), density / limits[layer0], milliamps, width, start, end)

        for (lower, upper), entries in vias.items():
            cut_layer = cut_between[(lower, upper)]
            if cut_layer not in limits:
                raise Unmeasurable(f"{cut_layer} has no DCCURRENTDENSITY in {lef}")
            found = arrays.get((net, lower, upper), [])
            members, lost = group_by_array(entries, found)
            for start, end in lost:
                unmatched.append(f"{net} {cut_layer} segment ({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g}) near no via array")
            idle[(net, cut_layer)] = len(found) - len(members)
            for number, group in members.items():
                box, cut_count = found[number]
                if cut_count == 0:
                    unmatched.append(f"{net} {cut_layer} via array at ({box[0]:g}, {box[1]:g}) has no cut")
                    continue
                milliamps = sum(entry[2] for entry in group)
                record((net, cut_layer, "via"), milliamps / cut_count / limits[cut_layer], milliamps, cut_count,
                       (box[0], box[1]), (box[2], box[3]))
    return limits, worst, counts, unmatched, idle


def print_density(options, limits, worst, counts, unmatched, idle):
    """Table of the worst items and a verdict line for each layer; returns the number of failures."""
    print(f"currents scaled by {options.scale:g}; limit {100 * options.limit:.0f}% of DCCURRENTDENSITY AVERAGE "
          f"in {options.lef} (mA per um of width on metals, mA per cut on vias)")
    print()
    print(f"{'net':4} {'layer':10} {'kind':6} {'items':>9} {'current mA':>11} {'width um':>9} {'cuts':>5} "
          f"{'density':>9} {'DC limit':>9} {'ratio':>7}  where (um): segment, or via array box")
    order = {name: number for number, name in enumerate(limits)}
    judged = []
    for key in sorted(worst, key=lambda key: (key[0], order.get(key[1], 99), key[2])):
        net, layer, kind = key
        ratio, milliamps, size, start, end = worst[key]
        width, cut_count = ("", f"{size:d}") if kind == "via" else (f"{size:.2f}", "")
        density = milliamps / size
        note = "" if kind in ("strap", "pad", "via") else "  (pin shape, not judged)"
        print(f"{net:4} {layer:10} {kind:6} {counts[key]:9d} {milliamps:11.4f} {width:>9} {cut_count:>5} "
              f"{density:9.4f} {limits[layer]:9.2f} {100 * ratio:6.1f}%  ({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g}){note}")
        if kind in ("strap", "pad", "via"):
            judged.append((ratio, key))
    for (net, layer), count in sorted(idle.items()):
        if count:
            print(f"{net} {layer}: {count} via arrays carry no segment of the analysis")
    print("items: segments on metals, via arrays on cuts (current shared evenly by an array's cuts);")
    print("pad: a strap segment inside a via array's landing, judged at the strap's width")
    print()

    failures = 0
    if unmatched:
        print(f"FAIL: {len(unmatched)} segments or cuts not found in the database, such as:")
        for line in unmatched[:5]:
            print(f"  {line}")
        failures += 1
    if not judged:
        print("FAIL: no strap or via segment measured")
        return 1
    for layer in sorted({key[1] for _, key in judged}, key=lambda name: order.get(name, 99)):
        ratio = max(ratio for ratio, key in judged if key[1] == layer)
        verdict = "PASS" if ratio <= options.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{layer:10} worst {100 * ratio:6.1f}% of the DC limit, limit {100 * options.limit:.0f}%  {verdict}")
    ratio, key = max(judged)
    verdict = "PASS" if ratio <= options.limit and not failures else "FAIL"
    print(f"overall    worst {100 * ratio:6.1f}% of the DC limit ({key[0]} {key[1]}), limit {100 * options.limit:.0f}%  {verdict}")
    return failures + (verdict == "FAIL")


def main():
    parser = argparse.ArgumentParser(description="Supply current density against the technology LEF's DCCURRENTDENSITY.")
    parser.add_argument("--ir-dir", required=True, help="folder with NET.current.csv from analyze_power_grid -em_outfile (amperes)")
    parser.add_argument("--odb", required=True, help="database the drop analysis ran on, for strap widths and via cuts")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the analysed currents")
    parser.add_argument("--limit", type=float, default=0.70, help="allowed share of the DC limit")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    try:
        for path in (options.odb, options.lef):
            if not os.path.exists(path):
                raise Unmeasurable(f"no file {path}")
        segments = {net: read_segments(os.path.join(options.ir_dir, f"{net}.current.csv")) for net in options.nets}
        shapes, arrays = read_geometry(options.odb, options.nets, options.threads)
        measured = measure(segments, shapes, arrays, options.lef, options.scale)
    except Unmeasurable as error:
        print(f"FAIL: {error}")
        print("current_density: cannot measure")
        return 1

    print(f"current_density: {', '.join(options.nets)} from {options.ir_dir}, widths and cuts from {options.odb}")
    failures = print_density(options, *measured)
    print(f"current_density: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
