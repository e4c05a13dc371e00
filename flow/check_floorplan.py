#!/usr/bin/env python3
"""Checks a placed and stitched DEF of dpe against the floorplan and scan rules of flow/settings.tcl."""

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
    design = {"components": {}, "pins": {}, "rows": [], "wire_layers": set(), "nets": {}}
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
            if words and words[0] == "-":
                ends = statement.split(" + ")[0]
                design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", ends)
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


SCAN_FLOP = "sky130_fd_sc_hd__sdf*"
BUFFER = re.compile(r"sky130_fd_sc_hd__(?:buf|clkbuf)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(?:inv|clkinv)_\d+")
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_*"


class Netlist:
    """Connections of a DEF by net and by pin."""

    def __init__(self, design):
        self.masters = {name: component["master"] for name, component in design["components"].items()}
        self.nets = design["nets"]
        self.net_of = {pin: net for net, pins in self.nets.items() for pin in pins}

    def master(self, instance):
        return self.masters.get(instance, "")

    def is_flop(self, instance):
        return fnmatch.fnmatchcase(self.master(instance), SCAN_FLOP)

    def scan_next(self, net, lockup):
        """what the scan data on a net reaches, through buffers: flops by their scan input, lockup latches,
        and output ports"""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.nets.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("port", pin))
                elif pin == "SCD" and self.is_flop(instance):
                    found.append(("flop", instance))
                elif pin == "D" and self.master(instance) == lockup:
                    found.append(("lockup", instance))
                elif pin == "A" and BUFFER.fullmatch(self.master(instance)):
                    output = self.net_of.get((instance, "X"))
                    if output:
                        pending.append(output)
        return found

    def clock_root(self, net):
        """the port behind a clock net, through clock gates, buffers and pairs of inverters"""
        for _ in range(100):
            pins = self.nets.get(net, [])
            ports = [pin for instance, pin in pins if instance == "PIN"]
            if ports:
                return ports[0]
            driver = None
            for instance, pin in pins:
                master = self.master(instance)
                if pin == "GCLK" and fnmatch.fnmatchcase(master, CLOCK_GATE):
                    driver = (instance, "CLK")
                elif pin == "X" and BUFFER.fullmatch(master) or pin == "Y" and INVERTER.fullmatch(master):
                    driver = (instance, "A")
            if driver is None or driver not in self.net_of:
                return None
            net = self.net_of[driver]
        return None


def trace_chain(netlist, index, settings):
    """the flops of one chain from its scan_in port, and a fault where it breaks"""
    lockup = settings["lockup_cell"]
    start = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
    if start is None:
        return [], f"scan_in[{index}] is not connected"
    flops = []
    net = start
    passed = set()
    while True:
        if net in passed:
            return flops, f"chain {index} loops at {net}"
        passed.add(net)
        found = netlist.scan_next(net, lockup)
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{index}]"
            what = "reaches nothing" if not found else f"forks to {len(found)} scan inputs"
            return flops, f"chain {index} {what} after {where}"
        kind, name = found[0]
        if kind == "port":
            if name != f"scan_out[{index}]":
                return flops, f"chain {index} ends at {name}"
            return flops, None
        if kind == "flop":
            flops.append(name)
        net = netlist.net_of.get((name, "Q"))
        if net is None:
            return flops, f"chain {index}: the output of {name} is not connected"


def flops_text(count):
    return f"{count} flop" + ("" if count == 1 else "s")


def check_chains(design, settings):
    """nine chains from scan_in to scan_out, chains 0 to 7 on the core clock and balanced within one flop,
    the last one holding the register clock's flops, and no chain ending on or leaving a synchronizer's
    first stage but to its second"""
    faults = []
    netlist = Netlist(design)
    count = int(settings["core_chains"]) + 1
    for direction in ("scan_in", "scan_out"):
        ports = [name for name in design["pins"] if name.startswith(direction + "[")]
        if sorted(ports) != sorted(f"{direction}[{index}]" for index in range(count)):
            faults.append(f"{len(ports)} {direction} ports, not {count}")
    chains = []
    for index in range(count):
        flops, fault = trace_chain(netlist, index, settings)
        chains.append(flops)
        if fault:
            faults.append(fault)

    clocks = {}
    for index, flops in enumerate(chains):
        for flop in flops:
            clocks[flop] = netlist.clock_root(netlist.net_of.get((flop, "CLK")))
    core, register = settings["core_clock"], settings["register_clock"]
    for index, flops in enumerate(chains[:-1]):
        strangers = [flop for flop in flops if clocks[flop] != core]
        if strangers:
            faults.append(f"chain {index} holds {flops_text(len(strangers))} not on {core}, such as {strangers[0]}")
    sizes = [len(flops) for flops in chains[:-1]]
    if sizes and max(sizes) - min(sizes) > 1:
        faults.append(f"chains 0 to {count - 2} hold {min(sizes)} to {max(sizes)} flops")
    strangers = [flop for flop in chains[-1] if clocks[flop] != register]
    if strangers:
        faults.append(f"chain {count - 1} holds {flops_text(len(strangers))} not on {register}, such as {strangers[0]}")

    on_chains = {flop for flops in chains for flop in flops}
    if sum(len(flops) for flops in chains) != len(on_chains):
        faults.append("a flop stands on more than one chain")
    missing = [name for name in netlist.masters if netlist.is_flop(name) and name not in on_chains]
    if missing:
        faults.append(f"{flops_text(len(missing))} on no chain, such as {missing[0]}")
    register_flops = [name for name in on_chains if clocks[name] == register]
    if not set(register_flops) <= set(chains[-1]):
        faults.append(f"{register} flops stand outside chain {count - 1}")

    first = re.compile(r"(.*)\.{}(.*)".format(re.escape(settings["synchronizer_first"])))
    for index, flops in enumerate(chains):
        for position, flop in enumerate(flops):
            match = first.fullmatch(flop)
            if not match:
                continue
            second = f"{match.group(1)}.{settings['synchronizer_second']}{match.group(2)}"
            following = flops[position + 1] if position + 1 < len(flops) else None
            if following is None:
                faults.append(f"chain {index} ends on the synchronizer stage {flop}")
            elif following != second:
                faults.append(f"chain {index} leaves the synchronizer stage {flop} for {following}")
    return faults, chains


def signal_layers(settings):
    low, high = settings["signal_layers"].split("-")
    number = lambda layer: int(layer[3:])
    return {f"met{n}" for n in range(number(low), number(high) + 1)} | (
        {"li1"} if low == "li1" else set())


def run(def_path, settings, sizes):
    design = read_def(def_path)
    return check(design, settings, sizes) + check_chains(design, settings)[0]


def move_pin(text, instance, pin, net):
    """the DEF with one pin taken off its net and, unless net is None, put on another"""
    token = f"( {instance} {pin} )"
    at = text.index(token)
    text = text[:at] + text[at + len(token) + 1:]
    if net is None:
        return text
    start = re.search(r"^\s*- " + re.escape(net) + r" \(", text, re.M).end() - 1
    return text[:start] + token + " " + text[start:]


def broken_chains(text, design, settings):
    """copies of the DEF with the chains broken in each way that the chain rules forbid"""
    netlist = Netlist(design)
    chains = check_chains(design, settings)[1]
    feed = lambda flop: netlist.net_of[(flop, "SCD")]
    output = lambda flop: netlist.net_of[(flop, "Q")]
    core = range(len(chains) - 1)

    def port_buffer(index):
        net = netlist.net_of[("PIN", f"scan_out[{index}]")]
        return next(instance for instance, pin in netlist.nets[net] if pin == "X")

    first = re.compile(r"(.*)\.{}(.*)".format(re.escape(settings["synchronizer_first"])))
    stages = [(index, position) for index, flops in enumerate(chains) for position, flop in enumerate(flops)
              if first.fullmatch(flop) and position + 3 < len(flops)]
    index, position = stages[0]
    first_stage, second_stage, after, later = chains[index][position:position + 4]
    last = 0 if index else 1

    # the last flop of the shortest core chain moves to the end of the longest
    short = min(core, key=lambda chain: len(chains[chain]))
    long = max(core, key=lambda chain: len(chains[chain]))
    moved = chains[short][-1]
    balance = move_pin(text, port_buffer(short), "A", feed(moved))
    balance = move_pin(balance, moved, "SCD", output(chains[long][-1]))
    balance = move_pin(balance, port_buffer(long), "A", output(moved))

    # a chain stops on a synchronizer's first stage, and its tail goes to the end of another chain
    ending = move_pin(text, port_buffer(index), "A", output(first_stage))
    ending = move_pin(ending, second_stage, "SCD", output(chains[last][-1]))
    ending = move_pin(ending, port_buffer(last), "A", output(chains[index][-1]))

    # the flop after the second stage comes between the two stages
    leaving = move_pin(text, after, "SCD", feed(second_stage))
    leaving = move_pin(leaving, second_stage, "SCD", feed(later))
    leaving = move_pin(leaving, later, "SCD", feed(after))

    # the chain passes by one flop
    skipped = move_pin(text, chains[3][11], "SCD", feed(chains[3][10]))
    skipped = move_pin(skipped, chains[3][10], "SCD", None)

    register = settings["register_clock"]
    core_clock = settings["core_clock"]
    return [
        ("scan_out[5] taken off its chain", move_pin(text, "PIN", "scan_out[5]", None), settings, True, "chain 5"),
        ("scan_in[2] not connected", move_pin(text, "PIN", "scan_in[2]", None), settings, True, "scan_in[2]"),
        ("ten chains asked for", text, dict(settings, core_chains=9.0), True, "ports, not 10"),
        ("a flop of chain 2 on the register clock",
         move_pin(text, chains[2][5], "CLK", netlist.net_of[("PIN", register)]), settings, True, f"not on {core_clock}"),
        ("a flop of the last chain on the core clock",
         move_pin(text, chains[-1][0], "CLK", netlist.net_of[("PIN", core_clock)]), settings, True, f"not on {register}"),
        (f"a flop moved from chain {short} to chain {long}", balance, settings, True, "chains 0 to"),
        ("a flop left off chain 3", skipped, settings, True, "on no chain"),
        (f"chain {index} ends on {first_stage}", ending, settings, True, "ends on the synchronizer"),
        (f"chain {index} leaves {first_stage} for another flop", leaving, settings, True, "leaves the synchronizer"),
    ]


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

    chain_cases = broken_chains(text, design, settings)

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
    cases = [case + ("",) for case in cases] + chain_cases
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, source, case_settings, broken, expected in cases:
            path = os.path.join(folder, "case.def")
            open(path, "w").write(source)
            faults = run(path, case_settings, sizes)
            found = [fault for fault in faults if expected in fault]
            if bool(found) == broken:
                passed += 1
                print(f"ok: {name}" + (f" ({found[0]})" if found else ""))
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
