#!/usr/bin/env python3
import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Every kit layer that a metal-only change must leave alone and that a
# digital layout can carry: the front-end masks, the contact, the pad
# opening and the cell, memory and device markers.
BASE = ["Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell", "nBuLay", "ThickGateOx", "SalBlock",
        "PolyRes", "EXTBlock", "MIM", "Vmim", "Passiv", "SRAM", "DigiBnd", "DigiSub", "TEXT", "Recog",
        "prBoundary"]

PROPERTIES = "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"


class Fail(Exception):
    pass


def kit_names(path):
    path = os.path.expandvars(path)
    if not os.path.isfile(path):
        raise Fail(f"layer properties not found: {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].strip().split("/")
        names.setdefault((int(layer), int(datatype)), name.strip().removesuffix(".drawing"))
    return names


def load(path, top_name):
    if not os.path.isfile(path):
        raise Fail(f"file not found: {path}")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise Fail(f"cell {top_name} not found in {path}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def own_region(cell, index):
    shapes = cell.begin_shapes_rec(index)
    shapes.max_depth = 0
    return db.Region(shapes)


def text_keys(texts):
    keys = collections.Counter()
    for text in texts.each():
        keys[(text.string, text.trans.disp.x, text.trans.disp.y, text.trans.rot, text.trans.is_mirror())] += 1
    return keys


def own_texts(cell, index):
    shapes = cell.begin_shapes_rec(index)
    shapes.max_depth = 0
    return text_keys(db.Texts(shapes))


def label_boxes(keys):
    region = db.Region()
    for key in keys:
        region.insert(db.Box(key[1] - 1, key[2] - 1, key[1] + 1, key[2] + 1))
    return region


def instance_key(instance):
    key = instance.cell.name + " " + str(instance.cplx_trans)
    if instance.is_regular_array():
        key += f" {instance.a} {instance.b} {instance.na} {instance.nb}"
    return key


def instance_table(cell):
    table = collections.defaultdict(list)
    for instance in cell.each_inst():
        table[instance_key(instance)].append(instance)
    return table


# PER-CELL PROOF
# For each cell of the release hierarchy that the ECO file has by the same name,
# the windows hold every place, in the cell's own coordinates, where the two
# flattened contents may differ on a layer. Outside them the own shapes are
# equal by XOR and every instance is matched by child, placement and array,
# so the merged layers are equal there and the exact comparison can be
# confined to the windows.
def difference_windows(base, eco, keys):
    layout_a, top_a, layers_a = base
    layout_b, top_b, layers_b = eco
    windows = {}
    counts = collections.Counter()
    under_top = set(top_a.called_cells()) | {top_a.cell_index()}
    for cell_index in layout_a.each_cell_bottom_up():
        if cell_index not in under_top:
            continue
        cell_a = layout_a.cell(cell_index)
        cell_b = layout_b.cell(cell_a.name)
        if cell_b is None:
            continue
        found = {key: db.Region() for key in keys}

        for key in keys:
            index_a, index_b = layers_a[key], layers_b[key]
            if cell_a.shapes(index_a).is_empty() and cell_b.shapes(index_b).is_empty():
                continue
            found[key] += own_region(cell_a, index_a) ^ own_region(cell_b, index_b)
            texts_a, texts_b = own_texts(cell_a, index_a), own_texts(cell_b, index_b)
            if texts_a != texts_b:
                found[key] += label_boxes((texts_a - texts_b) + (texts_b - texts_a))

        table_a, table_b = instance_table(cell_a), instance_table(cell_b)
        for placement in set(table_a) | set(table_b):
            instances_a, instances_b = table_a.get(placement, []), table_b.get(placement, [])
            matched = min(len(instances_a), len(instances_b))
            for instances, layers in ((instances_a[matched:], layers_a), (instances_b[matched:], layers_b)):
                for instance in instances:
                    for key in keys:
                        add_box(found[key], instance.bbox(layers[key]))
            child = windows.get(instances_a[0].cell.name) if matched else None
            if child is None:
                continue
            for key in keys:
                if child[key].is_empty():
                    continue
                for instance_a, instance_b in zip(instances_a, instances_b):
                    if instance_a.is_regular_array():
                        add_box(found[key], instance_a.bbox(layers_a[key]))
                        add_box(found[key], instance_b.bbox(layers_b[key]))
                    else:
                        found[key] += child[key].transformed(instance_a.cplx_trans)

        for key in keys:
            found[key].merge()
        windows[cell_a.name] = found
        counts["differing" if any(not region.is_empty() for region in found.values()) else "equal"] += 1
    return windows[top_a.name], counts


def add_box(region, box):
    if not box.empty():
        region.insert(box)


# EXACT COMPARISON INSIDE THE WINDOWS
def flat_within(layout, top, index, window):
    region = db.Region(db.RecursiveShapeIterator(layout, top, index, window, False)) & window
    texts = db.Texts(db.RecursiveShapeIterator(layout, top, index, window, False)).interacting(window)
    return region, text_keys(texts)


def compare_layer(base, eco, key, window, first=False):
    if first:
        return first_difference(base, eco, key, window)
    (layout_a, top_a, layers_a), (layout_b, top_b, layers_b) = base, eco
    region_a, texts_a = flat_within(layout_a, top_a, layers_a[key], window)
    region_b, texts_b = flat_within(layout_b, top_b, layers_b[key], window)
    added, removed = region_b - region_a, region_a - region_b
    return {
        "added": added.count(), "added_area": added.area() * layout_a.dbu ** 2,
        "removed": removed.count(), "removed_area": removed.area() * layout_a.dbu ** 2,
        "labels_added": sum((texts_b - texts_a).values()), "labels_removed": sum((texts_a - texts_b).values()),
    }


# A new mask set differs almost everywhere, and a whole-die comparison of a
# front-end layer takes minutes. With --first each layer is compared tile by
# tile and stops at the first tile that differs; the figures are that tile's.
TILE_UM = 200.0


def first_difference(base, eco, key, window):
    layout_a = base[0]
    tile = int(round(TILE_UM / layout_a.dbu))
    box = window.bbox()
    for y in range(box.bottom, box.top, tile):
        for x in range(box.left, box.right, tile):
            part = window & db.Region(db.Box(x, y, x + tile, y + tile))
            if part.is_empty():
                continue
            figures = compare_layer(base, eco, key, part)
            if any(figures.values()):
                return figures
    return collections.Counter()


def matches(entries, key, name):
    return any(entry in (name, name.split(".")[0], f"{key[0]}/{key[1]}") for entry in entries)


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files mask layer by mask layer.")
    parser.add_argument("release_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("top")
    parser.add_argument("--base", default=",".join(BASE),
                        help="layers that must never differ (kit names, NAME.purpose or L/D)")
    parser.add_argument("--expect", default="", help="layers that may differ; every other layer must be equal")
    parser.add_argument("--properties", default=PROPERTIES, help="the kit's KLayout layer properties")
    parser.add_argument("--all", action="store_true",
                        help="a new mask set: every layer of both files must differ, and no layer is base")
    parser.add_argument("--first", action="store_true", help="stop each layer at the first tile that differs")
    args = parser.parse_args()
    if args.all:
        args.base = ""
    base_layers = [entry for entry in args.base.split(",") if entry]
    expected = [entry for entry in args.expect.split(",") if entry]

    conflict = [entry for entry in expected if entry in base_layers or entry.split(".")[0] in base_layers]
    if conflict:
        print(f"MASKS FAIL: base layers given as expected: {', '.join(conflict)}")
        return 2

    start = time.time()
    try:
        names = kit_names(args.properties)
        masks = set(names.values()) | {name.split(".")[0] for name in names.values()}
        unknown = [entry for entry in expected + base_layers if "/" not in entry and entry not in masks]
        if unknown:
            raise Fail("not a kit layer name: " + ", ".join(unknown))
        base = load(args.release_gds, args.top)
        eco = load(args.eco_gds, args.top)
    except Fail as error:
        print(f"MASKS FAIL: {error}")
        return 1
    if base[0].dbu != eco[0].dbu:
        print(f"MASKS FAIL: database units differ ({base[0].dbu} and {eco[0].dbu} um)")
        return 1
    loaded = time.time()

    keys = sorted(set(base[2]) & set(eco[2]))
    windows, counts = difference_windows(base, eco, keys)
    proved = time.time()

    print(f"cells compared: {sum(counts.values())}, equal with their subtrees: {counts['equal']}, "
          f"differing: {counts['differing']}")
    print(f"{'layer':<20} {'gds':>7}  {'result':<12} {'added':>7} {'added um2':>12} {'removed':>7} "
          f"{'removed um2':>12}  labels")
    differing, one_file, equal = [], [], []
    for key in sorted(set(base[2]) | set(eco[2])):
        name = names.get(key, f"{key[0]}/{key[1]}")
        role = "base" if matches(base_layers, key, name) else "expected" if matches(expected, key, name) else ""
        gds = f"{key[0]}/{key[1]}"
        if key not in eco[2] or key not in base[2]:
            where = "release only" if key in base[2] else "ECO only"
            print(f"{name:<20} {gds:>7}  {where:<12} {'-':>7} {'-':>12} {'-':>7} {'-':>12}  -  {role}")
            if not args.all:
                one_file.append(name)
            continue
        if windows[key].is_empty():
            figures = collections.Counter()
        else:
            figures = compare_layer(base, eco, key, windows[key], args.first)
        differs = any(figures.values())
        if args.all:
            role = "expected"
        if differs:
            differing.append((name, role))
        else:
            equal.append(name)
        print(f"{name:<20} {gds:>7}  {'differs' if differs else 'equal':<12} {figures['added']:>7} "
              f"{figures['added_area']:>12.3f} {figures['removed']:>7} {figures['removed_area']:>12.3f}  "
              f"+{figures['labels_added']} -{figures['labels_removed']}  {role}")
    print(f"time: read {loaded - start:.1f} s, cell proof {proved - loaded:.1f} s, "
          f"exact comparison {time.time() - proved:.1f} s")

    reasons = []
    base_differing = [name for name, role in differing if role == "base"]
    other = [name for name, role in differing if role == ""]
    if base_differing:
        reasons.append("base layers differ: " + ", ".join(base_differing))
    if other:
        reasons.append("not expected to differ: " + ", ".join(other))
    if one_file:
        reasons.append("in one file only: " + ", ".join(one_file))
    if args.all and equal:
        reasons.append("equal in a new mask set: " + ", ".join(equal))
    if reasons:
        print("MASKS FAIL: " + "; ".join(reasons))
        return 1
    print("MASKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
