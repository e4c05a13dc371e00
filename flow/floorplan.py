#!/usr/bin/env python3
"""Outline, macro sites, channels and pin sites of the dpe floorplan, as Tcl variables."""

import argparse
import fnmatch
import json
import math
import os
import re
import sys


def read_settings(path):
    """The `set NAME VALUE` lines of a Tcl settings file, braced lists as Python lists, after those of the files
    that it sources from its own folder's neighbours."""
    text = open(path).read()
    settings = {}
    for name in re.findall(r"^source \[file dirname \[file normalize \[info script\]\]\]/(\S+)", text, re.M):
        settings.update(read_settings(os.path.join(os.path.dirname(path), name)))
    position = 0
    pattern = re.compile(r"^[ \t]*set[ \t]+(\w+)[ \t]+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start + 1:end]
            body = "\n".join(line.split("#")[0] for line in body.splitlines())
            settings[name] = body.split()
            position = end + 1
        else:
            end = text.find("\n", start)
            word = text[start:end].split()[0]
            try:
                settings[name] = float(word)
            except ValueError:
                settings[name] = word
            position = end
    return settings


def read_lef_sizes(paths):
    """{macro or site: (width, height, class)} from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        kind = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                kind = None if words[0] == "MACRO" else "SITE"
            elif name and words[0] == "CLASS" and kind is None:
                kind = words[1]
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]), kind)
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


def read_tracks(path):
    """{layer: (x_offset, x_pitch, y_offset, y_pitch)} from a make_tracks script."""
    tracks = {}
    for line in open(path):
        words = line.split()
        if len(words) == 10 and words[0] == "make_tracks":
            options = dict(zip(words[2::2], map(float, words[3::2])))
            tracks[words[1]] = (options["-x_offset"], options["-x_pitch"],
                                options["-y_offset"], options["-y_pitch"])
    return tracks


def read_netlist(path):
    """Port bits in declaration order and the instances' masters of a flat netlist."""
    ports = []
    masters = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    for line in open(path):
        match = declaration.match(line)
        if match:
            direction, high, low, name = match.groups()
            if high is None:
                ports.append((name, direction))
            else:
                step = 1 if int(low) <= int(high) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports.append((f"{name}[{bit}]", direction))
            continue
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
            masters[match.group(2).lstrip("\\")] = match.group(1)
    return ports, masters


def macro_role(name, settings):
    match = re.search(" ".join(settings["bank_pattern"]), name)
    if match:
        return f"bank{int(match.group(1))}"
    if re.search(" ".join(settings["table_pattern"]), name):
        return "table"
    return None


def snap_down(value, pitch, offset=0.0):
    return math.floor((value - offset) / pitch + 1e-9) * pitch + offset


def snap_up(value, pitch, offset=0.0):
    return math.ceil((value - offset) / pitch - 1e-9) * pitch + offset


def plan(settings, sizes, tracks, ports, masters):
    site_width, row_height = sizes[settings["site"]][:2]
    sram = settings["sram_cell"]
    macro_width, macro_height = sizes[sram][:2]

    # areas
    cell_area = 0.0
    macro_area = 0.0
    roles = {}
    for name, master in masters.items():
        if master not in sizes:
            continue
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macro_area += width * height
            role = macro_role(name, settings)
            if role is None or role in roles:
                sys.exit(f"floorplan: macro {name} matches no free bank or table role")
            roles[role] = name
        else:
            cell_area += width * height
    if cell_area > settings.get("cell_area_max", math.inf):
        sys.exit(f"floorplan: {cell_area:.0f} um2 of standard cells is over the budget of "
                 f"{settings['cell_area_max']:.0f} um2")
    wanted = {r for r in settings["north_row"] + settings["south_row"] if r != "gap"}
    if set(roles) != wanted:
        sys.exit(f"floorplan: macros found for {sorted(roles)}, expected {sorted(wanted)}")

    # outline
    core_area = (cell_area + macro_area) / settings["utilization"]
    core_height = snap_up(math.sqrt(core_area / settings["aspect_ratio"]), row_height)
    core_width = snap_up(core_area / core_height, site_width)
    if "core_size" in settings:
        core_width, core_height = (float(value) for value in settings["core_size"])
    margin_x = snap_up(settings["core_margin"], site_width)
    margin_y = snap_up(settings["core_margin"], row_height)
    core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)
    die = (0.0, 0.0, core[2] + margin_x, core[3] + margin_y)
    if "slot" in settings:
        slot_width, slot_height = (float(value) for value in settings["slot"])
        if die[2] > slot_width + 1e-6 or die[3] > slot_height + 1e-6:
            sys.exit(f"floorplan: die {die[2]:.2f} x {die[3]:.2f} um is over the slot of "
                     f"{slot_width:.2f} x {slot_height:.2f} um")
    centre_x = (core[0] + core[2]) / 2

    # north row, equal channels between neighbours, and at the ends the side channel or the same
    north = settings["north_row"]
    free = core_width - len(north) * macro_width
    side = settings.get("side_channel")
    if side is None:
        gap = free / (len(north) + 1)
        side = gap
    else:
        gap = (free - 2 * side) / (len(north) - 1)
    if gap < settings["macro_spacing"]:
        sys.exit(f"floorplan: north row leaves {gap:.1f} um between macros")
    top = snap_down(core[3] - settings["edge_channel"], settings["macro_grid_pitch"],
                    settings["macro_grid_offset"])
    places = {}
    for index, role in enumerate(north):
        x = snap_down(core[0] + side + index * (macro_width + gap), site_width)
        places[role] = (x, top - macro_height, settings["north_orient"])

    # south row under the outer north banks, with a central gap, or each under the north macro named for it
    south = [r for r in settings["south_row"] if r != "gap"]
    top = snap_up(core[1] + settings["edge_channel"] + macro_height, settings["macro_grid_pitch"],
                  settings["macro_grid_offset"])
    y = top - macro_height
    half_gap = settings["south_gap"] / 2
    xs = [places[north[0]][0],
          snap_down(centre_x - half_gap - macro_width, site_width),
          snap_up(centre_x + half_gap, site_width),
          places[north[-1]][0]]
    if "south_under" in settings:
        xs = [places[role][0] for role in settings["south_under"]]
    for role, x in zip(south, xs):
        places[role] = (x, y, settings["south_orient"])
    if xs[1] - (xs[0] + macro_width) < settings["macro_spacing"]:
        sys.exit("floorplan: south row leaves too little room between neighbours")

    # channels and halos
    halo = settings["macro_halo"]
    north_y = places[north[0]][1]
    south_y = places[south[0]][1]
    channels = []
    for row, y in ((north, north_y), (south, south_y)):
        xs = sorted(places[r][0] for r in row if r != "gap")
        for left, right in zip(xs, xs[1:]):
            channels.append((left + macro_width + halo, y, right - halo, y + macro_height))
    halos = [(x - halo, y - halo, x + macro_width + halo, y + macro_height + halo)
             for x, y, _ in places.values()]

    # pins
    spine = ((south_y + macro_height) + north_y) / 2
    sides = {side: settings[f"pins_{side}"] for side in ("west", "south", "east")}
    edge_of = {}
    for name, _ in ports:
        base = name.split("[")[0]
        matched = [s for s, patterns in sides.items()
                   if any(fnmatch.fnmatchcase(base, p) for p in patterns)]
        if len(matched) != 1:
            sys.exit(f"floorplan: port {name} matches sides {matched}")
        edge_of.setdefault(matched[0], []).append(name)
    pins = []
    length = settings["pin_length"]
    for side, names in edge_of.items():
        if side == "south":
            names = centred(names, settings["south_centre"])
            layer = settings["pin_layer_vertical"]
            offset, pitch = tracks[layer][0], tracks[layer][1]
            pitch *= settings["pin_pitch_tracks"]
            start = snap_down(centre_x - pitch * (len(names) - 1) / 2, tracks[layer][1], offset)
            for index, name in enumerate(names):
                pins.append((name, layer, start + index * pitch, die[1] + length / 2,
                             settings["pin_width_vertical"], length))
        else:
            layer = settings["pin_layer_horizontal"]
            offset, pitch = tracks[layer][2], tracks[layer][3]
            pitch *= settings["pin_pitch_tracks"]
            start = snap_down(spine + pitch * (len(names) - 1) / 2, tracks[layer][3], offset)
            x = die[0] + length / 2 if side == "west" else die[2] - length / 2
            for index, name in enumerate(names):
                pins.append((name, layer, x, start - index * pitch,
                             length, settings["pin_width_horizontal"]))

    return {
        "die": die, "core": core, "cell_area": cell_area, "macro_area": macro_area,
        "utilization": (cell_area + macro_area) / (core_width * core_height),
        "macros": {role: {"instance": roles[role], "x": x, "y": y, "orient": orient}
                   for role, (x, y, orient) in places.items()},
        "channels": channels, "halos": halos, "pins": pins,
    }


def centred(names, middle):
    """The names with those matching the middle patterns moved to the centre."""
    inner = [n for n in names if any(fnmatch.fnmatchcase(n, p) for p in middle)]
    outer = [n for n in names if n not in inner]
    half = len(outer) // 2
    return outer[:half] + inner + outer[half:]


def tcl_list(values):
    return "{" + " ".join(tcl_word(v) for v in values) + "}"


def tcl_word(value):
    if isinstance(value, float):
        return f"{value:.3f}"
    if isinstance(value, (list, tuple)):
        return tcl_list(value)
    return "{" + str(value) + "}" if re.search(r"[\[\]\s$]", str(value)) else str(value)


def write_tcl(result, path):
    lines = [
        f"set die_box {tcl_list(result['die'])}",
        f"set core_box {tcl_list(result['core'])}",
        "set macro_places {",
    ]
    for role, place in sorted(result["macros"].items()):
        lines.append(f"  {role} {tcl_list([place['x'], place['y'], place['orient']])}")
    lines.append("}")
    lines.append("set channel_boxes {")
    lines += [f"  {tcl_list(box)}" for box in result["channels"]]
    lines.append("}")
    lines.append("set halo_boxes {")
    lines += [f"  {tcl_list(box)}" for box in result["halos"]]
    lines.append("}")
    lines.append("set pin_places {")
    lines += [f"  {tcl_list(pin)}" for pin in result["pins"]]
    lines.append("}")
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    ports, masters = read_netlist(args.netlist)
    result = plan(settings, sizes, read_tracks(args.tracks), ports, masters)
    write_tcl(result, args.tcl)
    if args.json:
        json.dump(result, open(args.json, "w"), indent=1)
    die, core = result["die"], result["core"]
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, "
          f"die {die[2]:.2f} x {die[3]:.2f} um, cells {result['cell_area']:.0f} um2, "
          f"macros {result['macro_area']:.0f} um2, utilization {100 * result['utilization']:.1f}%")


if __name__ == "__main__":
    main()
