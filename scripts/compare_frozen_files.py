#!/usr/bin/env python3
"""Which nets differ between the start and final DEFs and netlists that
sign-off's frozen check writes into its folder.

Usage: compare_frozen_files.py FOLDER [--touched FILE]

FOLDER is the check's folder (build/signoff/NAME/frozen), which holds
start.def, final.def, start.v and final.v. For the DEFs it prints, for each
section, its entry counts and whether its text is the same in both, and
lists the nets of the NETS section whose statement differs, apart from
those present in one file only. For the netlists it lists the nets whose
connections (instance and pin) differ. With --touched (one net name a line,
DEF escapes allowed), it counts the nets found that the file does not name.
Stops with an error when a file is missing, a section cannot be read, or a
NETS statement cannot be split into name and body.
"""
import collections
import os
import re
import sys

SECTION = re.compile(r"^(\w+) (\d+) ;\n(.*?)^END \1\n", re.M | re.S)


def read(path):
    if not os.path.isfile(path):
        sys.exit(f"compare_frozen_files: no {path}")
    return open(path).read()


def def_sections(text, path):
    sections = {m.group(1): (int(m.group(2)), m.group(3)) for m in SECTION.finditer(text)}
    if "NETS" not in sections:
        sys.exit(f"compare_frozen_files: no NETS section in {path}")
    return sections, SECTION.sub("", text)


def def_nets(body, path):
    nets = {}
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            sys.exit(f"compare_frozen_files: unread NETS statement in {path}: {statement[:80]}")
        name = statement[2:].split(None, 1)[0]
        if name in nets:
            sys.exit(f"compare_frozen_files: net {name} twice in {path}")
        nets[name] = statement
    return nets


def netlist_connections(text):
    connections = collections.defaultdict(set)
    for m in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, inst, body = m.groups()
        if master in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body):
            connections[net.strip()].add((inst, pin))
    if not connections:
        sys.exit("compare_frozen_files: no instance connection read from a netlist")
    return connections


def plain(name):
    return name.replace("\\", "")


def main(argv):
    args = argv[1:]
    touched = None
    if "--touched" in args:
        i = args.index("--touched")
        touched = {plain(line.strip()) for line in open(args[i + 1]) if line.strip()}
        del args[i:i + 2]
    if len(args) != 1:
        sys.exit(__doc__)
    folder = args[0]
    start_text, final_text = read(f"{folder}/start.def"), read(f"{folder}/final.def")
    start, start_rest = def_sections(start_text, "start.def")
    final, final_rest = def_sections(final_text, "final.def")
    for name in sorted(set(start) | set(final)):
        a, b = start.get(name, (None, None)), final.get(name, (None, None))
        print(f"DEF {name}: {a[0]} and {b[0]} entries, {'same' if a[1] == b[1] else 'differs'}")
    print(f"DEF outside the sections: {'same' if start_rest == final_rest else 'differs'}")
    nets_a = def_nets(start["NETS"][1], "start.def")
    nets_b = def_nets(final["NETS"][1], "final.def")
    only_start = sorted(set(nets_a) - set(nets_b))
    only_final = sorted(set(nets_b) - set(nets_a))
    changed = sorted(n for n in set(nets_a) & set(nets_b) if nets_a[n] != nets_b[n])
    print(f"DEF nets: {len(only_start)} in start.def only, {len(only_final)} in final.def only, "
          f"{len(changed)} in both with another statement")
    def_found = {plain(n) for n in only_start + only_final + changed}
    connections_a = netlist_connections(read(f"{folder}/start.v"))
    connections_b = netlist_connections(read(f"{folder}/final.v"))
    netlist_changed = sorted(n for n in set(connections_a) | set(connections_b)
                             if connections_a.get(n) != connections_b.get(n))
    netlist_found = {plain(n) for n in netlist_changed}
    print(f"netlist nets with other connections: {len(netlist_changed)}")
    print(f"nets found by one comparison and not the other: {' '.join(sorted(def_found ^ netlist_found)) or 'none'}")
    if touched is not None:
        outside = sorted((def_found | netlist_found) - touched)
        print(f"nets found that the touched list does not name: {len(outside)} {' '.join(outside)}")
    print(f"nets found: {' '.join(sorted(def_found | netlist_found))}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
