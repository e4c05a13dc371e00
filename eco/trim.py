#!/usr/bin/env python3
"""Start DEF with the wiring that leads only to pins that a fix takes off their nets cut back."""
import argparse
import re
import sys
from collections import defaultdict

VIA_LAYERS = {"L1M1": ("li1", "met1"), "M1M2": ("met1", "met2"), "M2M3": ("met2", "met3"),
              "M3M4": ("met3", "met4"), "M4M5": ("met4", "met5")}
KEPT = {"met4", "via3"}
PIN_LAYERS = {"li1", "met1"}
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"


def via_layers(name):
    for prefix, layers in VIA_LAYERS.items():
        if name.startswith(prefix):
            return layers
    sys.exit(f"trim: via {name} of no known layer pair")


def parse(lines):
    """The items of one net's wiring, each with its line: segments, vias and patches."""
    items = []
    for index, line in enumerate(lines):
        text = line.strip()
        match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\w+)\s+(.*?)\s*;?\s*$", text)
        if not match:
            continue
        layer, rest = match.groups()
        points = []
        x = y = None
        for px, py in re.findall(POINT, rest):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        tail = re.sub(POINT, "", rest).split()
        if len(points) == 2 and not tail:
            items.append({"line": index, "kind": "segment", "layer": layer, "points": points})
        elif len(points) == 1 and len(tail) == 1:
            bottom, top = via_layers(tail[0])
            if bottom != layer:
                sys.exit(f"trim: via {tail[0]} written on {layer}: {text}")
            items.append({"line": index, "kind": "via", "layer": layer, "points": points, "via": tail[0],
                          "top": top})
        elif len(points) == 1 and tail and tail[0] == "RECT":
            items.append({"line": index, "kind": "patch", "layer": layer, "points": points})
        else:
            sys.exit(f"trim: wiring not understood: {text}")
    return items


def pieces(items):
    """Segments split at every node on them, as (item, start, end); nodes are (layer, x, y)."""
    nodes = defaultdict(set)
    for item in items:
        for point in item["points"]:
            nodes[item["layer"]].add(point)
        if item["kind"] == "via":
            nodes[item["top"]].add(item["points"][0])
    result = []
    for item in items:
        if item["kind"] != "segment":
            continue
        (x1, y1), (x2, y2) = item["points"]
        if x1 != x2 and y1 != y2:
            sys.exit(f"trim: diagonal segment on {item['layer']}")
        inside = sorted(point for point in nodes[item["layer"]]
                        if min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2))
        for start, end in zip(inside, inside[1:]):
            result.append((item, start, end))
    return result


def pin_groups(edges, removed, keep_boxes):
    """Connected parts of the wiring that hold the pins that stay, each pin joining the nodes inside it, and the
    number of those pins that no wiring reaches."""
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for number, edge in enumerate(edges):
        if number not in removed:
            first, second = edge["ends"]
            parent[root(first)] = root(second)
    groups, unreached = set(), 0
    for x0, y0, x1, y1 in keep_boxes:
        nodes = [node for node in list(parent)
                 if node[0] in PIN_LAYERS and x0 <= node[1] <= x1 and y0 <= node[2] <= y1]
        if not nodes:
            unreached += 1
            continue
        for node in nodes[1:]:
            parent[root(node)] = root(nodes[0])
        groups.add(nodes[0])
    return len({root(node) for node in groups}), unreached


def trim(lines, pin_boxes, keep_boxes):
    """The net's lines with the wiring that serves only the detached pins removed, and what went."""
    items = parse(lines)
    edges = []
    for item, start, end in pieces(items):
        edges.append({"item": item, "ends": [(item["layer"], *start), (item["layer"], *end)],
                      "layer": item["layer"]})
    for item in items:
        if item["kind"] == "via":
            point = item["points"][0]
            edges.append({"item": item, "ends": [(item["layer"], *point), (item["top"], *point)],
                          "layer": "via" + str(list(VIA_LAYERS).index(item["via"][:4]))})
    touching = defaultdict(list)
    for number, edge in enumerate(edges):
        for node in edge["ends"]:
            touching[node].append(number)

    # the cut: every piece on li1 or met1 that meets a detached pin's box, and every via landing in one
    def inside(node):
        return node[0] in PIN_LAYERS and any(x0 <= node[1] <= x1 and y0 <= node[2] <= y1
                                             for x0, y0, x1, y1 in pin_boxes)

    def meets(edge):
        (layer, ax, ay), (_, bx, by) = edge["ends"]
        if edge["item"]["kind"] == "via":
            return inside(edge["ends"][0])
        return layer in PIN_LAYERS and any(min(ax, bx) <= x1 and max(ax, bx) >= x0 and min(ay, by) <= y1
                                           and max(ay, by) >= y0 for x0, y0, x1, y1 in pin_boxes)

    removed = {number for number, edge in enumerate(edges) if meets(edge)}
    if not removed:
        sys.exit(f"trim: no wiring meets the {len(pin_boxes)} detached pins")
    if any(edges[number]["layer"] in KEPT for number in removed):
        sys.exit("trim: a detached pin is reached on a kept layer")

    # then every dangling end that leads nowhere else, up to a branch, a pin that stays or a kept layer
    def stays(node):
        return node[0] == "li1" or node[0] in PIN_LAYERS and any(
            x0 <= node[1] <= x1 and y0 <= node[2] <= y1 for x0, y0, x1, y1 in keep_boxes)

    kept_dangling = 0
    ends = [node for number in removed for node in edges[number]["ends"]]
    while ends:
        node = ends.pop()
        if stays(node):
            continue
        live = [number for number in touching[node] if number not in removed]
        if len(live) != 1:
            continue
        edge = edges[live[0]]
        if edge["layer"] in KEPT:
            kept_dangling += 1
            continue
        removed.add(live[0])
        ends.extend(edge["ends"])
    # the router joins a net whose remaining pins the cut has split apart or left without wiring
    groups, unreached = pin_groups(edges, removed, keep_boxes)
    reconnect = groups > 1 or unreached > 0

    # lines whose every piece stays are kept as written; the others are written again piece by piece
    gone_nodes = set()
    for number in removed:
        for node in edges[number]["ends"]:
            if all(other in removed for other in touching[node]):
                gone_nodes.add(node)
    by_line = defaultdict(list)
    for number, edge in enumerate(edges):
        by_line[edge["item"]["line"]].append(number)
    out = []
    for index, line in enumerate(lines):
        numbers = by_line.get(index)
        patch = [item for item in items if item["line"] == index and item["kind"] == "patch"]
        if patch:
            node = (patch[0]["layer"], *patch[0]["points"][0])
            if node in gone_nodes:
                continue
        elif numbers and any(number in removed for number in numbers):
            item = edges[numbers[0]]["item"]
            for number in numbers:
                if number in removed:
                    continue
                ends = edges[number]["ends"]
                if item["kind"] == "via":
                    out.append(f"      NEW {item['layer']} ( {ends[0][1]} {ends[0][2]} ) {item['via']}\n")
                else:
                    out.append(f"      NEW {item['layer']} ( {ends[0][1]} {ends[0][2]} ) "
                               f"( {ends[1][1]} {ends[1][2]} )\n")
            continue
        out.append(line)
    # the first wiring line carries ROUTED, and the statement ends with the last line
    out = [re.sub(r"\s*;\s*$", "", line.rstrip("\n")) + "\n" for line in out]
    wiring = [index for index, line in enumerate(out) if re.match(r"^\s*(\+ ROUTED|NEW)\s", line)]
    if wiring:
        out[wiring[0]] = re.sub(r"^(\s*)NEW\s", r"\1+ ROUTED ", out[wiring[0]])
    out[-1] = out[-1].rstrip("\n") + " ;\n"
    return out, len(removed), kept_dangling, reconnect


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="start", required=True)
    parser.add_argument("--detach", required=True, help="table of net, instance, pin and the pin's box in DEF units")
    parser.add_argument("--keep", required=True, help="table of net, pin and box of the pins that stay on those nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--nets", required=True, help="table of the cut nets, and whether the router must join them")
    args = parser.parse_args()

    boxes = defaultdict(list)
    with open(args.detach) as stream:
        for line in stream.read().splitlines()[1:]:
            net, instance, pin, *box = line.split("\t")
            boxes[net].append(tuple(int(value) for value in box))

    keeps = defaultdict(list)
    with open(args.keep) as stream:
        for line in stream.read().splitlines()[1:]:
            net, pin, *box = line.split("\t")
            keeps[net].append(tuple(int(value) for value in box))

    with open(args.start) as stream:
        text = stream.readlines()
    begin = next(index for index, line in enumerate(text) if re.match(r"^NETS \d+ ;", line))
    end = next(index for index, line in enumerate(text) if line.startswith("END NETS"))
    out = text[:begin + 1]
    current = []
    done = set()
    kinds = {}

    def flush():
        if not current:
            return
        name = current[0].split()[1]
        if name in boxes:
            lines, count, dangling, reconnect = trim(current, boxes[name], keeps[name])
            out.extend(lines)
            done.add(name)
            kinds[name] = "reconnect" if reconnect else "trim"
            print(f"trim: {name}: {len(boxes[name])} pins, {count} pieces removed"
                  + (f", {dangling} left open below a kept layer" if dangling else "")
                  + (", wiring split, to be joined by the router" if reconnect else ""))
        else:
            out.extend(current)

    for line in text[begin + 1:end]:
        if line.lstrip().startswith("- "):
            flush()
            current = []
        current.append(line)
    flush()
    out.extend(text[end:])
    missing = set(boxes) - done
    if missing:
        sys.exit(f"trim: nets not in the DEF: {' '.join(sorted(missing))}")
    with open(args.out, "w") as stream:
        stream.writelines(out)
    with open(args.nets, "w") as stream:
        stream.write("net\tkind\n")
        for name in sorted(kinds):
            stream.write(f"{name}\t{kinds[name]}\n")


if __name__ == "__main__":
    main()
