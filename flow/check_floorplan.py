#!/usr/bin/env python3
"""Checks a placed and stitched DEF of dpe against the floorplan, scan and spare cell rules of
flow/settings.tcl."""

import argparse
import bisect
import fnmatch
import os
import re
import sys

from floorplan import macro_role, read_lef_sizes, read_settings

ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E"}
COMPONENT_PLACE = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
PIN_LAYER = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
PIN_SUPPLY = re.compile(r"\+ USE (POWER|GROUND)")
NET_END = re.compile(r"\( (\S+) (\S+) \)")
WIRE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW) (\w+)")
# furthest that a corner of a spare cell may lie from its module's centre, along x plus y, in um
SPARE_SPREAD = 40.0


def statements(lines):
    """DEF statements, each ending at a semicolon or an END line, but only the first and last lines of the
    components, special nets and nets"""
    pending = []
    skipping = None
    for line in lines:
        if skipping:
            if line.startswith("END " + skipping):
                skipping = None
                yield line.strip()
            continue
        if line.split(" ", 1)[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
            skipping = line.split(" ", 1)[0]
            yield line.strip()
            continue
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


def read_def(text):
    design = {"components": {}, "pins": {}, "rows": [], "wire_layers": set(), "nets": {}}

    # components and nets by pattern, which is much faster than statement by statement
    start = text.find("\nCOMPONENTS ")
    components = text[start:text.find("\nEND COMPONENTS", start)]
    for match in re.finditer(r"^ *- (\S+) (\S+)([^;]*);", components, re.M):
        component = {"master": match.group(2)}
        placement = COMPONENT_PLACE.search(match.group(3))
        if placement:
            component.update(status=placement.group(1), x=float(placement.group(2)),
                             y=float(placement.group(3)), orient=placement.group(4))
        design["components"][match.group(1)] = component
    start = text.find("\nNETS ")
    nets = text[start:text.find("\nEND NETS", start)]
    for match in re.finditer(r"^ *- (\S+)([^;]*);", nets, re.M):
        design["nets"][match.group(1)] = NET_END.findall(match.group(2).split(" + ")[0])
    design["wire_layers"] = set(WIRE.findall(nets))

    section = None
    pin = None
    for statement in statements(text.splitlines()):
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
        if section == "PINS" and words and words[0] == "-":
            layer = PIN_LAYER.search(statement)
            placement = PIN_PLACE.search(statement)
            pin = {"layer": layer.group(1) if layer else None,
                   "supply": bool(PIN_SUPPLY.search(statement))}
            if placement:
                pin.update(x=float(placement.group(2)), y=float(placement.group(3)))
            design["pins"][words[1]] = pin
    return design


def read_lef_pins(paths):
    """{macro: {signal pin: direction}} from LEF files."""
    pins = {}
    macro = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                pins[macro] = {}
            elif macro and words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[macro][pin] = None
            elif pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                del pins[macro][pin]
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] in (pin, macro):
                pin = None
                if words[1] == macro:
                    macro = None
    return pins


def read_strips(path):
    """The spare_strips setting as a list of strips, each a flat list of role and master pairs."""
    text = open(path).read()
    match = re.search(r"^[ \t]*set[ \t]+spare_strips[ \t]+\{", text, re.M)
    if not match:
        sources = re.findall(r"^source \[file dirname \[file normalize \[info script\]\]\]/(\S+)", text, re.M)
        if sources:
            return read_strips(os.path.join(os.path.dirname(path), sources[-1]))
        sys.exit("floorplan: no spare_strips in " + path)
    depth = 1
    for end in range(match.end(), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    else:
        sys.exit("floorplan: spare_strips is not closed in " + path)
    strips = [[]]
    for token in re.findall(r"[{}]|[^\s{}]+", text[match.end():end]):
        if token == "{":
            strips.append([])
        elif token == "}" and len(strips) > 1:
            strips[-2].append(strips.pop())
        elif token != "}" and len(strips) > 1:
            strips[-1].append(token)
        else:
            sys.exit("floorplan: spare_strips is not a list of strips in " + path)
    if len(strips) != 1 or not all(isinstance(strip, list) and len(strip) % 2 == 0
                                   and all(isinstance(word, str) for word in strip) for strip in strips[0]):
        sys.exit("floorplan: spare_strips is not a list of strips in " + path)
    return strips[0]


def check(design, settings, sizes):
    faults = []
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    rows = design["rows"]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[0] + r[3] * r[5] for r in rows) / dbu,
            max(r[1] for r in rows) / dbu + sizes[settings["site"]][1])

    # outline within the slot, at its aspect ratio within 1%
    if "slot" in settings:
        slot_width, slot_height = (float(value) for value in settings["slot"])
        width, height = die[2] - die[0], die[3] - die[1]
        if width > slot_width + 1e-6 or height > slot_height + 1e-6:
            faults.append(f"die {width:.2f} x {height:.2f} um is over the slot of {slot_width:.2f} x {slot_height:.2f} um")
        aspect = slot_width / slot_height
        if abs(width / height / aspect - 1) > 0.01:
            faults.append(f"die aspect ratio {width / height:.3f} is not {aspect:.3f} within 1%")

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
    # channels from the core's edges, as the floorplan lays them out
    side_channel = settings.get("side_channel", settings["edge_channel"])
    for role, macro in roles.items():
        box = (macro["x"], macro["y"], macro["x"] + macro_width, macro["y"] + macro_height)
        margins = (box[0] - core[0], core[2] - box[2])
        if min(margins) < side_channel - 0.5:
            faults.append(f"{role} is {min(margins):.1f} um from the core's side edge")
        margins = (box[1] - core[1], core[3] - box[3])
        if min(margins) < settings["edge_channel"]:
            faults.append(f"{role} is {min(margins):.1f} um from the core's long edge")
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
        self.roots = {}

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
        if net not in self.roots:
            self.roots[net] = self.trace_root(net)
        return self.roots[net]

    def trace_root(self, net):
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


def check_chains(design, settings, tied=frozenset(), netlist=None):
    """nine chains from scan_in to scan_out, chains 0 to 7 on the core clock and balanced within one flop,
    the last one holding the register clock's flops, no chain ending on or leaving a synchronizer's first
    stage but to its second, and no spare on a chain; the tied spares are the flops that may stand on none"""
    faults = []
    netlist = netlist or Netlist(design)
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
    missing = [name for name in netlist.masters
               if netlist.is_flop(name) and name not in on_chains and name not in tied]
    if missing:
        faults.append(f"{flops_text(len(missing))} on no chain, such as {missing[0]}")
    spares = sorted(flop for flop in on_chains if flop.startswith(settings["spare_prefix"]))
    if spares:
        faults.append(f"{flops_text(len(spares))} of the spares on a chain, such as {spares[0]}")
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


def such_as(items, one, many):
    return f"{len(items)} {one if len(items) == 1 else many}, such as {items[0]}"


def spare_modules(design, settings):
    """{module number: {role: instance}} of the cells named after a module and a role of spare_strips, and
    the other cells that carry the spare prefix"""
    words = [word for strip in settings["spare_strips"] for word in strip]
    mix = {role: master for role, master in zip(words[0::2], words[1::2]) if role != "gap"}
    prefix = settings["spare_prefix"]
    pattern = re.compile(re.escape(prefix) + r"m(\d+)_(\w+)")
    modules = {}
    strangers = []
    for name in design["components"]:
        if not name.startswith(prefix):
            continue
        match = pattern.fullmatch(name)
        if match and match.group(2) in mix:
            modules.setdefault(match.group(1), {})[match.group(2)] = name
        else:
            strangers.append(name)
    return mix, modules, strangers


def worst_on_row(centres, y, parts):
    """for each part (start, end) of a row at height y, the point that lies furthest, along x plus y, from its
    nearest centre, as (distance, x); centres are sorted by x"""
    xs = [x for x, _ in centres]
    rises = [abs(y - centre_y) for _, centre_y in centres]
    west = [float("inf")]
    for x, rise in zip(xs, rises):
        west.append(min(west[-1], rise - x))
    east = [float("inf")]
    for x, rise in zip(reversed(xs), reversed(rises)):
        east.append(min(east[-1], rise + x))
    east.reverse()

    # between two neighbouring centres the distance is min(west + x, east - x), highest where the two meet
    results = []
    for start, end in parts:
        cuts = [start] + xs[bisect.bisect_right(xs, start):bisect.bisect_left(xs, end)] + [end]
        worst = (-1.0, start)
        for low, high in zip(cuts, cuts[1:]):
            before = west[bisect.bisect_right(xs, low)]
            after = east[bisect.bisect_left(xs, high)]
            if before == float("inf"):
                x = low
            elif after == float("inf"):
                x = high
            else:
                x = min(max((after - before) / 2, low), high)
            worst = max(worst, (min(before + x, after - x), x))
        results.append(worst)
    return results


def check_spares(design, settings, sizes, pins, netlist):
    """spare modules: their number and mix, ties, open outputs, clocks, banned cells, spread and spacing;
    returns the faults, a summary and the spare cells that pass the tie rules"""
    faults = []
    dbu = design["dbu"]
    components = design["components"]
    mix, modules, strangers = spare_modules(design, settings)
    prefix = settings["spare_prefix"]

    # number and mix
    if strangers:
        faults.append(such_as(strangers, f"cell named {prefix} in no spare module",
                              f"cells named {prefix} in no spare module"))
    wanted = int(settings["spare_modules"])
    if len(modules) != wanted:
        faults.append(f"{len(modules)} spare modules, not {wanted}")
    short = [f"m{tag} lacks {' '.join(sorted(set(mix) - set(cells)))}"
             for tag, cells in sorted(modules.items()) if set(cells) != set(mix)]
    if short:
        faults.append(such_as(short, "spare module short of cells", "spare modules short of cells"))
    spares = sorted(name for cells in modules.values() for name in cells.values())
    unlike = [f"{components[name]['master']} for {name}" for tag, cells in sorted(modules.items())
              for role, name in cells.items() if components[name]["master"] != mix[role]]
    if unlike:
        faults.append(such_as(unlike, "spare cell not of its role's master",
                              "spare cells not of their role's master"))
    loose = [name for name in spares if components[name].get("status") != "FIXED"]
    if loose:
        faults.append(such_as(loose, "spare cell not FIXED", "spare cells not FIXED"))
    banned = [f"{components[name]['master']} for {name}" for name in spares + strangers
              if any(fnmatch.fnmatchcase(components[name]["master"], pattern)
                     for pattern in settings["banned_cells"])]
    if banned:
        faults.append(such_as(banned, "spare cell of a banned family", "spare cells of a banned family"))

    # ties, open outputs and clocks
    clocks = {settings["core_clock"], settings["register_clock"]}
    tied = set()
    undriven = []
    outside = []
    off_tie = []
    driving = []
    on_clock = []
    unknown = []
    for tag, cells in sorted(modules.items()):
        low = f"{prefix}m{tag}_lo"
        tie = (cells.get("tie"), "LO")
        ends = design["nets"].get(low, [])
        if tie not in ends:
            undriven.append(low)
        strays = [f"{instance} {pin} on {low}" for instance, pin in ends if instance not in cells.values()]
        outside += strays
        for role, name in cells.items():
            master = components[name]["master"]
            directions = list(pins.get(master, {}).values())
            if not directions or None in directions or role != "tie" and "INPUT" not in directions:
                unknown.append(master)
                continue
            sound = tie in ends and not strays
            for pin, direction in pins[master].items():
                net = netlist.net_of.get((name, pin))
                if (name, pin) == tie:
                    continue
                if direction == "INPUT" and net != low:
                    off_tie.append(f"{name} {pin} on {net or 'no net'}")
                    sound = False
                elif direction != "INPUT" and net is not None and len(netlist.nets[net]) > 1:
                    driving.append(f"{name} {pin} on {net}")
                    sound = False
                if net is not None and netlist.clock_root(net) in clocks:
                    on_clock.append(f"{name} {pin} on {net}")
                    sound = False
            if sound:
                tied.add(name)
    if unknown:
        faults.append(such_as(sorted(set(unknown)), "spare master without its pins' directions in the LEFs",
                              "spare masters without their pins' directions in the LEFs"))
    if undriven:
        faults.append(such_as(undriven, "spare tie net not driven by its module's tie LO",
                              "spare tie nets not driven by their module's tie LO"))
    if outside:
        faults.append(such_as(outside, "pin from outside its module on a spare tie net",
                              "pins from outside their module on spare tie nets"))
    if off_tie:
        faults.append(such_as(off_tie, "spare input off its tie net", "spare inputs off their tie net"))
    if driving:
        faults.append(such_as(driving, "spare output on a net with other pins",
                              "spare outputs on nets with other pins"))
    if on_clock:
        faults.append(such_as(on_clock, "spare pin on a clock net", "spare pins on a clock net"))

    # module centres and spread
    centres = []
    spread = []
    for tag, cells in sorted(modules.items()):
        boxes = []
        for name in cells.values():
            component = components[name]
            if "x" in component:
                width, height = sizes[component["master"]][:2]
                x, y = component["x"] / dbu, component["y"] / dbu
                boxes.append((x, y, x + width, y + height))
        if not boxes:
            continue
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        reach = max(max(abs(box[0] - x), abs(box[2] - x)) + max(abs(box[1] - y), abs(box[3] - y))
                    for box in boxes)
        if reach > SPARE_SPREAD:
            spread.append(f"m{tag} by {reach:.1f} um")
        centres.append((x, y))
    if spread:
        faults.append(such_as(spread, f"spare module spread over {SPARE_SPREAD:.0f} um from its centre",
                              f"spare modules spread over {SPARE_SPREAD:.0f} um from their centres"))
    if not centres:
        faults.append("no spare module is placed")
        return faults, "", tied

    # the dense zone: the spine between the outer edges of two macros, without the halos
    sram = settings["sram_cell"]
    macro_width, macro_height = sizes[sram][:2]
    boxes = {}
    for name, component in components.items():
        if component["master"] == sram and "x" in component:
            x, y = component["x"] / dbu, component["y"] / dbu
            boxes[macro_role(name.replace("\\", ""), settings)] = (x, y, x + macro_width, y + macro_height)
    west, east = settings["spare_dense_macros"]
    north = [role for role in settings["north_row"] if role != "gap"]
    south = [role for role in settings["south_row"] if role != "gap"]
    missing = sorted({west, east, *north, *south} - set(boxes))
    if missing:
        faults.append(f"no macro for {missing} to place the spares' dense zone")
        return faults, "", tied
    halo = settings["macro_halo"]
    spine = (max(boxes[role][3] for role in south) + halo, min(boxes[role][1] for role in north) - halo)
    dense = (boxes[west][0], boxes[east][2])

    # spacing along every row's centre line
    row_height = sizes[settings["site"]][1]
    centres.sort()
    limits = {False: settings["spare_distance"], True: settings["spare_dense_distance"]}
    worst = {False: (-1.0, 0.0, 0.0), True: (-1.0, 0.0, 0.0)}
    over = {False: set(), True: set()}
    for x0, y0, _, count, _, step in design["rows"]:
        y = y0 / dbu + row_height / 2
        start, end = x0 / dbu, (x0 + count * step) / dbu
        parts = [(start, end, False)]
        if spine[0] < y < spine[1]:
            cuts = [start, min(max(dense[0], start), end), min(max(dense[1], start), end), end]
            parts = [(low, high, zone) for low, high, zone in zip(cuts, cuts[1:], (False, True, False))
                     if high > low]
        results = worst_on_row(centres, y, [(low, high) for low, high, _ in parts])
        for (_, _, zone), (distance, x) in zip(parts, results):
            worst[zone] = max(worst[zone], (distance, x, y))
            if distance > limits[zone] + 1e-6:
                over[zone].add((x0, y0))
    for zone, text in ((False, "outside the spine's dense zone"), (True, "in the spine's dense zone")):
        distance, x, y = worst[zone]
        if distance < 0:
            faults.append(f"no row lies {text}")
        elif over[zone]:
            count = len(over[zone])
            faults.append(f"{count} row{'' if count == 1 else 's'} {text} with points over {limits[zone]:.0f} um "
                          f"from the nearest spare module, up to {distance:.1f} um at ({x:.1f}, {y:.1f})")
    overall = max(worst.values())
    summary = (f"{len(modules)} spare modules of {len(spares)} cells, the furthest row point {overall[0]:.1f} um "
               f"from one at ({overall[1]:.1f}, {overall[2]:.1f}), and {worst[True][0]:.1f} um in the spine from "
               f"{west} to {east} at ({worst[True][1]:.1f}, {worst[True][2]:.1f})")
    return faults, summary, tied


def signal_layers(settings):
    low, high = settings["signal_layers"].split("-")
    number = lambda layer: int(layer[3:])
    return {f"met{n}" for n in range(number(low), number(high) + 1)} | (
        {"li1"} if low == "li1" else set())


def run(design, settings, sizes, pins):
    netlist = Netlist(design)
    spare_faults, summary, tied = check_spares(design, settings, sizes, pins, netlist)
    chain_faults = check_chains(design, settings, tied, netlist)[0]
    return check(design, settings, sizes) + chain_faults + spare_faults, summary


def move_pin(text, instance, pin, net):
    """the DEF with one pin taken off its net, if it is on one, and, unless net is None, put on another"""
    token = f"( {instance} {pin} )"
    at = text.find(token)
    if at >= 0:
        text = text[:at] + text[at + len(token) + 1:]
    if net is None:
        return text
    heading = re.compile(r"^\s*- " + re.escape(net) + r" \(", re.M)
    start = heading.search(text, text.index("\nNETS ")).end() - 1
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
        ("a flop left off chain 3", skipped, settings, True, f"on no chain, such as {chains[3][10]}"),
        (f"chain {index} ends on {first_stage}", ending, settings, True, "ends on the synchronizer"),
        (f"chain {index} leaves {first_stage} for another flop", leaving, settings, True, "leaves the synchronizer"),
    ]


def broken_spares(text, design, settings, sizes, pins):
    """copies of the DEF with the spares broken in each way that the spare rules forbid"""
    netlist = Netlist(design)
    mix, modules, _ = spare_modules(design, settings)
    tags = sorted(modules)
    dbu = design["dbu"]
    prefix = settings["spare_prefix"]
    flop_role = next(role for role, master in mix.items() if fnmatch.fnmatchcase(master, SCAN_FLOP))
    logic_role = next(role for role in mix if role not in (flop_role, "tie"))

    # the last module taken out, with its tie net and its pins on the supply nets
    cell = re.escape(f"{prefix}m{tags[-1]}_") + r"\w+"
    removed = re.sub(r"^ *- " + cell + r" [^;]*;\n", "", text, flags=re.M)
    removed = re.sub(r"\( " + cell + r" \w+ \) ?", "", removed)

    # the module nearest the middle of the first gap of the north row moves into the spine
    width, height = sizes[settings["sram_cell"]][:2]
    macros = {macro_role(name.replace("\\", ""), settings): (component["x"] / dbu, component["y"] / dbu)
              for name, component in design["components"].items()
              if component["master"] == settings["sram_cell"]}
    north = [role for role in settings["north_row"] if role != "gap"]
    south = [role for role in settings["south_row"] if role != "gap"]
    gap = ((macros[north[0]][0] + width + macros[north[1]][0]) / 2, macros[north[0]][1] + height / 2)
    spine = (macros[south[0]][1] + height + macros[north[0]][1]) / 2

    def centre(tag):
        cells = [design["components"][name] for name in modules[tag].values()]
        return (sum(c["x"] for c in cells) / len(cells) / dbu, sum(c["y"] for c in cells) / len(cells) / dbu)

    moved = min(tags, key=lambda tag: abs(centre(tag)[0] - gap[0]) + abs(centre(tag)[1] - gap[1]))
    pitch = 2 * sizes[settings["site"]][1]
    shift = int(round((spine - centre(moved)[1]) / pitch) * pitch * dbu)
    shifted = text
    for name in modules[moved].values():
        shifted = re.sub(r"(- " + re.escape(name) + r" \S+ \+ \w+ \( -?\d+ )(-?\d+)",
                         lambda match: match.group(1) + str(int(match.group(2)) + shift), shifted, count=1)

    # an input of a logic cell on a functional flop's data net
    rewired = modules[tags[len(tags) // 2]][logic_role]
    pin = next(pin for pin, direction in pins[mix[logic_role]].items() if direction == "INPUT")
    functional = next(name for name in netlist.masters if netlist.is_flop(name) and not name.startswith(prefix))

    # a register on the core clock, which also takes it off the list of flops that may stand on no chain
    register = modules[tags[10]][flop_role]
    clock = netlist.net_of[("PIN", settings["core_clock"])]

    # the clock buffer of a module, or the last role of the strips, made a banned drive-1 clock buffer
    banned_role = next((role for role, master in mix.items() if "clkbuf" in master), list(mix)[-1])
    banned = modules[tags[20]][banned_role]
    swapped = text.replace(f"- {banned} {mix[banned_role]} ", f"- {banned} sky130_fd_sc_hd__clkbuf_1 ", 1)

    # a register spliced into chain 3 on a net of its own
    chains = check_chains(design, settings, netlist=netlist)[1]
    spliced = modules[tags[50]][flop_role]
    chained = move_pin(text, chains[3][11], "SCD", None)
    chained = move_pin(chained, spliced, "SCD", netlist.net_of[(chains[3][10], "Q")])
    at = chained.index("\n", chained.index("\nNETS ") + 1) + 1
    chained = (chained[:at] + f"    - spliced_scan ( {spliced} Q ) ( {chains[3][11]} SCD ) + USE SIGNAL ;\n"
               + chained[at:])

    # one module with a cell loose and far off, an output on a functional net and a functional pin on its tie
    # net, and a stray cell with the prefix
    tag = tags[30]
    loose = modules[tag][logic_role]
    output = next(pin for pin, direction in pins[mix[logic_role]].items() if direction != "INPUT")
    mixed = re.sub(r"(- " + re.escape(loose) + r" \S+ \+ )FIXED \( (-?\d+)",
                   lambda match: f"{match.group(1)}PLACED ( {int(match.group(2)) + int(80 * dbu)}", text, count=1)
    mixed = move_pin(mixed, loose, output, netlist.net_of[(functional, "Q")])
    mixed = move_pin(mixed, functional, "D", f"{prefix}m{tag}_lo")
    at = mixed.index("\n", mixed.index("\nCOMPONENTS ") + 1) + 1
    tie = design["components"][modules[tag]["tie"]]
    stray = f"    - {prefix}extra sky130_fd_sc_hd__buf_2 + PLACED ( {int(tie['x'])} {int(tie['y'])} ) N ;\n"
    mixed = mixed[:at] + stray + mixed[at:]

    return [
        (f"spare module m{tags[-1]} removed", removed, settings, True, f"{len(tags) - 1} spare modules, not"),
        (f"spare module m{moved} moved from a north gap into the spine", shifted, settings, True,
         f"over {settings['spare_distance']:.0f} um from the nearest spare module"),
        (f"{rewired} {pin} on a functional net", move_pin(text, rewired, pin, netlist.net_of[(functional, "D")]),
         settings, True, f"off its tie net, such as {rewired} {pin}"),
        (f"{register} clocked by {settings['core_clock']}", move_pin(text, register, "CLK", clock), settings, True,
         (f"spare pin on a clock net, such as {register} CLK", f"on no chain, such as {register}")),
        (f"{banned} made sky130_fd_sc_hd__clkbuf_1", swapped, settings, True,
         f"spare cell of a banned family, such as sky130_fd_sc_hd__clkbuf_1 for {banned}"),
        (f"{spliced} spliced into chain 3", chained, settings, True,
         f"of the spares on a chain, such as {spliced}"),
        (f"spare module m{tag} loosened and wired, and a stray {prefix}extra", mixed, settings, True,
         (f"spare cell not FIXED, such as {loose}",
          f"spread over {SPARE_SPREAD:.0f} um from its centre, such as m{tag}",
          f"spare output on a net with other pins, such as {loose} {output}",
          f"pin from outside its module on a spare tie net, such as {functional} D",
          f"cell named {prefix} in no spare module, such as {prefix}extra")),
    ]


def self_test(def_path, settings, sizes, pins):
    """The good DEF passes, and each planted fault is found."""
    text = open(def_path).read()
    design = read_def(text)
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

    chain_cases = broken_chains(text, design, settings) + broken_spares(text, design, settings, sizes, pins)

    cases = [
        ("clean", text, settings, False),
        ("bank 0 against the west edge", move(text, bank0, x=str(int(20 * design["dbu"]))), settings, True),
        ("bank 0 with 25 um of core at its side",
         move(text, bank0, x=str(int((min(r[0] for r in design["rows"]) / design["dbu"] + 25.0) * design["dbu"]))),
         settings, True),
        ("bank 0 turned over", move(text, bank0, orient="FS" if ORIENTATIONS[settings["north_orient"]] == "N" else "N"),
         settings, True),
        ("banks 1 and 2 swapped", swap(text), settings, True),
        ("cube pin on met5", re.sub(r"(- cube_rd_valid [^;]*?\+ LAYER )met3", r"\1met5", text, count=1),
         settings, True),
        ("cube pin on the east edge",
         re.sub(r"(- cube_rd_valid [^;]*?\+ (?:PLACED|FIXED) \( )\d+",
                lambda m: m.group(1) + str(int(design["die"][2])), text, count=1), settings, True),
        ("utilization set to 30%", text, dict(settings, utilization=0.30, utilization_placed_max=0.32), True),
        ("channel widened to 200 um", text, dict(settings, edge_channel=200.0), True),
    ]
    if "slot" in settings:
        width = (design["die"][2] - design["die"][0]) / design["dbu"]
        height = (design["die"][3] - design["die"][1]) / design["dbu"]
        cases.append(("slot 1 um narrower than the die", text,
                      dict(settings, slot=[str(width - 1.0), str(height)]), True))
        cases.append(("slot of aspect ratio 2.1", text,
                      dict(settings, slot=[str(2.1 * height), str(height)]), True))
    cases = [case + ("",) for case in cases] + chain_cases
    passed = failed = 0
    clean = set()
    for name, source, case_settings, broken, expected in cases:
        faults = run(design if source is text else read_def(source), case_settings, sizes, pins)[0]
        if broken:
            found = [next((fault for fault in faults if part in fault and fault not in clean), None)
                     for part in (expected if isinstance(expected, tuple) else (expected,))]
        else:
            clean = set(faults)
            found = [not faults]
        if all(found):
            passed += 1
            print(f"ok: {name}" + (f" ({'; '.join(found)})" if broken else ""))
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

    # the general reader flattens nested lists
    settings = read_settings(args.settings)
    settings["spare_strips"] = read_strips(args.settings)
    sizes = read_lef_sizes(args.lef)
    pins = read_lef_pins(args.lef)
    if args.self_test:
        sys.exit(0 if self_test(args.def_path, settings, sizes, pins) else 1)
    faults, summary = run(read_def(open(args.def_path).read()), settings, sizes, pins)
    if summary:
        print(f"floorplan: {summary}")
    for fault in faults:
        print(f"floorplan: {fault}")
    print(f"floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
