#!/usr/bin/env python3
"""Layers of two GDS streams of one block that differ: top-level shapes and placed cells, by layer."""
import argparse
import collections
import sys

import klayout.db as db

# sky130 drawing layers by GDS layer and datatype
NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (65, 44): "tap", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 44): "mcon", (68, 20): "met1", (68, 44): "via", (69, 20): "met2",
    (69, 44): "via2", (70, 20): "met3", (70, 44): "via3", (71, 20): "met4", (71, 44): "via4",
    (72, 20): "met5", (93, 44): "nsdm", (94, 20): "psdm", (95, 20): "npc", (78, 44): "hvtp",
}


def layer_name(info):
    return NAMES.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")


def top_of(layout, path):
    tops = list(layout.top_cells())
    if len(tops) != 1:
        sys.exit(f"masks: {path} has {len(tops)} top cells")
    return tops[0]


def cell_layers(layout, cell, cache):
    """names of the layers that a cell draws on, with its sub-cells"""
    if cell.cell_index() not in cache:
        names = set()
        for index in layout.layer_indexes():
            if not cell.bbox_per_layer(index).empty():
                names.add(layer_name(layout.get_info(index)))
        cache[cell.cell_index()] = names
    return cache[cell.cell_index()]


def contents(path):
    layout = db.Layout()
    layout.read(path)
    top = top_of(layout, path)
    windows = []
    shapes = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        name = layer_name(layout.get_info(index))
        for shape in top.shapes(index).each():
            shapes[name][str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)] += 1
    placed = collections.Counter()
    layers_of = {}
    cache = {}
    for instance in top.each_inst():
        cell = instance.cell
        key = (cell.name, str(instance.cplx_trans), instance.size() if instance.is_regular_array() else 1)
        placed[key] += 1
        layers_of[key] = cell_layers(layout, cell, cache)
        windows.append((key, instance.bbox()))
    return layout, top, shapes, placed, layers_of, windows


def area(layout, top, name, boxes):
    """the merged drawing of one layer inside some boxes"""
    index = next((i for i in layout.layer_indexes() if layer_name(layout.get_info(i)) == name), None)
    region = db.Region()
    if index is None:
        return region
    for box in boxes:
        iterator = db.RecursiveShapeIterator(layout, top, index, box.enlarged(200, 200))
        region.insert(iterator)
    return region.merged()


def compare(start_path, fix_path):
    """by layer: top-level shapes gone and new, placed cells gone and new, and the area of the layer's merged
    drawing that differs around them (um2), which is 0 where new cells only repeat what is drawn there"""
    start_layout, start_top, start_shapes, start_placed, start_layers, start_windows = contents(start_path)
    fix_layout, fix_top, fix_shapes, fix_placed, fix_layers, fix_windows = contents(fix_path)
    changes = collections.defaultdict(lambda: [0, 0, 0, 0, 0.0])
    boxes = collections.defaultdict(list)
    gone, new = start_placed - fix_placed, fix_placed - start_placed
    for key, box in start_windows + fix_windows:
        if key in gone or key in new:
            for name in (start_layers.get(key) or fix_layers.get(key)):
                boxes[name].append(box)
    for name in set(start_shapes) | set(fix_shapes):
        only_start = start_shapes[name] - fix_shapes[name]
        only_fix = fix_shapes[name] - start_shapes[name]
        changes[name][0] = sum(only_start.values())
        changes[name][1] = sum(only_fix.values())
        for text in list(only_start) + list(only_fix):
            if text.startswith("("):
                boxes[name].append(db.Polygon.from_s(text).bbox())
    for key, count in gone.items():
        for name in start_layers[key]:
            changes[name][2] += count
    for key, count in new.items():
        for name in fix_layers[key]:
            changes[name][3] += count
    for name, windows in boxes.items():
        difference = area(start_layout, start_top, name, windows) ^ area(fix_layout, fix_top, name, windows)
        changes[name][4] = difference.area() * start_layout.dbu ** 2
    return {name: counts for name, counts in changes.items() if any(counts)}


def report(changes, unchanged):
    print(f"{'layer':10s} {'shapes gone':>12s} {'shapes new':>11s} {'cells gone':>11s} {'cells new':>10s} "
          f"{'area changed (um2)':>19s}")
    for name in sorted(changes):
        gone, new, cells_gone, cells_new, changed = changes[name]
        print(f"{name:10s} {gone:12d} {new:11d} {cells_gone:11d} {cells_new:10d} {changed:19.3f}")
    drawn = sorted(name for name, counts in changes.items() if counts[4] > 0)
    broken = sorted(set(drawn) & set(unchanged))
    print(f"masks whose drawing changed: {' '.join(drawn) or 'none'}")
    return broken


def self_test(start_path, work):
    """a copy of the start with one met4 shape moved must fail"""
    layout = db.Layout()
    layout.read(start_path)
    top = top_of(layout, start_path)
    index = layout.find_layer(71, 20)
    moved = None
    if index is not None:
        for shape in top.shapes(index).each():
            shape.transform(db.Trans(0, 140))
            moved = shape
            break
    if moved is None:
        sys.exit("masks self-test: the start has no top-level met4 shape to move")
    path = f"{work}/masks_self_test.gds"
    layout.write(path)
    broken = report(compare(start_path, path), ["met4"])
    if broken != ["met4"]:
        sys.exit("masks self-test: a moved met4 shape was not seen")
    print("caught a moved met4 shape")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--fix", required=True)
    parser.add_argument("--unchanged", default="", help="layers that must not change, comma separated")
    parser.add_argument("--self-test", metavar="WORK_FOLDER")
    args = parser.parse_args()
    unchanged = [name for name in args.unchanged.split(",") if name]
    if args.self_test:
        self_test(args.start, args.self_test)
        return
    broken = report(compare(args.start, args.fix), unchanged)
    if broken:
        sys.exit(f"FAIL masks: changed where they must not: {' '.join(broken)}")
    print(f"PASS masks: unchanged {' '.join(unchanged)}")


if __name__ == "__main__":
    main()
