"""Differences between two Liberty views of one block, arc by arc.

Usage: python3 scripts/compare_liberty.py OLD.lib NEW.lib

Every table of every timing arc and the capacitance of every pin are paired
by pin, related pin, timing type and table name. The script prints the
largest change of each kind, and fails if a pin or an arc is in only one of
the files.
"""
import re
import sys


def tables(path):
    text = open(path).read()
    found = {}
    for pin_match in re.finditer(r'\n\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        pin = pin_match.group(1)
        start = pin_match.end()
        depth = 1
        index = start
        while depth:
            character = text[index]
            depth += character == "{"
            depth -= character == "}"
            index += 1
        body = text[start:index]
        capacitance = re.search(r"\n\s*capacitance\s*:\s*([-\d.eE+]+)", body)
        if capacitance:
            found[(pin, "", "", "capacitance")] = [float(capacitance.group(1))]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            block_start = timing.end()
            depth = 1
            position = block_start
            while depth:
                depth += body[position] == "{"
                depth -= body[position] == "}"
                position += 1
            block = body[block_start:position]
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', block)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', block)
            sense = re.search(r'timing_sense\s*:\s*"?([^";]+)"?', block)
            key_base = (pin, related.group(1) if related else "",
                        (kind.group(1) if kind else "combinational") + "/" + (sense.group(1) if sense else ""))
            for table in re.finditer(r"(\w+)\s*\(\s*\"?[\w]*\"?\s*\)\s*\{(.*?)\}", block, re.DOTALL):
                values = re.search(r"values\s*\((.*?)\)\s*;", table.group(2), re.DOTALL)
                if not values:
                    continue
                numbers = [float(v) for v in re.findall(r"[-\d.]+(?:[eE][-+]?\d+)?", values.group(1))]
                found[key_base + (table.group(1),)] = numbers
    return found


def main():
    old, new = tables(sys.argv[1]), tables(sys.argv[2])
    only = sorted(set(old) ^ set(new))
    for key in only[:10]:
        print("only in one file:", key)
    largest = {}
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            print("table size differs:", key)
            only.append(key)
            continue
        kind = key[3]
        for a, b in zip(old[key], new[key]):
            change = abs(b - a)
            if kind not in largest or change > largest[kind][0]:
                largest[kind] = (change, a, b, key)
    print(f"compare_liberty: {len(set(old) & set(new))} tables in both, {len(only)} in one only")
    for kind, (change, a, b, key) in sorted(largest.items()):
        print(f"  {kind:24s} largest change {change:.4f} ({a:.4f} to {b:.4f}) at {key[0]} from {key[1] or '-'} {key[2]}")
    return 1 if only else 0


if __name__ == "__main__":
    sys.exit(main())
