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

from common import (FLOW_RESULTS, KIT_LIB, PDK_ROOT, PHYSICAL_ONLY, PLATFORM, ROOT, SRAM_LEF, SRAM_LIB, TECH_LEF, Failure,
                    def_components, def_is_routed, def_pin_nets, finish, has_tree, need, run_all, signoff_config)

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
RULES = PDK_ROOT / "sky130A/libs.tech/openlane"
RC_CORNERS = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
LAYER_RC = PLATFORM / "setRC.tcl"
CAPACITANCE_SCALE = {"li1": 1.10, "met1": 1.10, "met2": 1.10, "met3": 1.06, "met4": 1.06}
FAMILIES = ["a2111", "o2111", "clock buffer, drive 1", "clock inverter, drive 1", "dlygate4sd1"]
CHANGE_BUDGET = 0.05
PREFIX = "sky130_fd_sc_hd__"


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


def by_net(failing, pin_nets):
    """worst margin of each net that has a failing pin"""
    nets = {}
    for pin, slack in failing.items():
        net = pin_nets.get(pin)
        if net is None:
            raise Failure(f"pin {pin} is on no net of the DEF")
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


def report(arguments):
    started = time.time()
    if not arguments.timer:
        raise Failure("no timer command given (--timer)")
    kit = ROOT / arguments.kit
    need(kit / "manifest.json", "derived kit (make kit-update)")
    layout = need(ROOT / (arguments.layout or signoff_config(arguments.config)["files"]["def"]), "DEF")
    if arguments.netlist is None and layout.with_suffix(".v").is_file():
        arguments.netlist = str(layout.with_suffix(".v"))
    work = ROOT / arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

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

    # four timer sessions: slow and fast corner, kit and scaled RC
    routed = def_is_routed(layout)
    propagated = routed or has_tree(layout)
    sessions = {}
    jobs = []
    for corner in ["ss_100C_1v60", "ff_n40C_1v95"]:
        for scaled in [False, True]:
            name = f"{corner}_{'scaled' if scaled else 'kit'}"
            liberty = [kit / "lib" / f"{PREFIX}{corner}.lib", SRAM_LIB]
            if banned:
                liberty.append(kit / "lib" / f"{PREFIX}{corner}_banned.lib")
            rules = f"rules.openrcx.sky130A.{RC_CORNERS[corner]}.calibre"
            env = {
                "FLOW_SETTINGS": str(ROOT / "flow/settings.tcl"),
                "FLOW_SRAM_LEF": str(SRAM_LEF),
                "TIMING_OUT": str(work / name),
                "TIMING_LIBERTY": " ".join(str(path) for path in liberty),
                "TIMING_DEF": str(layout),
                "TIMING_SDC": str(ROOT / arguments.sdc),
                "TIMING_RC": str(kit / "setRC.tcl" if scaled else LAYER_RC),
                "TIMING_RULES": str((kit / "rules" if scaled else RULES) / rules) if routed else "",
                "TIMING_PROPAGATED": "1" if propagated else "0",
            }
            sessions[name] = work / name
            command = arguments.timer.split() + [str(Path(__file__).resolve().parent / "kit_timing.tcl")]
            jobs.append((command, work / f"{name}.log", arguments.timeout, env))
    run_all(jobs, arguments.threads)
    results = {}
    summaries = {}
    for name, folder in sessions.items():
        results[name], summaries[name] = session_results(folder)
        (folder / "extracted.spef").unlink(missing_ok=True)

    # failures with the scaled RC, and those that the scaling adds
    pin_nets = def_pin_nets(layout)
    table = []
    added = {}
    for corner, checks in [("ss_100C_1v60", ["setup", "hold", "slew", "capacitance"]), ("ff_n40C_1v95", ["hold"])]:
        for check in checks:
            before = results[f"{corner}_kit"][check]
            after = results[f"{corner}_scaled"][check]
            if check in ("slew", "capacitance"):
                before = by_net(before, pin_nets)
                after = by_net(after, pin_nets)
            new = set(after) - set(before)
            added[f"{corner} {check}"] = [(item, after[item], item in new)
                                          for item in sorted(after, key=lambda item: after[item])]
            if check in ("setup", "hold"):
                worst = [summaries[f"{corner}_{rc}"][f"{check}_worst_slack"] for rc in ("kit", "scaled")]
            else:
                worst = [min(before.values(), default=None), min(after.values(), default=None)]
            table.append((corner, check, "nets" if check in ("slew", "capacitance") else "endpoints",
                          len(before), len(after), len(new), worst))

    touched_endpoints = set()
    touched_nets = set()
    for corner, check, kind, _, _, _, _ in table:
        failing = results[f"{corner}_scaled"][check]
        if kind == "nets":
            touched_nets |= set(by_net(failing, pin_nets))
        else:
            touched_endpoints |= set(failing)
    estimate = sum(banned.values()) + len(touched_nets) + len(touched_endpoints)
    budget = int(CHANGE_BUDGET * len(counted))

    lines = [f"database {layout.name}, netlist {Path(arguments.netlist).name if arguments.netlist else 'not given'}",
             f"parasitics {'extracted with the min and max rules' if routed else 'estimated from the layer RC'}, "
             f"clocks {'propagated' if propagated else 'ideal (no clock tree)'}",
             f"instances {len(counted)} without fill, tap and decap cells",
             "",
             "banned family                     instances"]
    for name in FAMILIES:
        lines.append(f"{name:<32}  {banned.get(name, 0):>9}")
    for cell, number in sorted(banned_cells.items()):
        lines.append(f"  {cell:<30}  {number:>9}")
    lines += ["", "corner        check        failing    kit RC  scaled RC  added  worst kit  worst scaled"]
    for corner, check, kind, before, after, new, worst in table:
        shown = ["met" if value is None else f"{value:.3f}" for value in worst]
        lines.append(f"{corner:<13} {check:<12} {kind:<9} {before:>7} {after:>10} {new:>6} {shown[0]:>10} {shown[1]:>13}")
    lines.append("worst slack in ns for setup and hold; for slew and capacitance the worst failing margin, in ns or pF")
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
              f"{len(touched_nets)} nets, changes at least {estimate} of budget {budget}")
    if arguments.eco and (banned or failing):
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

    # a placed database with one banned cell, judged as an ECO result; in a routed one the swap would short wires
    layout = need(ROOT / (arguments.layout or FLOW_RESULTS / "3_place.def"), "DEF")
    text = layout.read_text()
    swapped, count = re.subn(r"(\n\s*- \S+ )sky130_fd_sc_hd__buf_2( )", r"\1sky130_fd_sc_hd__clkbuf_1\2", text, count=1)
    if count != 1:
        raise Failure("no buf_2 instance to swap in the self-test's database")
    broken = work / "banned.def"
    broken.write_text(swapped)
    copy = argparse.Namespace(**vars(arguments))
    copy.layout, copy.netlist, copy.eco, copy.work = str(broken), "", True, str(work / "eco")
    expect_failure("database with a clkbuf_1", "banned 1,", lambda: report(copy))
    broken.unlink()
    return f"{len(caught)} broken inputs caught ({', '.join(caught)})"


def main():
    parser = argparse.ArgumentParser(description="kit update: derived views and the dry run on a database")
    parser.add_argument("action", choices=["derive", "report", "self-test"])
    parser.add_argument("--kit", default="build/scripts/kit")
    parser.add_argument("--config", default="signoff/dpe.toml")
    parser.add_argument("--def", dest="layout")
    parser.add_argument("--netlist", help="default: the DEF's name with .v, where it exists")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--timer", default=os.environ.get("OWN_TIMER", ""))
    parser.add_argument("--work", default="build/scripts/eco")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=540)
    parser.add_argument("--eco", action="store_true", help="judge an ECO result: no banned cell, nothing failing")
    arguments = parser.parse_args()
    if arguments.action == "derive":
        finish("kit-update", lambda: derive(arguments))
    if arguments.action == "self-test":
        finish("eco-dryrun-self-test", lambda: self_test(arguments))
    finish("eco-dryrun", lambda: report(arguments))


if __name__ == "__main__":
    main()
