#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
PHYSICAL_ONLY = re.compile(r"__(fill|tapvpwrvgnd|decap|lpflow_decapkapwr)_")
FAMILIES = ["a2111", "o2111", "clock buffer, drive 1", "clock inverter, drive 1", "dlygate4sd1"]
CHANGE_BUDGET = 0.05
SPARE_PREFIX = "spare_"


class Failure(Exception):
    pass


def family(cell):
    """the banned family of a kit cell, or None"""
    match = re.fullmatch(PREFIX + r"(\w+?)_(\d+)", cell)
    if not match:
        return None
    base, drive = match.groups()
    for name in ("a2111", "o2111"):
        if base.startswith(name):
            return name
    if base == "dlygate4sd1":
        return "dlygate4sd1"
    # clock gates carry clk in their names but are neither buffers nor inverters
    if drive == "1" and "clk" in base and "inv" in base:
        return "clock inverter, drive 1"
    if drive == "1" and "clk" in base and "buf" in base:
        return "clock buffer, drive 1"
    return None


def components(path):
    """instance name to (master, placement) from the COMPONENTS section of a DEF"""
    text = Path(path).read_text()
    start = re.search(r"^COMPONENTS \d+ ;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise Failure(f"{path}: no COMPONENTS section")
    found = {}
    for statement in text[start.end():end.start()].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: unreadable component: {statement.strip()[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise Failure(f"{path}: component {words[1]} is not placed")
        found[words[1].replace("\\", "")] = (words[2], place.group(2, 3, 4))
    if not found:
        raise Failure(f"{path}: no components")
    return found


def netlist_masters(path):
    """instance name to cell name for the kit's cells in a flat netlist"""
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    return {name.lstrip("\\"): cell for cell, name in pattern.findall(Path(path).read_text())}


def count(start_path, eco_path, netlist_path):
    start = components(start_path)
    eco = components(eco_path)
    logical = lambda table: {name: entry for name, entry in table.items()
                             if entry[0].startswith(PREFIX) and not PHYSICAL_ONLY.search(entry[0])}
    start_cells = logical(start)
    eco_cells = logical(eco)
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    common = set(start_cells) & set(eco_cells)
    resized = sorted(name for name in common if start_cells[name][0] != eco_cells[name][0])
    moved = sorted(name for name in common if start_cells[name][0] == eco_cells[name][0]
                   and start_cells[name][1] != eco_cells[name][1])
    banned = Counter(family(entry[0]) for entry in eco.values() if family(entry[0]))
    if netlist_path:
        in_netlist = Counter(family(cell) for cell in netlist_masters(netlist_path).values() if family(cell))
        if in_netlist != banned:
            raise Failure(f"banned counts differ: DEF {dict(banned)}, netlist {dict(in_netlist)}")
    changed = len(added) + len(removed) + len(resized) + len(moved)
    base = len(start_cells)
    budget = int(CHANGE_BUDGET * base)
    # the spares never change, so the budget is also held on the cells without them
    spares = [name for name in start_cells if name.startswith(SPARE_PREFIX)]
    spares_changed = [name for name in removed + resized + moved if name.startswith(SPARE_PREFIX)]
    logic_base = base - len(spares)
    logic_budget = int(CHANGE_BUDGET * logic_base)

    lines = [f"frozen layout {start_path}", f"ECO layout {eco_path}",
             f"counting base: {base} standard cells of the frozen layout without fill, tap and decap cells", ""]
    lines += [f"banned {name:<26} {banned.get(name, 0):>6}" for name in FAMILIES]
    lines += ["", f"added     {len(added):>6}", f"removed   {len(removed):>6}", f"resized   {len(resized):>6}",
              f"moved     {len(moved):>6}",
              f"changed   {changed:>6} of {base} ({100.0 * changed / base:.2f}%), budget {budget} ({CHANGE_BUDGET:.0%})",
              f"changed   {changed:>6} of {logic_base} without the {len(spares)} spare cells "
              f"({100.0 * changed / logic_base:.2f}%), budget {logic_budget}",
              f"spare cells changed {len(spares_changed):>6}"]
    physical = Counter(entry[0] for name, entry in eco.items() if PHYSICAL_ONLY.search(entry[0]) and name not in start)
    lines.append(f"fill, tap and decap cells placed anew: {sum(physical.values())} (not counted)")
    for title, names in [("added", added), ("removed", removed), ("resized", resized), ("moved", moved)]:
        lines += [f"{title}: {name} {start_cells.get(name, eco_cells.get(name))[0]}"
                  + (f" -> {eco_cells[name][0]}" if title == "resized" else "") for name in names]
    summary = (f"banned {sum(banned.values())}, changed {changed} of {base} instances "
               f"({100.0 * changed / base:.2f}%, budget {budget}; {100.0 * changed / logic_base:.2f}% "
               f"without the {len(spares)} spares, budget {logic_budget}), spares changed {len(spares_changed)}")
    if banned or changed > logic_budget or spares_changed:
        raise Failure(summary, lines)
    return summary, lines


def self_test(start_path, work):
    """a banned cell, and changes over the budget, must each fail"""
    work.mkdir(parents=True, exist_ok=True)
    text = Path(start_path).read_text()
    caught = []
    banned_text, number = re.subn(r"(\n\s*- \S+ )sky130_fd_sc_hd__buf_2( )", r"\1sky130_fd_sc_hd__clkbuf_1\2", text, count=1)
    moved_text, moved = re.subn(r"\+ PLACED \( (-?\d+) ", lambda match: f"+ PLACED ( {int(match.group(1)) + 460} ", text)
    if number != 1:
        raise Failure("self-test: no buf_2 instance to swap")
    spare_text, spare = re.subn(r"(\n\s*- spare_\S+ \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) ",
                                lambda match: f"{match.group(1)}{int(match.group(2)) + 460} ", text, count=1)
    cases = [("banned clkbuf_1", banned_text, "banned 1,"),
             (f"{moved} cells moved by one site", moved_text, "changed")]
    if spare:
        cases.append(("a spare cell moved by one site", spare_text, "spares changed 1"))
    for name, broken, reason in cases:
        path = work / "broken.def"
        path.write_text(broken)
        try:
            count(start_path, path, None)
        except Failure as failure:
            if reason not in failure.args[0]:
                raise Failure(f"self-test: {name} failed for another reason: {failure.args[0]}")
            caught.append(name)
            print(f"caught {name}: {failure.args[0]}")
            continue
        finally:
            path.unlink()
        raise Failure(f"self-test: {name} passed")
    return f"{len(caught)} broken inputs caught ({', '.join(caught)})"


def main():
    parser = argparse.ArgumentParser(description="banned cells and changed instances of the ECO against the frozen layout")
    parser.add_argument("--start", required=True, help="DEF of the frozen layout")
    parser.add_argument("--eco", help="DEF of the ECO layout")
    parser.add_argument("--netlist", help="netlist of the ECO layout, whose banned cells must agree with the DEF's")
    parser.add_argument("--out", help="file for the full listing")
    parser.add_argument("--self-test", metavar="FOLDER")
    arguments = parser.parse_args()
    try:
        if arguments.self_test:
            print(f"PASS eco-changes-self-test {self_test(arguments.start, Path(arguments.self_test))}")
            return
        if not arguments.eco:
            raise Failure("no ECO layout given (--eco)")
        try:
            summary, lines = count(arguments.start, arguments.eco, arguments.netlist)
            verdict = "PASS"
        except Failure as failure:
            if len(failure.args) < 2:
                raise
            summary, lines = failure.args
            verdict = "FAIL"
        text = "\n".join(lines) + "\n"
        if arguments.out:
            Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.out).write_text(text)
        print("\n".join(line for line in lines if ":" not in line or line.startswith(("frozen", "ECO", "counting", "fill"))))
        print(f"{verdict} eco-changes {summary}")
        if verdict == "FAIL":
            sys.exit(1)
    except (Failure, OSError) as failure:
        print(f"FAIL eco-changes {failure.args[0] if failure.args else failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
