#!/usr/bin/env python3
"""Masks that differ between two GDS files of nce_top, layer by layer.

usage: masks.py BEFORE.gds AFTER.gds REPORT [--may-change LAYER ...]

Both layouts place the same library cells, so a mask can differ only where the top cell's own
shapes on its layer differ, where an instance (a cell or a via) is added, removed or moved, or where
a cell of the same name has other content. Those places are found first; then each layer's merged
shapes, every datatype apart, are compared inside them, so that a via whose Metal1 pad lies inside
a pin that was there already changes no Metal1 mask. The script fails if a layer outside those that
may change differs.
"""

import argparse
import collections
import hashlib
import sys

import klayout.db as db

# GDS layer numbers of the kit's layers in this block
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 14: "pSD", 16: "DigiBnd", 25: "SRAM", 31: "NWell", 63: "TEXT",
         99: "Recog", 189: "prBoundary",
         8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
         66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def layer_name(number):
    return NAMES.get(number, f"layer {number}")


def cell_layers(layout, cell_index, memo):
    """Layer numbers that a cell and the cells below it draw on."""
    if cell_index in memo:
        return memo[cell_index]
    cell = layout.cell(cell_index)
    numbers = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            numbers.add(layout.get_info(index).layer)
    for child in cell.each_child_cell():
        numbers |= cell_layers(layout, child, memo)
    memo[cell_index] = numbers
    return numbers


def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        shapes = sorted(str(shape.polygon if shape.polygon else shape) for shape in cell.shapes(index).each())
        digest.update(f"{info.layer}/{info.datatype}:{len(shapes)}\n".encode())
        digest.update("\n".join(shapes).encode())
    for instance in sorted(str(i) for i in cell.each_inst()):
        digest.update(instance.encode())
    return digest.hexdigest()


def top_shapes(layout, top):
    by_layer = collections.defaultdict(collections.Counter)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in top.shapes(index).each():
            polygon = shape.polygon
            key = str(polygon) if polygon is not None else str(shape)
            by_layer[info.layer][(info.datatype, key)] += 1
    return by_layer


def instances(layout, top):
    placed = collections.Counter()
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        placed[(name, str(instance.cplx_trans), str(instance.cell_inst.a), str(instance.cell_inst.b),
                instance.cell_inst.na, instance.cell_inst.nb)] += 1
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("report")
    parser.add_argument("--may-change", nargs="*", default=["Metal1", "Via1", "Metal2", "Via2", "Metal3",
                                                            "Via3", "Metal4"])
    args = parser.parse_args()

    layouts = []
    for path in (args.before, args.after):
        layout = db.Layout()
        layout.read(path)
        top = layout.cell("nce_top")
        if top is None:
            sys.exit(f"masks: {path} has no cell nce_top")
        layouts.append((layout, top))
    (before, before_top), (after, after_top) = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        sys.exit("masks: the two layouts have different database units")

    changed = collections.Counter()
    reasons = collections.defaultdict(set)
    windows = collections.defaultdict(db.Region)

    # Shapes of the top cell
    shapes_before = top_shapes(before, before_top)
    shapes_after = top_shapes(after, after_top)
    for number in set(shapes_before) | set(shapes_after):
        difference = (shapes_before[number] - shapes_after[number]) + (shapes_after[number] - shapes_before[number])
        if difference:
            changed[number] += sum(difference.values())
            reasons[number].add("top-level shapes")
            for (datatype, text), count in difference.items():
                windows[number].insert(db.Polygon.from_s(text).bbox().enlarged(500, 500))

    # Instances of cells and vias
    memo_before, memo_after = {}, {}
    placed_before = instances(before, before_top)
    placed_after = instances(after, after_top)
    for side, layout, extra, memo in ((before, before, placed_before - placed_after, memo_before),
                                      (after, after, placed_after - placed_before, memo_after)):
        for (name, trans, *_), count in extra.items():
            cell = layout.cell(name)
            box = cell.bbox().transformed(db.ICplxTrans.from_s(trans)).enlarged(500, 500)
            for number in cell_layers(layout, cell.cell_index(), memo):
                changed[number] += count
                reasons[number].add(f"instances of {name}")
                windows[number].insert(box)

    # Cells of the same name with other content
    names_before = {cell.name: cell for cell in before.each_cell() if cell.cell_index() != before_top.cell_index()}
    names_after = {cell.name: cell for cell in after.each_cell() if cell.cell_index() != after_top.cell_index()}
    for name in sorted(set(names_before) & set(names_after)):
        if cell_digest(before, names_before[name]) != cell_digest(after, names_after[name]):
            for number in cell_layers(after, names_after[name].cell_index(), memo_after):
                changed[number] += 1
                reasons[number].add(f"cell {name} differs")
                windows[number].insert(after_top.bbox())

    # Merged shapes inside the places found, every datatype apart
    for number in list(changed):
        area = windows[number].merged()
        datatypes = set()
        for layout in (before, after):
            datatypes |= {layout.get_info(i).datatype for i in layout.layer_indexes() if layout.get_info(i).layer == number}
        differing = 0
        for datatype in sorted(datatypes):
            regions = []
            for layout, top in ((before, before_top), (after, after_top)):
                index = layout.find_layer(number, datatype)
                region = db.Region()
                if index is not None:
                    for box in area.each():
                        region.insert(db.Region(top.begin_shapes_rec_touching(index, box.bbox())) & db.Region(box))
                regions.append(region.merged())
            differing += (regions[0] ^ regions[1]).count()
        if differing == 0:
            reasons[number] = {"no merged shape differs"}
            changed[number] = 0
        else:
            changed[number] = differing

    numbers = set()
    for layout in (before, after):
        numbers |= {layout.get_info(index).layer for index in layout.layer_indexes()}
    allowed = set(args.may_change)
    lines = [f"# Written by eco2/masks.py from {args.before} and {args.after}",
             f"{'mask':<12} {'layer':>5} {'changed':>8}  what (changed: differing merged polygons)"]
    outside = []
    for number in sorted(numbers):
        name = layer_name(number)
        if changed[number]:
            lines.append(f"{name:<12} {number:>5} {changed[number]:>8}  {', '.join(sorted(reasons[number]))[:100]}")
            if name not in allowed:
                outside.append(name)
        else:
            lines.append(f"{name:<12} {number:>5} {0:>8}  unchanged{' (' + ', '.join(reasons[number]) + ')' if number in reasons else ''}")
    masks = [layer_name(n) for n in sorted(numbers) if changed[n]]
    lines.append("")
    lines.append(f"Masks changed: {len(masks)} ({', '.join(masks) if masks else 'none'})")
    if outside:
        lines.append(f"Outside those that may change: {', '.join(outside)}")
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[-2:]))
    if outside:
        sys.exit(1)


if __name__ == "__main__":
    main()
