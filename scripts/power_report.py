#!/usr/bin/env python3
"""Static drop, supply current density and tap currents at the stated load."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict

import current_density as density

HERE = os.path.dirname(os.path.abspath(__file__))

# Ring shapes, block pins and macros of the supply nets, in database units
LAYOUT_TCL = r"""
set db [odb::dbDatabase_create]
odb::read_db $db $::env(REPORT_ODB)
set block [[$db getChip] getBlock]
set out [open $::env(REPORT_LAYOUT) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
foreach name $::env(REPORT_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      puts $out "ring $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "pin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
"""


class Unmeasurable(Exception):
    pass


def inside(box, x, y, margin=1e-6):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def read_layout(odb_path, nets, threads):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "layout.tcl")
        table = os.path.join(folder, "layout.txt")
        with open(script, "w") as stream:
            stream.write(LAYOUT_TCL)
        environment = dict(os.environ, REPORT_ODB=odb_path, REPORT_LAYOUT=table, REPORT_NETS=" ".join(nets))
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), script],
                                 env=environment, capture_output=True, text=True)
        except OSError as error:
            raise Unmeasurable(f"cannot start openroad: {error}")
        if run.returncode != 0 or not os.path.exists(table):
            raise Unmeasurable(f"reading {odb_path} failed: {(run.stdout + run.stderr).strip()[-400:]}")
        rings, pins, macros = defaultdict(list), defaultdict(list), {}
        micron = None
        with open(table) as stream:
            for line in stream:
                fields = line.split()
                if fields[0] == "dbu":
                    micron = float(fields[1])
                elif fields[0] in ("ring", "pin"):
                    box = tuple(int(value) / micron for value in fields[3:7])
                    (rings if fields[0] == "ring" else pins)[(fields[1], fields[2])].append(box)
                elif fields[0] == "macro":
                    macros[fields[1]] = tuple(int(value) / micron for value in fields[2:6])
                else:
                    raise Unmeasurable(f"unexpected layout line: {line.strip()}")
    return rings, pins, macros


def read_ir_status(path):
    if not os.path.exists(path):
        raise Unmeasurable(f"no file {path}")
    with open(path) as stream:
        report = json.load(stream)
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise Unmeasurable(f"{path} holds no ir check")
    return ir.get("status"), "; ".join(ir.get("notes", []))


def read_macro_libraries(folder):
    """Names of the macro Liberty libraries that the power check read."""
    names = []
    for entry in sorted(os.listdir(folder)):
        if not entry.endswith(".lib"):
            continue
        with open(os.path.join(folder, entry)) as stream:
            match = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", stream.read(), re.MULTILINE)
        if not match:
            raise Unmeasurable(f"{os.path.join(folder, entry)} names no library")
        names.append(match.group(1))
    if not names:
        raise Unmeasurable(f"{folder} holds no macro Liberty")
    return names


def read_instance_power(path, macros):
    """Total power and the power of each macro instance in mW, from the power check's instance table."""
    if not os.path.exists(path):
        raise Unmeasurable(f"no file {path}")
    total, found = 0.0, {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            raise Unmeasurable(f"{path}: header {header} has no instance and total_w")
        column = header.index("total_w")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                milliwatts = 1e3 * float(fields[column])
            except (ValueError, IndexError):
                raise Unmeasurable(f"{path}:{number}: unparsed line {line.strip()}")
            total += milliwatts
            if fields[0] in macros:
                found[fields[0]] = milliwatts
    missing = sorted(set(macros) - set(found))
    if missing:
        raise Unmeasurable(f"{path} has no power for {', '.join(missing)}")
    return total, found


def read_log(path):
    """Total power, supply and worst drop that the drop analysis printed, in W, V and V."""
    if not os.path.exists(path):
        raise Unmeasurable(f"no file {path}")
    wanted = {"Total power": None, "Supply voltage": None, "Worstcase IR drop": None}
    with open(path) as stream:
        for line in stream:
            label, _, value = line.partition(":")
            if label.strip() in wanted:
                try:
                    wanted[label.strip()] = float(value.split()[0])
                except (ValueError, IndexError):
                    raise Unmeasurable(f"{path}: unparsed line {line.strip()}")
    missing = [label for label, value in wanted.items() if value is None]
    if missing:
        raise Unmeasurable(f"{path}: no {', '.join(missing)} line")
    return wanted["Total power"], wanted["Supply voltage"], wanted["Worstcase IR drop"]


def draw_drop(voltages, supply, ground, picture):
    """Drop map of one net; returns the worst drop in mV and its place."""
    if not os.path.exists(voltages):
        raise Unmeasurable(f"no file {voltages}")
    command = [sys.executable, os.path.join(HERE, "drop_picture.py"), voltages, "--supply", f"{supply:g}", "--out", picture]
    if ground:
        command.append("--ground")
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        raise Unmeasurable(f"drop_picture on {voltages}: {(run.stdout + run.stderr).strip()[-400:]}")
    match = re.search(r"^drop: min \S+ mV, max (\S+) mV .* at \((\S+), (\S+)\) um$", run.stdout, re.MULTILINE)
    if not match:
        raise Unmeasurable(f"drop_picture printed no worst drop for {voltages}")
    return float(match.group(1)), (float(match.group(2)), float(match.group(3)))


def tap_currents(rows, sources, pins, rings):
    """Current out of each source in mA, from the segments that leave the source's nodes."""
    taps = []
    for layer, x, y in sources:
        ring = next((box for box in rings.get(layer, []) if inside(box, x, y)), None)
        pin = next((box for box in pins.get(layer, []) if inside(box, x, y)), None)
        # A source on the ring but off every pin is taken as a tap of the
        # planned 10 um width.
        region = pin or (ring and (x - 5, y - 5, x + 5, y + 5))
        nodes = set()
        if region:
            for layer0, x0, y0, layer1, x1, y1, _ in rows:
                for node in ((layer0, x0, y0), (layer1, x1, y1)):
                    if node[0] == layer and inside(region, node[1], node[2]):
                        nodes.add(node)
        milliamps = 0.0
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            if ((layer0, x0, y0) in nodes) != ((layer1, x1, y1) in nodes):
                milliamps += 1e3 * current
        taps.append({"layer": layer, "x": x, "y": y, "ring": ring, "pin": pin, "nodes": len(nodes), "mA": milliamps})
    return taps


def pins_of(pins, net):
    return {layer: boxes for (name, layer), boxes in pins.items() if name == net}


def rings_of(rings, net):
    return {layer: boxes for (name, layer), boxes in rings.items() if name == net}


def where(point, macros):
    for name, box in macros.items():
        if inside(box, *point):
            return f"over {name}"
    return "outside the macros"


def main():
    parser = argparse.ArgumentParser(description="Drop, current density and tap currents at a multiple of the workload's power.")
    parser.add_argument("--run", required=True, help="sign-off output folder with report.json and ir/")
    parser.add_argument("--odb", required=True, help="database the drop analysis ran on")
    parser.add_argument("--limits", default="signoff/zoom_channelizer.limits.toml")
    parser.add_argument("--lef", default=os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the workload's power")
    parser.add_argument("--limit", type=float, default=0.70, help="allowed share of the DC limit")
    parser.add_argument("--out", default="build/checks/power", help="folder for the drop maps")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()
    ir_dir = os.path.join(options.run, "ir")
    os.makedirs(options.out, exist_ok=True)

    # Inputs
    try:
        for path in (options.odb, options.lef, options.limits):
            if not os.path.exists(path):
                raise Unmeasurable(f"no file {path}")
        with open(options.limits, "rb") as stream:
            locked = tomllib.load(stream)
        # The locked drop limit holds at the workload's own power.
        try:
            drop_limit_pct = float(locked["limits"]["ir_drop_pct"]) * options.scale
            sources = {net: [(str(layer), float(x), float(y)) for layer, x, y in locked["power"]["sources"][net]]
                       for net in options.nets}
        except (KeyError, TypeError, ValueError):
            raise Unmeasurable(f"{options.limits}: no ir_drop_pct, or no power.sources of layer, x, y for {', '.join(options.nets)}")
        ir_status, ir_note = read_ir_status(os.path.join(options.run, "report.json"))
        libraries = read_macro_libraries(os.path.join(options.run, "power"))
        logs = {net: read_log(os.path.join(ir_dir, f"{net}.log")) for net in options.nets}
        segments = {net: density.read_segments(os.path.join(ir_dir, f"{net}.current.csv")) for net in options.nets}
        supplies = {volts for _, volts, _ in logs.values() if volts > 0}
        if len(supplies) != 1:
            raise Unmeasurable(f"the logs give supplies of {sorted(supplies)} V, not one")
        supply = supplies.pop()
        drops = {}
        for net in options.nets:
            drops[net] = draw_drop(os.path.join(ir_dir, f"{net}.voltage.csv"), supply, logs[net][1] == 0,
                                   os.path.join(options.out, f"{net}_drop.png"))
        rings, pins, macros = read_layout(options.odb, options.nets, options.threads)
        total_mw, sram_mw = read_instance_power(os.path.join(options.run, "power", "instances.tsv"), macros)
        macro_mw = sum(sram_mw.values())
        shapes, arrays = density.read_geometry(options.odb, options.nets, options.threads)
        measured = density.measure(segments, shapes, arrays, options.lef, options.scale)
    except (Unmeasurable, density.Unmeasurable, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"FAIL: {error}")
        print("power_report: cannot measure")
        return 1

    failures = 0
    print(f"power_report: {', '.join(options.nets)} from {ir_dir}, geometry from {options.odb}")
    print(f"load: {options.scale:g} x {total_mw:.2f} mW = {options.scale * total_mw:.2f} mW (sum of the power check's instance table)")
    print(f"sign-off ir check of that run: {ir_status} ({ir_note})")
    print(f"The drop analysis is linear (each instance draws a fixed current at the nominal supply), so drops and "
          f"currents at {options.scale:g} x the power are the analysed ones times {options.scale:g}.")
    print()

    # Static drop
    print(f"{'net':4} {'supply V':>8} {'power mW':>9} {'drop mV':>8} {'log mV':>7} {'x' + format(options.scale, 'g') + ' mV':>9} "
          f"{'x' + format(options.scale, 'g') + ' %':>8} {'limit %':>8}  worst point (um)")
    for net in options.nets:
        watts, _, log_drop = logs[net]
        worst_mv, point = drops[net]
        scaled_pct = 100 * options.scale * worst_mv / 1000 / supply
        verdict = "PASS" if scaled_pct <= drop_limit_pct else "FAIL"
        if abs(worst_mv - 1e3 * log_drop) > 0.01 + 0.005 * worst_mv:
            print(f"FAIL: {net} worst drop {worst_mv:.3f} mV in the voltage file, {1e3 * log_drop:.3f} mV in the log")
            failures += 1
        failures += verdict == "FAIL"
        # The log rounds the power to three digits.
        if abs(1e3 * watts - total_mw) > 0.005 * total_mw:
            print(f"FAIL: {net} drop analysis at {1e3 * watts:.2f} mW, instance table at {total_mw:.2f} mW")
            failures += 1
        print(f"{net:4} {supply:8.3f} {1e3 * watts:9.2f} {worst_mv:8.3f} {1e3 * log_drop:7.2f} {options.scale * worst_mv:9.3f} "
              f"{scaled_pct:8.3f} {drop_limit_pct:8.2f}  ({point[0]:g}, {point[1]:g}) {where(point, macros)}  {verdict}")
        print(f"     map: {os.path.join(options.out, net + '_drop.png')} (at the workload's power)")
    print()

    # Taps
    print(f"{'net':4} {'tap (um)':>28} {'on ring':>8} {'on pin':>7} {'nodes':>5} {'mA':>8} {'x' + format(options.scale, 'g') + ' mA':>9} {'share':>6}")
    for net in options.nets:
        taps = tap_currents(segments[net], sources[net], pins_of(pins, net), rings_of(rings, net))
        load_ma = total_mw / supply
        fed = sum(tap["mA"] for tap in taps)
        for tap in taps:
            share = tap["mA"] / fed if fed else 0.0
            place = f"{tap['layer']} ({tap['x']:g}, {tap['y']:g})"
            print(f"{net:4} {place:>28} {'yes' if tap['ring'] else 'NO':>8} "
                  f"{'yes' if tap['pin'] else 'no':>7} {tap['nodes']:5d} {tap['mA']:8.3f} {options.scale * tap['mA']:9.3f} {100 * share:5.1f}%")
            if not tap["ring"]:
                print(f"FAIL: {net} source {tap['layer']} ({tap['x']:g}, {tap['y']:g}) misses the {net} ring on {tap['layer']}")
                failures += 1
            elif not tap["nodes"]:
                print(f"FAIL: {net} source {tap['layer']} ({tap['x']:g}, {tap['y']:g}) has no node of the drop analysis")
                failures += 1
        balance = "PASS" if abs(fed - load_ma) <= 0.01 * load_ma else "FAIL"
        failures += balance == "FAIL"
        print(f"{net:4} taps carry {fed:.3f} mA of the {load_ma:.3f} mA load (instance table over supply), within 1%  {balance}")
    print()

    # Current density
    failures += density.print_density(options, *measured)
    print()

    # Basis
    print(f"basis: the power check ran one corner, with the SRAM Liberty {', '.join(libraries)}. The SRAMs draw "
          f"{macro_mw:.2f} mW ({100 * macro_mw / total_mw:.1f}%) by that Liberty's energy per access, and their current "
          f"enters at the macros' LEF supply pins, so drop and density inside the macros are not analysed.")
    for name, milliwatts in sorted(sram_mw.items(), key=lambda item: -item[1]):
        print(f"  {name:24} {milliwatts:9.4f} mW")
    print(f"power_report: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
