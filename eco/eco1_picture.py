"""Picture of the cells that release 1.1 added to release 1.0's layout, in the region of the patch
logic. Repair buffers elsewhere in the block are counted but lie outside the picture.

Usage: eco1_picture.py START.def FINAL.def OUT.png
"""

import os
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from placement_picture import box_of, classify, place_text, read_def, read_lef  # noqa: E402

COLOURS = {"start": "#d0d0d0", "macro": "#f2f2f2", "logic": "#d62728", "repair": "#1f77b4",
           "copy": "#2ca02c", "ink": "#303030"}
TITLES = {"logic": "patch logic", "copy": "copied gates", "repair": "repair buffers and diodes",
          "start": "release 1.0 cells"}
WIDTH_PX = 1100
MARGIN_UM = 40


def kind_of(name):
    if "_copy" in name:
        return "copy"
    if name.startswith("eco1_"):
        return "logic"
    return "repair"


def main():
    start_path, final_path, png_path = sys.argv[1:4]
    sizes, pin_sides = read_lef(os.environ["FLOW_LEFS"].split())
    start = read_def(start_path)
    final = read_def(final_path)
    colour = classify(final, sizes, pin_sides)
    added = [name for name in final["cells"] if name not in start["cells"] and not name.startswith("FILLER")]

    layout = db.Layout()
    layout.dbu = 1.0 / final["dbu"]
    top = layout.create_cell("eco1")
    layers = {key: layout.layer(db.LayerInfo(index, 0)) for index, key in enumerate(COLOURS)}

    region = db.Box()
    count = Counter()
    for name in added:
        kind = kind_of(name)
        if kind != "repair":
            region += box_of(final, sizes, name)
        count[kind] += 1
    margin = round(MARGIN_UM * final["dbu"])
    region = region.enlarged(margin, margin)

    # Every shape is cut at the region's edge, so that nothing is drawn under the legend
    for name in added:
        box = box_of(final, sizes, name)
        if box.overlaps(region):
            top.shapes(layers[kind_of(name)]).insert(box & region)
    for name, key in colour.items():
        if name in added or name.startswith("FILLER"):
            continue
        box = box_of(final, sizes, name)
        if box.overlaps(region):
            top.shapes(layers["macro" if key == "macro" else "start"]).insert(box & region)
    for kind, number in sorted(count.items()):
        print(f"{TITLES[kind]:28s} {number:5d}")

    # Frame round the region, and the legend under it, clear of the layout
    px = region.width() / WIDTH_PX
    line = round(px)
    for edge in (db.Box(region.left, region.bottom - line, region.right, region.bottom),
                 db.Box(region.left, region.top, region.right, region.top + line),
                 db.Box(region.left - line, region.bottom, region.left, region.top),
                 db.Box(region.right, region.bottom, region.right + line, region.top)):
        top.shapes(layers["ink"]).insert(edge)
    swatch = round(10 * px)
    y = region.bottom - 24 * px
    x = region.left
    for kind in ("logic", "copy", "repair", "start"):
        top.shapes(layers[kind]).insert(db.Box(round(x), round(y - swatch / 2), round(x + swatch), round(y + swatch / 2)))
        label = TITLES[kind] if kind == "start" else f"{TITLES[kind]} ({count[kind]})"
        place_text(top.shapes(layers["ink"]), label, x + swatch + 6 * px, y)
        x += 275 * px

    view = lay.LayoutView()
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                          ("cell-box-visible", "false"), ("text-visible", "true"), ("text-font", "0")):
        view.set_config(option, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for key in ("start", "macro", "repair", "copy", "logic", "ink"):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[key]).layer}/0@1"
        props.dither_pattern = 0
        props.fill_color = int(COLOURS[key][1:], 16)
        props.frame_color = int(COLOURS[key][1:], 16)
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    bottom = region.bottom - 42 * px
    width = WIDTH_PX + 4
    height = round((region.top - bottom) / px) + 4
    target = db.DBox(region.left - 2 * px, bottom, region.right + 2 * px, region.top + 2 * px) * layout.dbu
    view.save_image_with_options(png_path, width, height, 1, 3, 1.0 / 3, target, False)
    print(f"wrote {png_path}, {width} x {height} pixels, region {region.width() / final['dbu']:.0f} x "
          f"{region.height() / final['dbu']:.0f} um")


if __name__ == "__main__":
    main()
