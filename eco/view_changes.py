#!/usr/bin/env python3
"""Timing arcs of two Liberty views of one block that differ: pin, related pin, type, table and worst value."""
import argparse
import re
import sys

ARC = re.compile(r'pin\s*\(\s*"?([^")]+)"?\s*\)|related_pin\s*:\s*"?([^";]+)"?|timing_type\s*:\s*"?(\w+)"?|'
                 r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)'
                 r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^;]*)\)')


def arcs(path):
    tables = {}
    pin = related = kind = None
    with open(path) as stream:
        text = stream.read()
    for match in ARC.finditer(text):
        if match.group(1):
            pin, related, kind = match.group(1), None, None
        elif match.group(2):
            related = match.group(2)
        elif match.group(3):
            kind = match.group(3)
        else:
            values = [float(value) for value in re.findall(r"[-\d.eE+]+", match.group(5).replace("\\", ""))]
            tables.setdefault((pin, related, kind, match.group(4)), []).append(values)
    if not tables:
        sys.exit(f"view_changes: no timing table in {path}")
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.005, help="ns")
    args = parser.parse_args()
    before, after = arcs(args.before), arcs(args.after)
    if set(before) != set(after):
        print(f"arcs only before: {sorted(set(before) - set(after))}")
        print(f"arcs only after: {sorted(set(after) - set(before))}")
    changed = []
    for key in set(before) & set(after):
        difference = max(abs(x - y) for old, new in zip(before[key], after[key]) for x, y in zip(old, new))
        if difference > args.threshold:
            changed.append((difference, key, max(map(max, before[key])), max(map(max, after[key]))))
    print(f"{len(before)} arcs before, {len(after)} after, {len(changed)} differ by more than {args.threshold} ns")
    for difference, (pin, related, kind, table), old, new in sorted(changed, reverse=True):
        print(f"{pin:16s} {related or '-':10s} {kind or '-':16s} {table:16s} worst {old:7.3f} -> {new:7.3f} ns")


if __name__ == "__main__":
    main()
