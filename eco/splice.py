#!/usr/bin/env python3
"""Start DEF with the wiring of the fix's changed nets taken from the fix's routed DEF."""
import argparse
import re
import sys


def read_nets(path):
    """Returns the lines before NETS, the statements of NETS by name in order, and the lines after."""
    head, tail, nets, order = [], [], {}, []
    section = "head"
    current = None
    with open(path) as stream:
        for line in stream:
            if section == "head":
                head.append(line)
                if re.match(r"^NETS \d+ ;", line):
                    section = "nets"
            elif section == "nets":
                if line.startswith("END NETS"):
                    section = "tail"
                    tail.append(line)
                    continue
                if line.lstrip().startswith("- "):
                    current = line.split()[1]
                    nets[current] = []
                    order.append(current)
                if current is None:
                    sys.exit(f"splice: {path}: text before the first net")
                nets[current].append(line)
            else:
                tail.append(line)
    if section != "tail":
        sys.exit(f"splice: {path} has no whole NETS section")
    return head, nets, order, tail


def connections(statement):
    text = " ".join(statement)
    text = text.split(" + ", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def trimmed(routed, start):
    """A held net that lost pins: its connections from the fix, its wiring as the start has it."""
    text = "".join(routed).rstrip()
    if not text.endswith(";"):
        sys.exit(f"splice: statement of {routed[0].split()[1]} does not end")
    wiring = [index for index, line in enumerate(start) if line.lstrip().startswith("+ ROUTED")]
    if not wiring:
        return routed
    return [text[:-1].rstrip() + "\n"] + start[wiring[0]:]


def section(lines, name):
    inside, out = False, []
    for line in lines:
        if line.startswith(name + " "):
            inside = True
        if inside:
            out.append(line)
        if inside and line.startswith("END " + name):
            break
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="table of the changed nets")
    parser.add_argument("--drc", required=True, help="the router's violation report of the fix")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as stream:
        rows = [line.split("\t") for line in stream.read().splitlines()[1:]]
    changed = {name: kind for name, kind in rows}
    start_head, start_nets, start_order, start_tail = read_nets(args.start)
    routed_head, routed_nets, routed_order, routed_tail = read_nets(args.routed)

    # cells, pins and power must be those of the start
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if section(start_head + start_tail, name) != section(routed_head + routed_tail, name):
            sys.exit(f"splice: {name} differs between the start and the routed DEF")
    for name in start_order:
        if name not in routed_nets:
            sys.exit(f"splice: net {name} is missing from the routed DEF")
        if name not in changed and connections(start_nets[name]) != connections(routed_nets[name]):
            sys.exit(f"splice: net {name} changed its connections but is not listed as changed")
    for name, kind in changed.items():
        if name not in routed_nets:
            sys.exit(f"splice: changed net {name} is missing from the routed DEF")
        if (kind == "new") == (name in start_nets):
            sys.exit(f"splice: net {name} is listed as {kind}")
        if kind != "trim" and not any("ROUTED" in line for line in routed_nets[name]):
            sys.exit(f"splice: changed net {name} has no wiring")
        if kind == "trim" and any("ROUTED" in line for line in routed_nets[name]):
            sys.exit(f"splice: net {name} was held but has the fix's wiring")

    # the router's last check also lists held wires against the met4 obstructions; only the changed nets count
    with open(args.drc) as stream:
        sources = re.findall(r"srcs:(.*)", stream.read())
    faults = [line for line in sources
              if any(f"net:{name}" in line.split() for name, kind in changed.items() if kind != "trim")]
    if faults:
        sys.exit(f"splice: {len(faults)} routing violations on changed nets, the first with{faults[0]}")

    new = [name for name in routed_order if name in changed and name not in start_nets]
    with open(args.out, "w") as out:
        for line in start_head:
            if re.match(r"^NETS \d+ ;", line):
                line = f"NETS {len(start_order) + len(new)} ;\n"
            out.write(line)
        for name in start_order + new:
            if changed.get(name) == "trim":
                out.writelines(trimmed(routed_nets[name], start_nets[name]))
            else:
                out.writelines(routed_nets[name] if name in changed else start_nets[name])
        out.writelines(start_tail)
    print(f"splice: {len(changed)} nets from the fix's routing, {len(new)} of them new, "
          f"{len(start_order) - len(changed) + len(new)} as they were")


if __name__ == "__main__":
    main()
