"""Picture of release 1.4: release 1.1's cells, the spare clusters and their numbers.

Usage: spares_picture.py FINAL.def OUT.png
"""

import os
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from placement_picture import box_of, place_text, read_def, read_lef  # noqa: E402

COLOURS = {"start": "#c8c8c8", "macro": "#d6e2ee", "spare": "#d62728", "flop": "#1f77b4", "ink": "#303030"}
WIDTH_PX = 1600
SPARE = re.compile(r"^spare_(\d+)_([a-z]+)\d+$")


def main():
    final_path, png_path = sys.argv[1:3]
    sizes, _pin_sides = read_lef(os.environ["FLOW_LEFS"].split())
    final = read_def(final_path)

    layout = db.Layout()
    layout.dbu = 1.0 / final["dbu"]
    top = layout.create_cell("spares")
    layers = {key: layout.layer(db.LayerInfo(index, 0)) for index, key in enumerate(COLOURS)}

    clusters = defaultdict(db.Box)
    for name in final["cells"]:
        if name.startswith("FILLER"):
            continue
        box = box_of(final, sizes, name)
        match = SPARE.match(name)
        if match:
            kind = "flop" if match.group(2) == "flop" else "spare"
            clusters[int(match.group(1))] += box
        else:
            kind = "macro" if final["cells"][name][0].startswith("RM_") else "start"
        top.shapes(layers[kind]).insert(box)
    die = db.Box(*final["die"])
    px = die.width() / WIDTH_PX

    # Each cluster gets a frame and its number
    line = max(1, round(1.5 * px))
    for number, box in clusters.items():
        frame = box.enlarged(round(3 * px), round(3 * px))
        for edge in (db.Box(frame.left, frame.bottom, frame.right, frame.bottom + line),
                     db.Box(frame.left, frame.top - line, frame.right, frame.top),
                     db.Box(frame.left, frame.bottom, frame.left + line, frame.top),
                     db.Box(frame.right - line, frame.bottom, frame.right, frame.top)):
            top.shapes(layers["spare"]).insert(edge)
        place_text(top.shapes(layers["ink"]), str(number), frame.right + 2 * px, frame.center().y)

    # Frame round the die, and the legend under it
    line = round(px)
    for edge in (db.Box(die.left, die.bottom - line, die.right, die.bottom),
                 db.Box(die.left, die.top, die.right, die.top + line),
                 db.Box(die.left - line, die.bottom, die.left, die.top),
                 db.Box(die.right, die.bottom, die.right + line, die.top)):
        top.shapes(layers["ink"]).insert(edge)
    swatch = round(10 * px)
    y = die.bottom - 24 * px
    x = die.left
    labels = (("spare", f"spare cells, {len(clusters)} clusters"), ("flop", "spare flops"),
              ("start", "release 1.1 cells"), ("macro", "SRAMs"))
    for kind, label in labels:
        top.shapes(layers[kind]).insert(db.Box(round(x), round(y - swatch / 2), round(x + swatch), round(y + swatch / 2)))
        place_text(top.shapes(layers["ink"]), label, x + swatch + 6 * px, y)
        x += 300 * px

    view = lay.LayoutView()
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                          ("cell-box-visible", "false"), ("text-visible", "true"), ("text-font", "0")):
        view.set_config(option, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for key in ("start", "macro", "spare", "flop", "ink"):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[key]).layer}/0@1"
        props.dither_pattern = 0
        props.fill_color = int(COLOURS[key][1:], 16)
        props.frame_color = int(COLOURS[key][1:], 16)
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    bottom = die.bottom - 42 * px
    width = WIDTH_PX + 4
    height = round((die.top - bottom) / px) + 4
    target = db.DBox(die.left - 2 * px, bottom, die.right + 2 * px, die.top + 2 * px) * layout.dbu
    view.save_image_with_options(png_path, width, height, 1, 3, 1.0 / 3, target, False)
    print(f"wrote {png_path}, {width} x {height} pixels, {len(clusters)} clusters")


if __name__ == "__main__":
    main()
