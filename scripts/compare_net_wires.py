#!/usr/bin/env python3
"""Nets whose routed wiring differs between two DEF files.

Usage: compare_net_wires.py BEFORE.def AFTER.def [--touched FILE] [--near X0,Y0,X1,Y1]

Reads the NETS section of each file, takes each net's routing statements
(the ROUTED, FIXED, COVER and NEW segments, vias and patches) as a set, and
lists every net whose set is not the same in both once TAPER marks are
left out (they change the rule a segment is written with, not where it
lies); nets that differ in those marks alone are counted apart. Each listed
net comes with its use (CLOCK or signal) and its wiring's bounding box.
Nets named in the touched file (one name a line) are counted apart. A net
routed in one file and missing from the other counts as changed. Stops with
an error when a file has no NETS section, a net statement cannot be read or
the nets counted differ from the section's header.
"""
import re
import sys


def read_nets(path):
    nets = {}
    text = open(path).read()
    start = re.search(r"^NETS (\d+) ;", text, re.M)
    end = text.find("\nEND NETS", start.end() if start else 0)
    if not start or end < 0:
        sys.exit(f"compare_net_wires: no NETS section in {path}")
    body = text[start.end():end]
    statements = body.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("-"):
            sys.exit(f"compare_net_wires: unread statement in {path}: {statement[:80]}")
        head = statement[1:].split(None, 1)
        name = head[0].replace("\\", "")
        rest = head[1] if len(head) > 1 else ""
        use = "CLOCK" if re.search(r"\+ USE CLOCK", rest) else "SIGNAL"
        wiring = set()
        geometry = set()
        boxes = []
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", rest, maxsplit=1)
        if len(routed) == 2:
            route_text = re.split(r"\n\s*\+ (?!ROUTED|FIXED|COVER)", routed[1])[0]
            for segment in re.split(r"\bNEW\b", route_text):
                segment = " ".join(segment.split())
                if segment:
                    wiring.add(segment)
                    # The same segment without its rule mark: TAPER (the
                    # default rule near a pin) or TAPERRULE changes the rule
                    # a segment is written with, not its points or vias.
                    geometry.add(re.sub(r" TAPER(?:RULE \S+)?\b", "", " " + segment).strip())
                # Points of the path; a patch's RECT holds offsets, not points,
                # and '*' repeats the coordinate before it.
                last = None
                for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", re.sub(r"RECT \([^)]*\)", "", segment)):
                    x = last[0] if x == "*" and last else int(x) if x != "*" else None
                    y = last[1] if y == "*" and last else int(y) if y != "*" else None
                    if x is None or y is None:
                        sys.exit(f"compare_net_wires: a path of {name} in {path} starts with '*'")
                    last = (x, y)
                    boxes.append(last)
        if name in nets:
            sys.exit(f"compare_net_wires: net {name} twice in {path}")
        nets[name] = (use, frozenset(wiring), boxes, frozenset(geometry))
    declared = int(start.group(1))
    if declared != len(nets):
        sys.exit(f"compare_net_wires: {path} declares {declared} nets and holds {len(nets)}")
    return nets


def main(argv):
    args = [a for a in argv[1:]]
    touched = set()
    near = None
    if "--touched" in args:
        i = args.index("--touched")
        touched = {line.strip().replace("\\", "") for line in open(args[i + 1]) if line.strip()}
        del args[i:i + 2]
    if "--near" in args:
        i = args.index("--near")
        near = [float(v) * 1000 for v in args[i + 1].split(",")]
        del args[i:i + 2]
    if len(args) != 2:
        sys.exit(__doc__)
    before = read_nets(args[0])
    after = read_nets(args[1])
    changed = []
    marks_only = []
    for name in sorted(set(before) | set(after)):
        a = before.get(name)
        b = after.get(name)
        if a is None or b is None or a[3] != b[3]:
            changed.append(name)
        elif a[1] != b[1]:
            marks_only.append(name)
    untouched = [n for n in changed if n not in touched]
    touched_changed = [n for n in changed if n in touched]
    clock = [n for n in untouched if (after.get(n) or before.get(n))[0] == "CLOCK"]
    print(f"nets changed: {len(changed)} ({len(touched_changed)} touched, {len(untouched)} untouched, {len(clock)} untouched clock nets)")
    print(f"nets with the same points and vias but other rule marks (TAPER): {len(marks_only)}")
    away = 0
    for name in untouched:
        use, _, points, _ = after.get(name) or before.get(name)
        pts = points or (before.get(name) or after.get(name))[2]
        if pts:
            xs = [p[0] for p in pts]
            ys = [p[1] for p in pts]
            box = (min(xs), min(ys), max(xs), max(ys))
        else:
            box = None
        flag = ""
        if near and box:
            if box[2] < near[0] or box[0] > near[2] or box[3] < near[1] or box[1] > near[3]:
                flag = " away"
                away += 1
        where = "(%.1f,%.1f)-(%.1f,%.1f) um" % tuple(v / 1000 for v in box) if box else "no wiring"
        print(f"  {name} {use} {where}{flag}")
    if near:
        print(f"untouched nets wholly outside the ECO's box: {away}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
