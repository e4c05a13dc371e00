#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import time
from collections import Counter
from pathlib import Path

import clock_check
from common import (FLOW_RESULTS, KIT_LIB, PDK_ROOT, PHYSICAL_ONLY, PLATFORM, ROOT, SRAM_LEF, SRAM_LIB, TECH_LEF, Failure,
                    def_components, def_is_routed, def_pin_nets, finish, has_tree, need, run_all, signoff_config, unescape)

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RULES = PDK_ROOT / "sky130A/libs.tech/openlane"
RC_CORNERS = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
LAYER_RC = PLATFORM / "setRC.tcl"
CAPACITANCE_SCALE = {"li1": 1.10, "met1": 1.10, "met2": 1.10, "met3": 1.06, "met4": 1.06}
FAMILIES = ["a2111", "o2111", "clock buffer, drive 1", "clock inverter, drive 1", "dlygate4sd1"]
CHANGE_BUDGET = 0.05
PREFIX = "sky130_fd_sc_hd__"
SCRIPT = Path(__file__).resolve().parent / "kit_timing.tcl"
EXTRACTOR = "openroad -no_splash -no_init -exit"
RC_SETS = ["kit", "scaled"]
TIMED = [("ss_100C_1v60", ["setup", "hold", "slew", "capacitance"]), ("ff_n40C_1v95", ["hold"])]
CLOCK_CORNER = "ss_100C_1v60"
HAND_RULES = "max"


def family(cell):
    """the banned family of a kit cell, or None"""
    if not cell.startswith(PREFIX):
        return None
    match = re.fullmatch(r"(\w+?)_(\d+)", cell[len(PREFIX):])
    if not match:
        return None
    base, drive = match.groups()
    if base.startswith("a2111"):
        return "a2111"
    if base.startswith("o2111"):
        return "o2111"
    if base == "dlygate4sd1":
        return "dlygate4sd1"
    # clock gates (dlclkp, sdlclkp) carry clk in their names but are neither buffers nor inverters
    if drive == "1" and "clk" in base and "inv" in base:
        return "clock inverter, drive 1"
    if drive == "1" and "clk" in base and "buf" in base:
        return "clock buffer, drive 1"
    return None


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]|\bcell\s*\(\s*"?([^")\s]+)"?\s*\)', re.S)


def liberty_cells(text, path):
    """(name, start, end) of every cell group, from the start of its line to its closing brace"""
    depth = 0
    cells = []
    current = None
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth < 0:
                raise Failure(f"{path}: unbalanced braces")
            if current and depth == 1:
                cells.append((current[0], current[1], match.end()))
                current = None
        elif match.group(1) and depth == 1:
            if current:
                raise Failure(f"{path}: cell {match.group(1)} starts inside cell {current[0]}")
            current = (match.group(1), text.rfind("\n", 0, match.start()) + 1)
    if depth != 0 or current:
        raise Failure(f"{path}: the library group is not closed")
    if not cells:
        raise Failure(f"{path}: no cell groups")
    return cells


def derive_liberty(source, kept_path, banned_path):
    text = need(source, "Liberty").read_text()
    cells = liberty_cells(text, source)
    kept = []
    banned = []
    cursor = 0
    for name, start, end in cells:
        if family(name):
            kept.append(text[cursor:start])
            banned.append(text[start:end] + "\n")
            cursor = end + 1 if text[end:end + 1] == "\n" else end
    kept.append(text[cursor:])
    kept_path.write_text("".join(kept))
    header = text[:cells[0][1]]
    header, renamed = re.subn(r'library\s*\(\s*"?([\w.]+)"?\s*\)', r'library ("\1_banned")', header, count=1)
    if renamed != 1:
        raise Failure(f"{source}: no library name")
    banned_path.write_text(header + "".join(banned) + "}\n")
    removed = sorted(name for name, _, _ in cells if family(name))
    remaining = len(liberty_cells(kept_path.read_text(), kept_path))
    if remaining != len(cells) - len(removed):
        raise Failure(f"{kept_path}: {remaining} cells left, expected {len(cells) - len(removed)}")
    return len(cells), removed


# layer RC and extraction rules

def routing_layers():
    """routing layers of the technology LEF in order, with their minimum widths"""
    layers = []
    name = None
    routing = False
    for line in need(TECH_LEF, "technology LEF").read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name, routing = words[1], False
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
            layers.append([name, None])
        elif name and routing and words[:1] == ["WIDTH"] and layers[-1][1] is None:
            layers[-1][1] = float(words[1])
        elif words[:2] == ["END", name]:
            name = None
    return layers


def scale_layer_rc(source, target):
    lines = []
    seen = set()
    for line in need(source, "layer RC").read_text().splitlines():
        match = re.match(r"(\s*set_layer_rc\s+-layer\s+(\w+)\s+-capacitance\s+)(\S+)(.*)", line)
        if match and match.group(2) in CAPACITANCE_SCALE:
            layer = match.group(2)
            if layer in seen:
                raise Failure(f"{source}: {layer} is set twice")
            seen.add(layer)
            value = float(match.group(3)) * CAPACITANCE_SCALE[layer]
            line = f"{match.group(1)}{value:.6e}{match.group(4)}"
        lines.append(line)
    missing = sorted(set(CAPACITANCE_SCALE) - seen)
    if missing:
        raise Failure(f"{source}: no set_layer_rc -capacitance for {', '.join(missing)}")
    target.write_text("\n".join(lines) + "\n")
    return len(seen)


def scale_rules(source, target, layers):
    """scale the coupling and fringe columns of every capacitance table of the scaled layers"""
    factors = {index + 1: CAPACITANCE_SCALE.get(name, 1.0) for index, (name, _) in enumerate(layers)}
    widths = {index + 1: width for index, (_, width) in enumerate(layers)}
    lines = need(source, "extraction rules").read_text().splitlines()
    metal = None
    resistance_only = False
    in_table = False
    scaled = Counter()
    output = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["Metal"]:
            metal = int(words[1])
            resistance_only = words[2] == "RESOVER"
            if metal not in factors:
                raise Failure(f"{source}:{number}: Metal {metal} is beyond the LEF's routing layers")
        elif words[:2] == ["DIST", "count"]:
            in_table = True
            width = float(words[4])
            if metal is None or abs(width - widths[metal]) > 1e-6:
                raise Failure(f"{source}:{number}: width {width} of Metal {metal} is not the LEF's {widths.get(metal)}")
        elif words[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and not resistance_only and factors[metal] != 1.0:
            if len(words) != 4:
                raise Failure(f"{source}:{number}: unreadable table row: {line}")
            coupling, fringe = (float(value) * factors[metal] for value in words[1:3])
            line = f"{words[0]} {coupling:.6g} {fringe:.6g} {words[3]}"
            scaled[layers[metal - 1][0]] += 1
        output.append(line)
    missing = sorted(set(CAPACITANCE_SCALE) - set(scaled))
    if missing:
        raise Failure(f"{source}: no capacitance table found for {', '.join(missing)}")
    target.write_text("\n".join(output) + "\n")
    return dict(scaled)


def layer_capacitance(path):
    """set_layer_rc -capacitance of each layer"""
    values = {}
    for line in need(path, "layer RC").read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\w+)\s+-capacitance\s+(\S+)", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def first_row(path, heading):
    """distance, coupling and fringe of the first row of one table of the rules"""
    lines = need(path, "extraction rules").read_text().splitlines()
    for number, line in enumerate(lines[:-2]):
        if line.strip() == heading:
            words = lines[number + 2].split()
            if lines[number + 1].split()[:2] != ["DIST", "count"] or len(words) != 4:
                raise Failure(f"{path}:{number + 1}: unreadable table {heading}")
            return [float(word) for word in words[:3]]
    raise Failure(f"{path}: no table {heading}")


def hand_check(source_rc, derived_rc, source_rules, derived_rules):
    """met1's layer capacitance and the first row of met3's table over the substrate, each source value times its
    factor against the derived file"""
    lines = []

    def compare(what, source, factor, derived):
        expected = source * factor
        # the derived rules keep six digits
        if abs(derived - expected) > 1e-5 * abs(expected):
            raise Failure(f"{what}: derived {derived:.6g} is not {source:.6g} x {factor:.2f} = {expected:.6g}")
        lines.append(f"  {what:<41} {source:>11.6g} x {factor:.2f} = {expected:<11.6g}  derived {derived:.6g}")

    layer = "met1"
    source, derived = layer_capacitance(source_rc).get(layer), layer_capacitance(derived_rc).get(layer)
    if source is None or derived is None:
        raise Failure(f"no set_layer_rc -capacitance of {layer} in {source_rc} or {derived_rc}")
    compare(f"{layer} layer RC capacitance (pF/um)", source, CAPACITANCE_SCALE[layer], derived)

    layer = "met3"
    metal = [name for name, _ in routing_layers()].index(layer) + 1
    heading = f"Metal {metal} OVER 0"
    source, derived = first_row(source_rules, heading), first_row(derived_rules, heading)
    if source[0] != derived[0]:
        raise Failure(f"{derived_rules}: first distance of {heading} is {derived[0]}, not {source[0]}")
    where = f"{layer} {heading} at {source[0]:g} um"
    compare(f"{where}, coupling", source[1], CAPACITANCE_SCALE[layer], derived[1])
    compare(f"{where}, fringe", source[2], CAPACITANCE_SCALE[layer], derived[2])
    return lines


def derive(arguments):
    kit = ROOT / arguments.kit
    if kit.exists():
        shutil.rmtree(kit)
    (kit / "lib").mkdir(parents=True)
    (kit / "rules").mkdir()
    manifest = {"banned": {}, "liberty": {}, "rules": {}, "inputs": {}}

    removed_sets = {}
    for corner in CORNERS:
        source = KIT_LIB / f"{PREFIX}{corner}.lib"
        total, removed = derive_liberty(source, kit / "lib" / f"{PREFIX}{corner}.lib",
                                        kit / "lib" / f"{PREFIX}{corner}_banned.lib")
        removed_sets[corner] = removed
        manifest["liberty"][corner] = {"cells": total, "removed": len(removed)}
        manifest["inputs"][str(source)] = sha256(source)
    if len({tuple(removed) for removed in removed_sets.values()}) != 1:
        raise Failure("the corners' Liberty files ban different cells")
    removed = removed_sets[CORNERS[0]]
    for name in FAMILIES:
        members = [cell for cell in removed if family(cell) == name]
        if not members:
            raise Failure(f"the kit has no cell of the banned family '{name}'")
        manifest["banned"][name] = members

    layers = routing_layers()
    scale_layer_rc(LAYER_RC, kit / "setRC.tcl")
    manifest["inputs"][str(LAYER_RC)] = sha256(LAYER_RC)
    for rc in ["min", "nom", "max"]:
        source = RULES / f"rules.openrcx.sky130A.{rc}.calibre"
        manifest["rules"][rc] = scale_rules(source, kit / "rules" / source.name, layers)
        manifest["inputs"][str(source)] = sha256(source)
    manifest["capacitance_scale"] = CAPACITANCE_SCALE
    (kit / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")

    listing = "\n".join(f"{name}: {' '.join(cells)}" for name, cells in manifest["banned"].items())
    (kit / "banned.txt").write_text(listing + "\n")
    print(listing)
    return (f"{len(removed)} banned cells out of {manifest['liberty'][CORNERS[0]]['cells']} at {len(CORNERS)} corners, "
            f"capacitance scaled on {', '.join(CAPACITANCE_SCALE)} in the layer RC and the min, nom and max rules")


# report on a database

def netlist_masters(path):
    """instance name to cell name, for kit cells and macros of a flat netlist"""
    masters = {}
    pattern = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
    for cell, name in pattern.findall(need(path, "netlist").read_text()):
        masters[name.lstrip("\\")] = cell
    return masters


def endpoints(path):
    """failing endpoint pins of a report_checks -format end report, with their worst slack"""
    found = {}
    for line in need(path, "timing report", empty=True).read_text().splitlines():
        match = re.match(r"(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)", line)
        if match:
            pin, slack = match.group(1), float(match.group(4))
            found[pin] = min(slack, found.get(pin, slack))
        elif "VIOLATED" in line:
            raise Failure(f"unparsed line in {path}: {line}")
    return found


def pins(path):
    """failing pins of a report_check_types -violators report"""
    found = {}
    for line in need(path, "check report", empty=True).read_text().splitlines():
        match = re.match(r"(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)", line)
        if match:
            found[match.group(1)] = float(match.group(4))
        elif "VIOLATED" in line:
            raise Failure(f"unparsed line in {path}: {line}")
    return found


def by_net(failing, pin_nets, components):
    """worst margin of each net that has a failing pin"""
    nets = {}
    for pin, slack in failing.items():
        net = pin_nets.get(pin)
        if net is None:
            # an output left open, such as an adder's unused carry, still has a slew of its own
            if "/" not in pin or pin.rsplit("/", 1)[0] not in components:
                raise Failure(f"pin {pin} is on no net of the DEF and on no instance")
            net = f"{pin} (open)"
        nets[net] = min(slack, nets.get(net, slack))
    return nets


def session_results(folder):
    summary = {}
    for line in need(folder / "summary.txt", "timing summary").read_text().splitlines():
        key, value = line.split()
        summary[key] = float(value)
    results = {
        "setup": endpoints(folder / "setup.rpt"),
        "hold": endpoints(folder / "hold.rpt"),
        "slew": pins(folder / "slew.rpt"),
        "capacitance": pins(folder / "capacitance.rpt"),
    }
    # the counts of the timer itself must agree with what was read
    for check, key in [("setup", "setup_violations"), ("hold", "hold_violations"),
                       ("slew", "slew_violations"), ("capacitance", "capacitance_violations")]:
        if len(results[check]) != summary[key]:
            raise Failure(f"{folder}: {summary[key]:.0f} {check} violations counted, {len(results[check])} read")
    return results, summary


def extracted(path):
    """the SPEF, where it holds a net"""
    with open(need(path, "SPEF")) as text:
        for line in text:
            if line.startswith("*D_NET"):
                return path
    raise Failure(f"extraction found no routed net: {path}")


def annotation(path, pin_nets, connections):
    """fail where the SPEF left a loaded net without parasitics, from report_parasitic_annotation"""
    counts = {}
    listed = {}
    section = None
    for line in need(path, "annotation report").read_text().splitlines():
        match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
        if match:
            section = match.group(2)
            counts[section] = int(match.group(1))
            listed[section] = []
        elif section and line.startswith(" ") and line.strip():
            listed[section].append(unescape(line.strip()))
        elif line.strip():
            raise Failure(f"unparsed line in {path}: {line}")
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise Failure(f"{path}: no count of unannotated drivers")
    for section, count in counts.items():
        if len(listed[section]) != count:
            raise Failure(f"{path}: {count} {section} drivers counted, {len(listed[section])} listed")
    # a driver without a net, or alone on its net, has nothing to annotate
    loaded = [pin for pin in listed["unannotated"] if connections.get(pin_nets.get(pin), 0) > 1]
    loaded += listed["partially unannotated"]
    if loaded:
        raise Failure(f"{path}: {len(loaded)} loaded nets without parasitics, first at {loaded[0]}")


def timer_job(arguments, folder, liberty, layout, sdc, spef, layer_rc, propagated):
    env = {
        "FLOW_SETTINGS": str(ROOT / "flow/settings.tcl"),
        "FLOW_SRAM_LEF": str(SRAM_LEF),
        "TIMING_OUT": str(folder),
        "TIMING_EXTRACT": "",
        "TIMING_LIBERTY": " ".join(str(path) for path in liberty),
        "TIMING_DEF": str(layout),
        "TIMING_SDC": str(sdc),
        "TIMING_SPEF": str(spef or ""),
        "TIMING_RC": str(layer_rc),
        "TIMING_PROPAGATED": "1" if propagated else "0",
    }
    return arguments.timer.split() + [str(SCRIPT)], folder.parent / f"{folder.name}.log", arguments.timeout, env


def extraction_job(arguments, spef, layout, rules):
    env = {
        "FLOW_SETTINGS": str(ROOT / "flow/settings.tcl"),
        "FLOW_SRAM_LEF": str(SRAM_LEF),
        "TIMING_OUT": str(spef.parent),
        "TIMING_EXTRACT": str(spef),
        "TIMING_DEF": str(layout),
        "TIMING_RULES": str(need(rules, "extraction rules")),
    }
    return arguments.extractor.split() + [str(SCRIPT)], spef.with_suffix(".log"), arguments.timeout, env


def report(arguments):
    started = time.time()
    if not arguments.timer:
        raise Failure("no timer command given (--timer)")
    kit = ROOT / arguments.kit
    need(kit / "manifest.json", "derived kit (make kit-update)")
    config = signoff_config(arguments.config)
    layout = need(ROOT / (arguments.layout or config["files"]["def"]), "DEF")
    modes = []
    for mode in config.get("mode", []):
        if len(mode["sdc"]) != 1:
            raise Failure(f"mode {mode['name']} has {len(mode['sdc'])} SDC files, one is read")
        modes.append((mode["name"], need(ROOT / mode["sdc"][0], "SDC")))
    if not modes:
        raise Failure(f"{arguments.config} names no mode")
    if arguments.netlist is None and layout.with_suffix(".v").is_file():
        arguments.netlist = str(layout.with_suffix(".v"))
    work = ROOT / arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    rules_name = f"rules.openrcx.sky130A.{HAND_RULES}.calibre"
    hand = hand_check(LAYER_RC, kit / "setRC.tcl", RULES / rules_name, kit / "rules" / rules_name)

    # banned instances by family
    components = def_components(layout)
    counted = {name: cell for name, cell in components.items() if not PHYSICAL_ONLY.search(cell)}
    banned = Counter(family(cell) for cell in components.values() if family(cell))
    banned_cells = Counter(cell for cell in components.values() if family(cell))
    if arguments.netlist:
        netlist = netlist_masters(ROOT / arguments.netlist)
        in_netlist = Counter(family(cell) for cell in netlist.values() if family(cell))
        if in_netlist != banned:
            raise Failure(f"banned counts differ: DEF {dict(banned)}, netlist {dict(in_netlist)}")

    routed = def_is_routed(layout)
    propagated = routed or has_tree(layout)
    pin_nets = def_pin_nets(layout)
    connections = Counter(pin_nets.values())

    def liberty(corner):
        files = [kit / "lib" / f"{PREFIX}{corner}.lib", SRAM_LIB]
        if banned:
            files.append(kit / "lib" / f"{PREFIX}{corner}_banned.lib")
        return files

    def layer_rc(rc_set):
        return kit / "setRC.tcl" if rc_set == "scaled" else LAYER_RC

    # a routed layout is extracted as sign-off extracts, in a session of its own for each corner and RC set
    spefs = {}
    if routed:
        jobs = []
        for corner, _ in TIMED:
            for rc_set in RC_SETS:
                rules = f"rules.openrcx.sky130A.{RC_CORNERS[corner]}.calibre"
                rules = (kit / "rules" if rc_set == "scaled" else RULES) / rules
                spefs[corner, rc_set] = work / "parasitics" / f"{corner}_{rc_set}.spef"
                jobs.append(extraction_job(arguments, spefs[corner, rc_set], layout, rules))
        run_all(jobs, arguments.threads)
        for spef in spefs.values():
            extracted(spef)

    # timer sessions for each mode at the slow and the fast corner, and clock sessions at the slow corner
    sessions = {}
    clocks = {}
    jobs = []
    for mode, sdc in modes:
        for corner, _ in TIMED:
            for rc_set in RC_SETS:
                sessions[mode, corner, rc_set] = work / f"{mode}_{corner}_{rc_set}"
                jobs.append(timer_job(arguments, sessions[mode, corner, rc_set], liberty(corner), layout, sdc,
                                      spefs.get((corner, rc_set)), layer_rc(rc_set), propagated))
        if not propagated:
            continue
        for rc_set in RC_SETS:
            folder = work / f"clock_{mode}_{rc_set}"
            clocks[mode, rc_set] = (folder, clock_check.clock_limit([sdc]))
            jobs.append(clock_check.session(arguments.timer, folder, liberty(CLOCK_CORNER), layout, sdc,
                                            spef=spefs.get((CLOCK_CORNER, rc_set)), layer_rc=layer_rc(rc_set),
                                            timeout=arguments.timeout))
    run_all(jobs, arguments.threads)
    results = {}
    summaries = {}
    for key, folder in sessions.items():
        results[key], summaries[key] = session_results(folder)
        if routed:
            annotation(folder / "annotation.rpt", pin_nets, connections)
    if not arguments.keep_spef:
        for spef in spefs.values():
            spef.unlink()

    # failures with the scaled RC, and those that the scaling adds
    table = []
    added = {}
    touched_endpoints = set()
    touched_nets = set()
    for mode, _ in modes:
        for corner, checks in TIMED:
            for check in checks:
                before = results[mode, corner, "kit"][check]
                after = results[mode, corner, "scaled"][check]
                if check in ("slew", "capacitance"):
                    before = by_net(before, pin_nets, components)
                    after = by_net(after, pin_nets, components)
                    touched_nets |= set(after)
                else:
                    touched_endpoints |= set(after)
                new = set(after) - set(before)
                added[f"{mode} {corner} {check}"] = [(item, after[item], item in new)
                                                     for item in sorted(after, key=lambda item: after[item])]
                if check in ("setup", "hold"):
                    worst = [summaries[mode, corner, rc_set][f"{check}_worst_slack"] for rc_set in RC_SETS]
                else:
                    worst = [min(before.values(), default=None), min(after.values(), default=None)]
                table.append((mode, corner, check, "nets" if check in ("slew", "capacitance") else "endpoints",
                              len(before), len(after), len(new), worst))
    estimate = sum(banned.values()) + len(touched_nets) + len(touched_endpoints)
    budget = int(CHANGE_BUDGET * len(counted))

    # clock figures, and the clock check's limits with the scaled RC
    clock_rows = []
    clock_misses = []
    for (mode, rc_set), (folder, limit) in clocks.items():
        found = clock_check.figures(folder, True, f"clock {mode} {rc_set} RC")
        clock_rows.append((mode, rc_set, found, limit))
        if rc_set == "scaled":
            missed, _ = clock_check.failures(found, limit, f"{mode} with the scaled RC")
            clock_misses += missed

    parasitics = "extracted with the max and min rules, sessions of their own" if routed else "estimated from the layer RC"
    lines = [f"database {layout.name}, netlist {Path(arguments.netlist).name if arguments.netlist else 'not given'}",
             f"parasitics {parasitics}, clocks {'propagated' if propagated else 'ideal (no clock tree)'}",
             f"instances {len(counted)} without fill, tap and decap cells",
             "", f"scaled kit against a hand calculation, from {LAYER_RC.name} and {rules_name}", *hand,
             "", "banned family                     instances"]
    for name in FAMILIES:
        lines.append(f"{name:<32}  {banned.get(name, 0):>9}")
    for cell, number in sorted(banned_cells.items()):
        lines.append(f"  {cell:<30}  {number:>9}")
    lines += ["", "mode   corner        check        failing    kit RC  scaled RC  added  worst kit  worst scaled"]
    for mode, corner, check, kind, before, after, new, worst in table:
        shown = ["met" if value is None else f"{value:.3f}" for value in worst]
        lines.append(f"{mode:<6} {corner:<13} {check:<12} {kind:<9} {before:>7} {after:>10} {new:>6} "
                     f"{shown[0]:>10} {shown[1]:>13}")
    lines.append("worst slack in ns for setup and hold; for slew and capacitance the worst failing margin, in ns or pF")
    lines.append("")
    if clock_rows:
        lines += [f"clock {clock_check.CLOCK} at {CLOCK_CORNER}",
                  "mode   RC      registers  insertion   mean   skew  clock pin slew  network slew  limit"]
        for mode, rc_set, found, limit in clock_rows:
            lines.append(f"{mode:<6} {rc_set:<7} {found['registers']:>9} {found['insertion']:>10.3f} {found['mean']:>6.3f} "
                         f"{found['skew']:>6.3f} {found['sink_slew'][0]:>15.3f} {found['worst_slew'][0]:>13.3f} "
                         f"{'-' if limit is None else limit:>6}")
        lines.append("times in ns; insertion at the latest register, mean and skew of the register clock pins, each midway "
                     "between early and late arrival")
        lines += [f"clock check missed with the scaled RC: {miss}" for miss in clock_misses]
    else:
        lines.append("no clock tree in the database: clock figures not measured")
    lines += ["", f"changes at least {estimate}: banned instances, plus endpoints and nets that fail with the scaled RC",
              f"change budget {budget} ({CHANGE_BUDGET:.0%} of the instances)"]
    for key, items in added.items():
        if items:
            lines += ["", f"failing with the scaled RC, {key}, worst 20 (+ where the scaling adds it):"]
            lines += [f"  {'+' if new else ' '} {slack:9.3f}  {item}" for item, slack, new in items[:20]]
    lines.append(f"\nrun time {time.time() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(text)
    print(text)

    failing = len(touched_nets) + len(touched_endpoints)
    figure = (f"banned {sum(banned.values())}, failing with scaled RC {len(touched_endpoints)} endpoints and "
              f"{len(touched_nets)} nets, clock limits missed {len(clock_misses)}, "
              f"changes at least {estimate} of budget {budget}")
    if arguments.eco and (banned or failing or clock_misses):
        raise Failure(f"the update is not met: {figure}")
    if estimate > budget:
        raise Failure(f"over the change budget: {figure}")
    return figure


# self-test

def self_test(arguments):
    work = ROOT / arguments.work / "self_test"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    caught = []

    def expect_failure(name, reason, action):
        try:
            action()
        except Failure as failure:
            if reason not in str(failure):
                raise Failure(f"{name} failed for another reason: {failure}")
            caught.append(name)
            print(f"caught {name}: {failure}")
            return
        raise Failure(f"{name} passed")

    # derivation
    source = KIT_LIB / f"{PREFIX}tt_025C_1v80.lib"
    text = need(source, "Liberty").read_text()
    cut = work / "cut.lib"
    cut.write_text(text[:text.rfind("}", 0, len(text) // 2)])
    expect_failure("truncated Liberty", "not closed", lambda: derive_liberty(cut, work / "kept.lib", work / "banned.lib"))

    layer_rc = work / "setRC.tcl"
    layer_rc.write_text("\n".join(line for line in LAYER_RC.read_text().splitlines() if "-layer met3" not in line))
    expect_failure("layer RC without met3", "no set_layer_rc", lambda: scale_layer_rc(layer_rc, work / "scaled.tcl"))

    rules = work / "rules.calibre"
    rules.write_text(re.sub(r"(?m)^(DIST count \d+ width )0\.14$", r"\g<1>0.15",
                            (RULES / "rules.openrcx.sky130A.nom.calibre").read_text(), count=1))
    expect_failure("rules off the LEF's widths", "is not the LEF's", lambda: scale_rules(rules, work / "scaled.calibre", routing_layers()))

    source_rules = RULES / f"rules.openrcx.sky130A.{HAND_RULES}.calibre"
    expect_failure("unscaled kit against the hand calculation", "is not",
                   lambda: hand_check(LAYER_RC, LAYER_RC, source_rules, source_rules))

    # extraction
    empty = work / "empty.spef"
    empty.write_text('*SPEF "ieee 1481-1999"\n*DESIGN "dpe"\n')
    expect_failure("SPEF without nets", "no routed net", lambda: extracted(empty))

    # a timer session on a SPEF without the first net of the routed layout
    routed = need(ROOT / signoff_config(arguments.config)["files"]["def"], "DEF")
    spef = work / "parasitics" / "max.spef"
    run_all([extraction_job(arguments, spef, routed, RULES / "rules.openrcx.sky130A.max.calibre")], 1)
    text = extracted(spef).read_text()
    start = text.index("\n*D_NET") + 1
    end = text.index("*END\n", start) + len("*END\n")
    spef.write_text(text[:start] + text[end:])
    folder = work / "without_net"
    liberty = [KIT_LIB / f"{PREFIX}ss_100C_1v60.lib", SRAM_LIB]
    run_all([timer_job(arguments, folder, liberty, routed, ROOT / "constraints/func.sdc", spef, LAYER_RC, True)], 1)
    spef.unlink()
    pin_nets = def_pin_nets(routed)
    expect_failure("SPEF without one routed net", "loaded nets without parasitics",
                   lambda: annotation(folder / "annotation.rpt", pin_nets, Counter(pin_nets.values())))

    # placed databases with a clock tree, judged as ECO results; in a routed one a swap would short wires
    layout = need(ROOT / (arguments.layout or FLOW_RESULTS / "4_2_repair.def"), "DEF")
    if not has_tree(layout):
        raise Failure(f"{layout.name} has no clock tree")
    text = layout.read_text()
    swapped, count = re.subn(r"(\n\s*- \S+ )sky130_fd_sc_hd__clkinv_4( )", r"\1sky130_fd_sc_hd__clkinv_1\2", text, count=1)
    if count != 1:
        raise Failure(f"no clkinv_4 instance in the clock tree of {layout.name} to swap")
    broken = work / "banned.def"
    broken.write_text(swapped)
    copy = argparse.Namespace(**vars(arguments))
    copy.layout, copy.netlist, copy.eco, copy.work = str(broken), "", True, str(work / "eco_banned")
    expect_failure("clock tree with a clkinv_1", "banned 1,", lambda: report(copy))
    broken.unlink()

    # the same database without banned cells, under a 50 ps transition limit that no net meets
    strict = work / "strict.sdc"
    strict.write_text((ROOT / "constraints/func.sdc").read_text() + "set_max_transition 0.05 [current_design]\n")
    config = work / "strict.toml"
    config.write_text(f'[files]\ndef = "{layout}"\n\n[[mode]]\nname = "func"\nsdc = ["{strict}"]\n')
    copy = argparse.Namespace(**vars(arguments))
    copy.layout, copy.netlist, copy.eco, copy.work, copy.config = None, "", True, str(work / "eco_strict"), str(config)
    expect_failure("database failing slew alone", "banned 0, failing", lambda: report(copy))
    return f"{len(caught)} broken inputs caught ({', '.join(caught)})"


def main():
    parser = argparse.ArgumentParser(description="kit update: derived views and the dry run on a database")
    parser.add_argument("action", choices=["derive", "report", "self-test"])
    parser.add_argument("--kit", default="build/scripts/kit")
    parser.add_argument("--config", default="signoff/dpe.toml")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--netlist", help="default: the DEF's name with .v, where it exists")
    parser.add_argument("--timer", default=os.environ.get("OWN_TIMER", ""))
    parser.add_argument("--extractor", default=EXTRACTOR)
    parser.add_argument("--work", default="build/scripts/eco")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=540)
    parser.add_argument("--eco", action="store_true", help="judge an ECO result: no banned cell, nothing failing")
    parser.add_argument("--keep-spef", action="store_true", help="keep the extracted parasitics in the work folder")
    arguments = parser.parse_args()
    if arguments.action == "derive":
        finish("kit-update", lambda: derive(arguments))
    if arguments.action == "self-test":
        finish("eco-dryrun-self-test", lambda: self_test(arguments))
    finish("eco-dryrun", lambda: report(arguments))


if __name__ == "__main__":
    main()
