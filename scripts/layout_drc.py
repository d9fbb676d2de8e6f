"""A KLayout DRC deck on one GDS, judged from its report.

  python3 scripts/layout_drc.py --gds G --top T --out DIR --deck rules/NAME.drc [--expect RULE ...]
  python3 scripts/layout_drc.py --gds G --top T --out DIR --kit-table TABLE [--threads N] [--expect RULE ...]
  ... [--expect-markers RULE=N ...]

--deck runs a deck of the project's (the same file that sign-off runs
through [decks] own) with -rd input, top_cell and report. --kit-table runs
the kit's own runner, run_drc.py from $PDK_ROOT, unchanged, on tables of the
kit's main deck, with its recommended rules on (its default); each table's
log must say that its run completed.

Each --expect rule must have a category in the report. Prints each rule's
marker count with up to three places (um), and exits 1 on any marker, or if
KLayout, the runner, a log or the report fails. With --expect-markers the
check passes only when exactly those rules have exactly those counts, for
the bad case of tests/cases/kit_drc.
"""
import argparse
import glob
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET


def fail(message):
    print(f"layout_drc: FAIL: {message}")
    sys.exit(1)


def run_own(args):
    if not os.path.isfile(args.deck):
        fail(f"no deck at {args.deck}")
    report = os.path.join(args.out, os.path.splitext(os.path.basename(args.deck))[0] + ".lyrdb")
    log = os.path.join(args.out, "klayout.log")
    command = ["klayout", "-b", "-r", os.path.abspath(args.deck), "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"top_cell={args.top}", "-rd", f"report={os.path.abspath(report)}"]
    print("layout_drc: " + " ".join(command), flush=True)
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"KLayout exited {status}; see {log}")
    if not os.path.isfile(report):
        fail(f"KLayout wrote no report; see {log}")
    return report


def run_kit(args):
    runner = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
    if not os.path.isfile(runner):
        fail(f"the kit's runner {runner} is missing")
    command = [sys.executable, runner, f"--path={os.path.abspath(args.gds)}", f"--topcell={args.top}",
               f"--run_dir={os.path.abspath(args.out)}", f"--mp={args.threads}"]
    command += [f"--table={table}" for table in args.kit_table]
    print("layout_drc: " + " ".join(command), flush=True)
    with open(os.path.join(args.out, "run_drc.out"), "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    stem = os.path.splitext(os.path.basename(args.gds))[0]
    for table in args.kit_table:
        log = os.path.join(args.out, f"{stem}_{args.top}_{table}.log")
        try:
            text = open(log, errors="replace").read()
        except OSError:
            fail(f"table {table} left no log at {log} (runner exit {status}; see {args.out}/run_drc.out)")
        if not re.search(rf"KLayout DRC run for tables '{re.escape(table)}' completed", text):
            fail(f"table {table} did not complete; see {log}")
    reports = sorted(glob.glob(os.path.join(args.out, "*.lyrdb")))
    full = [path for path in reports if path.endswith("_full.lyrdb")]
    if len(args.kit_table) > 1 and not full:
        fail(f"the runner left no merged report in {args.out}")
    report = full[0] if full else (reports[0] if len(reports) == 1 else None)
    if report is None:
        fail(f"expected one report in {args.out}, found {len(reports)}")
    return report


def read_report(path):
    """{rule: [(x, y), ...]} from a KLayout report database; every category appears, markers or not."""
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read the report {path}: {error}")
    rules = {}

    def categories(node, prefix=""):
        for category in node.findall("category"):
            name = prefix + (category.findtext("name") or "")
            rules.setdefault(name, [])
            sub = category.find("categories")
            if sub is not None:
                categories(sub, name + ".")

    top = root.find("categories")
    if top is None:
        fail(f"the report {path} has no categories section")
    categories(top)
    items = root.find("items")
    if items is None:
        fail(f"the report {path} has no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip().strip("'")
        if name not in rules:
            fail(f"a marker of {path} names the unknown rule {name!r}")
        values = " ".join(value.text or "" for value in item.findall("values/value"))
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", values)]
        if len(numbers) < 2:
            fail(f"a marker of rule {name} in {path} has no place")
        xs, ys = numbers[0::2], numbers[1::2]
        rules[name].append(((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--deck", help="a KLayout deck of the project's")
    parser.add_argument("--kit-table", action="append", default=[], help="a table of the kit's main deck")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--expect", action="append", default=[], help="a rule that must have a category in the report")
    parser.add_argument("--expect-markers", action="append", default=[], help="RULE=N: the markers a bad case must show")
    args = parser.parse_args()
    if bool(args.deck) == bool(args.kit_table):
        fail("give either --deck or --kit-table")
    if not os.path.isfile(args.gds):
        fail(f"no GDS at {args.gds}")
    os.makedirs(args.out, exist_ok=True)
    for old in glob.glob(os.path.join(args.out, "*.lyrdb")) + glob.glob(os.path.join(args.out, "*.log")):
        os.remove(old)
    report = run_own(args) if args.deck else run_kit(args)
    rules = read_report(report)
    for rule in args.expect:
        if rule not in rules:
            fail(f"the report {report} has no category for rule {rule}")
    what = args.deck or "the kit's tables " + " ".join(args.kit_table)

    found = {rule: places for rule, places in rules.items() if places}
    print(f"layout_drc: {what}: {len(rules)} rules in the report, {sum(map(len, found.values()))} markers")
    for rule, places in sorted(found.items()):
        where = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in places[:3])
        print(f"layout_drc:   {rule}: {len(places)} at {where}{' ...' if len(places) > 3 else ''}")

    if args.expect_markers:
        wanted = {}
        for entry in args.expect_markers:
            rule, _, count = entry.partition("=")
            if not count.isdigit():
                fail(f"--expect-markers {entry!r} is not RULE=N")
            wanted[rule] = int(count)
        seen = {rule: len(places) for rule, places in found.items()}
        for rule in wanted:
            if rule not in rules:
                fail(f"the report {report} has no category for rule {rule}")
        if seen != {rule: count for rule, count in wanted.items() if count}:
            fail(f"the bad case shows {seen or 'no marker'}, not {wanted}")
        print(f"layout_drc: PASS: the bad case shows exactly {wanted}")
        return
    if found:
        fail(f"{sum(map(len, found.values()))} markers of {len(found)} rules in {report}")
    print(f"layout_drc: PASS: no marker of {len(rules)} rules")


if __name__ == "__main__":
    main()
