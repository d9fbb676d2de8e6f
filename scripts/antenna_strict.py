"""The kit's antenna deck, made stricter, on one GDS.

The kit's antenna.drc treats a gate as protected when a driver's diffusion
joins its net, even where only a metal above the gate's own layers makes
that joint; during manufacture the gate then sees the lower metals alone.
This copy, written at run time from the kit's deck into the output folder
(the deck itself is never kept in the repository), counts no driver as
protection: only a diode of more than 0.16 um2 protects a gate. It is a
probe beside sign-off's antenna check, not a sign-off check.

  python3 scripts/antenna_strict.py --gds G --top T --out DIR [--threads N]
  python3 scripts/antenna_strict.py --report R.lyrdb    (read a report only)

Prints each gate that the deck reports, with its largest cumulative ratio,
and exits 1 if any is reported, if a substitution did not apply, or if the
deck or its report cannot be read.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

SUBSTITUTIONS = [
    # the diode test no longer counts a driver
    (r"put\('has_diode', area\(d\) > 0\.16 \? 1 : 0\)", "put('has_diode', 0)"),
    # each ratio is evaluated with the diode layer at hand ...
    (r"\{ var => eval\(layer\.to_s\) \}", '{ "d" => diode, var => eval(layer.to_s) }'),
    # ... and is zero only where a diode of more than 0.16 um2 joins the net
    (r"area\(#\{var\}\) / area\)", "area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]


def fail(message):
    print(f"antenna_strict: FAIL: {message}")
    sys.exit(1)


def write_deck(out):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"cannot read the kit's deck: {error}")
    for pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            fail(f"the substitution of {pattern!r} applied {count} times in {source}, not once")
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        fail(f"script_dir is set {count} times in {source}, not once")
    deck = os.path.join(out, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write("# Written by scripts/antenna_strict.py from the kit's antenna.drc\n" + text)
    return deck


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    if root.find("categories") is None or root.find("items") is None:
        fail(f"{path} has no categories or items section")
    gates = {}
    for item in root.iter("item"):
        values = [value.text or "" for value in item.iter("value")]
        category = (item.findtext("category") or "").strip("'")
        polygons = [value for value in values if value.startswith("polygon:")]
        if len(polygons) != 1:
            fail(f"an item of {category} has {len(polygons)} polygons")
        ratios = {}
        for value in values:
            match = re.fullmatch(r"\[#(\w+)\] float: ([-0-9.e+]+)", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
            elif not value.startswith("polygon:"):
                fail(f"unread value {value!r} in an item of {category}")
        cumulative = [ratio for name, ratio in ratios.items() if name.startswith("sum_")]
        worst = max(cumulative) if cumulative else max(ratios.values(), default=0.0)
        gate = gates.setdefault(polygons[0], {"ratio": 0.0, "rules": set()})
        gate["ratio"] = max(gate["ratio"], worst)
        gate["rules"].add(category)
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds")
    parser.add_argument("--top", default="zoom_channelizer")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report")
    args = parser.parse_args()
    if args.report:
        report = args.report
    else:
        if not args.gds or not args.out:
            fail("--gds and --out, or --report, are needed")
        if not os.path.isfile(args.gds):
            fail(f"no GDS {args.gds}")
        os.makedirs(args.out, exist_ok=True)
        deck = write_deck(args.out)
        # KLayout resolves a relative report path from the GDS's folder, which
        # differs from ours where build/ is a link
        report = os.path.abspath(os.path.join(args.out, "antenna_strict.lyrdb"))
        if os.path.exists(report):
            os.remove(report)
        with open(os.path.join(args.out, "antenna_strict.log"), "w") as log:
            status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}", "-rd", f"topcell={args.top}",
                                      "-rd", f"threads={args.threads}", "-rd", f"report={report}"], stdout=log, stderr=subprocess.STDOUT)
        if status != 0:
            fail(f"klayout exited {status} (log in {args.out})")
    gates = read_report(report)
    for polygon, gate in sorted(gates.items(), key=lambda item: -item[1]["ratio"]):
        print(f"antenna_strict: gate {polygon.split(': ', 1)[1]}: cumulative ratio {gate['ratio']:.1f}, "
              f"{len(gate['rules'])} rules ({', '.join(sorted(gate['rules']))})")
    if gates:
        print(f"antenna_strict: FAIL: {len(gates)} gate shapes over the deck's ratio, worst {max(g['ratio'] for g in gates.values()):.1f}")
        sys.exit(1)
    print("antenna_strict: PASS: no gate reported")


main()
