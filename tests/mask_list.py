#!/usr/bin/env python3
"""Mask list of a metal-only change: which GDS layers differ between two layouts."""

import glob
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

METAL_OR_VIA = re.compile(r"^(M[1-9]\d*|V[1-9]\d*)$")  # V0 sits below M1: a base layer
SITE = 0.054  # um, one placement site


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def kit_layer_names():
    """Names of the kit's GDS layers, by (layer, datatype), from its layer properties and layer map."""
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    files = {kind: glob.glob(os.path.join(kit, "*", "asap7." + kind)) for kind in ("lyp", "lyt")}
    if any(len(found) != 1 for found in files.values()):
        fail(f"need one asap7.lyp and one asap7.lyt under {kit}, found {sum(files.values(), [])}")
    names = {}
    try:
        for node in ElementTree.parse(files["lyp"][0]).iter("properties"):
            source, name = node.findtext("source") or "", node.findtext("name") or ""
            match = re.match(r"\s*(\d+)/(\d+)", source)
            words = re.match(r"\s*\d+\s*/\s*\d+\s+(.*\S)", name)
            if match and words:
                names[(int(match.group(1)), int(match.group(2)))] = words.group(1)
        technology = open(files["lyt"][0]).read()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the kit's layer names: {error}")
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology):
        names.setdefault((int(layer), int(datatype)), name)
    if not any(METAL_OR_VIA.match(name.split()[0]) for name in names.values()):
        fail("the kit's layer names hold no metal layer")
    return names


def layer_class(names, layer):
    """A GDS layer number is a metal or via layer only if every name it has in the kit says so."""
    known = [name.split(".")[0].split()[0] for (number, _), name in names.items() if number == layer]
    return "metal/via" if known and all(METAL_OR_VIA.match(name) for name in known) else "base"


def load(path, top):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail(f"cannot read {path}: {error}")
    if not layout.has_cell(top):
        fail(f"top cell {top} missing in {path}")
    return layout, layout.cell(top)


def layer_key(layout, index):
    info = layout.get_info(index)
    return info.layer, info.datatype


def placement(instance):
    """Orientation, position and array steps of an instance, without its layout's cell number."""
    return str(instance.cell_inst).split(" ", 1)[1]


def cell_digests(layout, top):
    """Per cell under the top: a digest of its shapes and placements, and the layers its tree holds."""
    keys = {index: layer_key(layout, index) for index in layout.layer_indexes()}
    digest, held = {}, {}
    for index in layout.each_cell_bottom_up():
        if index == top.cell_index():
            continue
        cell, lines, layers = layout.cell(index), [], set()
        for layer, key in keys.items():
            shapes = [f"{key} {shape}" for shape in cell.shapes(layer).each()]
            lines += shapes
            if shapes:
                layers.add(key)
        for instance in cell.each_inst():
            lines.append(f"{digest.get(instance.cell_index, 'top')} {placement(instance)}")
            layers |= held.get(instance.cell_index, set())
        digest[index] = hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()
        held[index] = frozenset(layers)
    return digest, held


def top_items(layout, top):
    """The top cell's placements and shapes by a key that is equal only for identical geometry:
    key -> [copies, one of them, layers it touches]."""
    digest, held = cell_digests(layout, top)
    items = {}
    for instance in top.each_inst():
        key = f"{digest[instance.cell_index]} {placement(instance)}"
        items.setdefault(key, [0, instance, held[instance.cell_index]])[0] += 1
    for index in layout.layer_indexes():
        layers = frozenset([layer_key(layout, index)])
        for shape in top.shapes(index).each():
            items.setdefault(f"{layers} {shape}", [0, shape, layers])[0] += 1
    return items


def plan(before, after):
    """Per layer, the places where the two tops differ: the boxes of the placements and shapes that
    one has more copies of than the other, on that layer. Where these are few, an XOR inside them
    gives the whole difference (what both share cancels); where most placements are shared, the
    hierarchical mode is faster; a layout placed anew goes faster flat. The result is the same."""
    total, differ = Counter(), Counter()
    only = ({}, {})
    for side, (mine, other) in enumerate(((before, after), (after, before))):
        for count, _, layers in mine.values():
            total[layers] += count
        for key, (count, item, layers) in mine.items():
            if count > other.get(key, (0,))[0]:
                only[side].setdefault(layers, []).append(item)
                differ[layers] += 1
    layer_total, layer_differ = Counter(), Counter()
    for layers, count in total.items():
        for key in layers:
            layer_total[key] += count
    for layers, count in differ.items():
        for key in layers:
            layer_differ[key] += count
    modes = {}
    for key in layer_total:
        share = layer_differ[key] / layer_total[key]
        modes[key] = "same" if share == 0 else "window" if share < 0.1 else "deep" if share < 0.5 else "flat"
    return modes, only


def window(only, key, indexes):
    """Boxes around the differing placements and shapes on one layer, both sides, grown by one unit
    so that a label's point box has an inside."""
    boxes = db.Region()
    for side in (0, 1):
        index = indexes[side].get(key)
        for layers, items in only[side].items():
            if key in layers and index is not None:
                for item in items:
                    box = item.bbox(index) if isinstance(item, db.Instance) else item.bbox()
                    boxes.insert(box.enlarged(1, 1))
    return boxes.merged()


def shapes_in(layout, cell, index, inside, labels=False):
    if inside is None:
        shapes = cell.begin_shapes_rec(index)
    else:
        shapes = db.RecursiveShapeIterator(layout, cell, index, inside, not labels)
    if labels:
        shapes.shape_flags = db.Shapes.STexts
    return shapes


def texts(shapes):
    """Flattened labels as (string, x, y) in database units."""
    found = set()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found.add((text.string, text.x, text.y))
        shapes.next()
    return found


def compare(before_path, after_path, top, report_path):
    names = kit_layer_names()
    before, before_top = load(before_path, top)
    after, after_top = load(after_path, top)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ ({before.dbu} and {after.dbu} um): the layers cannot be compared")
    dbu = before.dbu
    modes, only = plan(top_items(before, before_top), top_items(after, after_top))
    store = db.DeepShapeStore()
    store.threads = 1
    sides = ((before, before_top), (after, after_top))
    indexes = [{layer_key(layout, index): index for index in layout.layer_indexes()} for layout, _ in sides]
    lines, changed, base_changed, broken = [], [], [], []
    for key in sorted(set(indexes[0]) | set(indexes[1])):
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, "unknown")
        kind = layer_class(names, key[0])
        mode = modes.get(key, "same")
        try:
            area, count, labels = 0.0, 0, 0
            if mode != "same":
                inside = window(only, key, indexes) if mode == "window" else None
                regions, found = [], []
                for (layout, cell), index in zip(sides, (indexes[0].get(key), indexes[1].get(key))):
                    if index is None:
                        regions.append(db.Region())
                        found.append(set())
                        continue
                    shapes = shapes_in(layout, cell, index, inside)
                    regions.append(db.Region(shapes, store) if mode == "deep" else db.Region(shapes))
                    found.append(texts(shapes_in(layout, cell, index, inside, labels=True)))
                difference = regions[0] ^ regions[1]
                if difference.is_deep():
                    difference.flatten()
                difference = (difference & inside if inside is not None else difference).merged()
                area = difference.area() * dbu * dbu
                count = difference.count()
                labels = len(found[0] ^ found[1])
        except Exception as error:
            broken.append(label)
            lines.append(f"{label:8} {name:20} {kind:9} not compared: {error}")
            continue
        state = "changed" if count or labels else "unchanged"
        if state == "changed":
            changed.append(label)
            if kind == "base":
                base_changed.append(f"{label} {name}")
        lines.append(f"{label:8} {name:20} {kind:9} {state:9} xor {area:.4f} um2 {count} shapes"
                     f" {labels} labels ({mode})")
    mask_list = " ".join(changed)
    lines.append(f"mask list: {mask_list}")
    with open(report_path, "w") as report:
        report.write(f"# layers of {top}: {before_path} against {after_path}\n"
                     "# same: identical cells, placements and shapes on the layer; window: XOR where"
                     " placements or shapes differ; deep, flat: XOR of the whole layer\n")
        report.write("\n".join(lines) + "\n")
    if broken:
        fail(f"layers not compared: {' '.join(broken)}")
    if base_changed:
        fail(f"base layers changed: {', '.join(base_changed)}; mask list: {mask_list}")
    print(f"PASS base layers unchanged; mask list: {mask_list}")


def move_one(in_path, out_path, top):
    """Move the lowest, then leftmost INV or SDFH instance of the top cell by one site to the right."""
    layout, cell = load(in_path, top)
    candidates = []
    for instance in cell.each_inst():
        name = instance.cell.name
        if re.match(r"^(INV|SDFH)\w*_ASAP7_75t_(L|R|SL)$", name) and not instance.is_regular_array():
            candidates.append((instance.trans.disp.y, instance.trans.disp.x, name, instance))
    if not candidates:
        fail(f"no INV or SDFH instance in {top}")
    y, x, name, instance = min(candidates, key=lambda item: item[:3])
    instance.transform(db.Trans(round(SITE / layout.dbu), 0))
    layout.write(out_path)
    print(f"moved {name} at ({x * layout.dbu:.3f}, {y * layout.dbu:.3f}) um by {SITE} um in x into {out_path}")


def main():
    try:
        if len(sys.argv) == 6 and sys.argv[1] == "compare":
            return compare(*sys.argv[2:])
        if len(sys.argv) == 5 and sys.argv[1] == "move-one":
            return move_one(*sys.argv[2:])
    except Exception as error:  # a crash is a failure, never a pass
        fail(f"{sys.argv[1]} stopped: {error}")
    raise SystemExit("usage: mask_list.py compare BEFORE.gds AFTER.gds TOP REPORT | move-one IN.gds OUT.gds TOP")


if __name__ == "__main__":
    main()
