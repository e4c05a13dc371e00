#!/usr/bin/env python3
"""Checks a placed DEF of dpe against the floorplan rules of flow/settings.tcl."""

import argparse
import fnmatch
import os
import re
import sys
import tempfile

from floorplan import macro_role, read_lef_sizes, read_settings

ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}


def statements(path):
    """DEF statements, each ending at a semicolon or an END line."""
    pending = []
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("END ") or stripped == "END DESIGN":
            if pending:
                yield " ".join(pending)
                pending = []
            yield stripped
            continue
        pending.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(pending)
            pending = []


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "wire_layers": set()}
    section = None
    pin = None
    for statement in statements(path):
        words = statement.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4]), words[2],
                                   int(words[7]), int(words[9]), float(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
            section = words[0]
            words = words[3:] if len(words) > 3 else []
        elif words[0] == "END":
            section = None
            continue
        if section == "COMPONENTS" and words and words[0] == "-":
            placement = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            component = {"master": words[2]}
            if placement:
                component.update(status=placement.group(1), x=float(placement.group(2)),
                                 y=float(placement.group(3)), orient=placement.group(4))
            design["components"][words[1]] = component
        elif section == "PINS" and words and words[0] == "-":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            placement = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            pin = {"layer": layer.group(1) if layer else None,
                   "supply": bool(re.search(r"\+ USE (POWER|GROUND)", statement))}
            if placement:
                pin.update(x=float(placement.group(2)), y=float(placement.group(3)))
            design["pins"][words[1]] = pin
        elif section == "NETS":
            for routed in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW) (\w+)", statement):
                design["wire_layers"].add(routed.group(1))
    return design


def check(design, settings, sizes):
    faults = []
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    rows = design["rows"]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[0] + r[3] * r[5] for r in rows) / dbu,
            max(r[1] for r in rows) / dbu + sizes[settings["site"]][1])

    # utilization: standard cells and SRAMs over the core
    sram = settings["sram_cell"]
    macro_width, macro_height = sizes[sram][:2]
    cell_area = 0.0
    tap_area = 0.0
    macros = {}
    for name, component in design["components"].items():
        width, height, _ = sizes[component["master"]]
        if component["master"] == sram:
            macros[name] = component
        elif component["master"] == settings["tap_cell"]:
            tap_area += width * height
        else:
            cell_area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    synthesized = (cell_area + len(macros) * macro_width * macro_height) / core_area
    placed = synthesized + tap_area / core_area
    if synthesized < settings["utilization"] - 0.005:
        faults.append(f"utilization {100 * synthesized:.1f}% is under {100 * settings['utilization']:.0f}%")
    if placed > settings["utilization_placed_max"]:
        faults.append(f"placed utilization {100 * placed:.1f}% is over "
                      f"{100 * settings['utilization_placed_max']:.0f}%")

    # macros: roles, rows, orientation, channels
    roles = {}
    for name, component in macros.items():
        role = macro_role(name.replace("\\", ""), settings)
        if role is None or role in roles:
            faults.append(f"macro {name} has no role of its own")
            continue
        roles[role] = dict(component, name=name, x=component["x"] / dbu, y=component["y"] / dbu)
    rows_wanted = {"north": [r for r in settings["north_row"] if r != "gap"],
                   "south": [r for r in settings["south_row"] if r != "gap"]}
    missing = {r for row in rows_wanted.values() for r in row} - set(roles)
    if missing:
        faults.append(f"no macro for {sorted(missing)}")
        return faults
    for side, row in rows_wanted.items():
        orient = ORIENTATIONS[settings[f"{side}_orient"]]
        for role in row:
            if roles[role]["orient"] != orient:
                faults.append(f"{role} is {roles[role]['orient']}, not {orient}")
        order = sorted(row, key=lambda r: roles[r]["x"])
        if order != row:
            faults.append(f"{side} row runs {order}, not {row}")
        if len({roles[r]["y"] for r in row}) != 1:
            faults.append(f"{side} row is not aligned")
        for left, right in zip(order, order[1:]):
            space = roles[right]["x"] - roles[left]["x"] - macro_width
            if space < settings["macro_spacing"]:
                faults.append(f"{left} and {right} are {space:.1f} um apart")
    if roles[rows_wanted["north"][0]]["y"] <= roles[rows_wanted["south"][0]]["y"]:
        faults.append("north row is not above south row")
    for role, macro in roles.items():
        box = (macro["x"], macro["y"], macro["x"] + macro_width, macro["y"] + macro_height)
        margins = (box[0] - die[0], box[1] - die[1], die[2] - box[2], die[3] - box[3])
        if min(margins) < settings["edge_channel"]:
            faults.append(f"{role} is {min(margins):.1f} um from the die edge")
        roles[role]["box"] = box
    south = rows_wanted["south"]
    middle = len(south) // 2
    centre_gap = roles[south[middle]]["x"] - roles[south[middle - 1]]["x"] - macro_width
    if centre_gap < settings["south_gap"] - 1.0:
        faults.append(f"south central gap is {centre_gap:.1f} um")

    # keep-outs: no cell centre inside a macro's halo
    halo = settings["macro_halo"]
    inside = 0
    for name, component in design["components"].items():
        if component["master"] == sram or "x" not in component:
            continue
        width, height, _ = sizes[component["master"]]
        x = component["x"] / dbu + width / 2
        y = component["y"] / dbu + height / 2
        for macro in roles.values():
            box = macro["box"]
            if box[0] - halo < x < box[2] + halo and box[1] - halo < y < box[3] + halo:
                inside += 1
    if inside:
        faults.append(f"{inside} cells stand inside a macro's keep-out")

    # pins on their edges
    low, high = (roles[south[middle - 1]]["x"] + macro_width, roles[south[middle]]["x"])
    signal_pins = {n: p for n, p in design["pins"].items() if not p["supply"]}
    for name, pin in signal_pins.items():
        if "x" not in pin:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        edges = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edge = min(edges, key=edges.get)
        base = name.split("[")[0]
        wanted = [s for s in ("west", "south", "east")
                  if any(fnmatch.fnmatchcase(base, p) for p in settings[f"pins_{s}"])]
        if wanted != [edge] or edges[edge] > 2.0:
            faults.append(f"pin {name} is on the {edge} edge, not {wanted}")
        elif edge == "south" and not low < x < high:
            faults.append(f"pin {name} is outside the south central gap")

    # signals on the routing layers alone
    allowed = signal_layers(settings)
    for name, pin in signal_pins.items():
        if pin["layer"] not in allowed:
            faults.append(f"pin {name} is on {pin['layer']}")
    for layer in design["wire_layers"] - allowed:
        faults.append(f"signal wires on {layer}")
    return faults


def signal_layers(settings):
    low, high = settings["signal_layers"].split("-")
    number = lambda layer: int(layer[3:])
    return {f"met{n}" for n in range(number(low), number(high) + 1)} | (
        {"li1"} if low == "li1" else set())


def run(def_path, settings, sizes):
    return check(read_def(def_path), settings, sizes)


def self_test(def_path, settings, sizes):
    """The good DEF passes, and each planted fault is found."""
    text = open(def_path).read()
    design = read_def(def_path)
    macros = {macro_role(n.replace("\\", ""), settings): n
              for n, c in design["components"].items() if c["master"] == settings["sram_cell"]}
    bank0, bank1, bank2 = macros["bank0"], macros["bank1"], macros["bank2"]
    component = r"(- {} \S+ \+ \w+ \( )(-?\d+) (-?\d+)( \) )(\w+)"

    def move(source, name, x=None, orient=None):
        pattern = re.compile(component.format(re.escape(name)))
        match = pattern.search(source)
        new = match.group(1) + (x if x is not None else match.group(2)) + " " + match.group(3) \
            + match.group(4) + (orient or match.group(5))
        return source[:match.start()] + new + source[match.end():]

    def swap(source):
        x1 = re.search(component.format(re.escape(bank1)), source).group(2)
        x2 = re.search(component.format(re.escape(bank2)), source).group(2)
        return move(move(source, bank1, x=x2), bank2, x=x1)

    cases = [
        ("clean", text, settings, False),
        ("bank 0 against the west edge", move(text, bank0, x=str(int(20 * design["dbu"]))), settings, True),
        ("bank 0 unmirrored", move(text, bank0, orient="N"), settings, True),
        ("banks 1 and 2 swapped", swap(text), settings, True),
        ("cube pin on met5", re.sub(r"(- cube_rd_valid [^;]*?\+ LAYER )met3", r"\1met5", text, count=1),
         settings, True),
        ("cube pin on the east edge",
         re.sub(r"(- cube_rd_valid [^;]*?\+ (?:PLACED|FIXED) \( )\d+",
                lambda m: m.group(1) + str(int(design["die"][2])), text, count=1), settings, True),
        ("utilization set to 30%", text, dict(settings, utilization=0.30, utilization_placed_max=0.32), True),
        ("channel widened to 200 um", text, dict(settings, edge_channel=200.0), True),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, source, case_settings, broken in cases:
            path = os.path.join(folder, "case.def")
            open(path, "w").write(source)
            faults = run(path, case_settings, sizes)
            if bool(faults) == broken:
                passed += 1
                print(f"ok: {name}" + (f" ({faults[0]})" if faults else ""))
            else:
                failed += 1
                print(f"FAILED: {name}: " + ("; ".join(faults) if faults else "no fault found"))
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--self-test", action="store_true",
                        help="plant faults in copies of the DEF and the settings, and expect each to fail")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    if args.self_test:
        sys.exit(0 if self_test(args.def_path, settings, sizes) else 1)
    faults = run(args.def_path, settings, sizes)
    for fault in faults:
        print(f"floorplan: {fault}")
    print(f"floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
