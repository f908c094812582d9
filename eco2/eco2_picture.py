"""Picture of release 1.5's fix region: the spares that the fix uses, the other spares, and the
wires of every net that the fix routed, by layer.

Usage: eco2_picture.py FINAL.def ROUTE.list FIX_MAP.csv OUT.png
"""

import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))
from placement_picture import box_of, place_text, read_def, read_lef  # noqa: E402

COLOURS = {"start": "#d0d0d0", "spare": "#f4b6b6", "used": "#d62728", "Metal2": "#2ca02c", "Metal3": "#1f77b4",
           "Metal4": "#9467bd", "ink": "#303030"}
WIDTH_PX = 1400
MARGIN_UM = 30


def routed_segments(def_path, names):
    """Wire segments of the named nets: (layer, x0, y0, x1, y1) in DEF units."""
    text = open(def_path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    segments = []
    for statement in section.split(";\n"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        if name not in names:
            continue
        layer = None
        point = None
        for token in re.findall(r"(?:ROUTED|NEW) \w+|\( [-\d*]+ [-\d*]+(?: [-\d]+)? \)", statement):
            if token.startswith(("ROUTED", "NEW")):
                layer = token.split()[1]
                point = None
                continue
            words = token.strip("()").split()
            x = point[0] if words[0] == "*" else int(words[0])
            y = point[1] if words[1] == "*" else int(words[1])
            if point is not None and (x, y) != point:
                segments.append((layer, point[0], point[1], x, y))
            point = (x, y)
    return segments


def main():
    def_path, list_path, map_path, png_path = sys.argv[1:5]
    sizes, _pin_sides = read_lef(os.environ["FLOW_LEFS"].split())
    final = read_def(def_path)
    routed = {line.split()[1] for line in open(list_path) if line.startswith("route ")}
    rows = [row for row in csv.reader(open(map_path)) if row and not row[0].startswith("#")]
    used = {dict(zip(rows[0], row))["spare"] for row in rows[1:]}
    for name in used:
        if name not in final["cells"]:
            sys.exit(f"eco2_picture: {name} is not in {def_path}")

    layout = db.Layout()
    layout.dbu = 1.0 / final["dbu"]
    top = layout.create_cell("fix")
    layers = {key: layout.layer(db.LayerInfo(index, 0)) for index, key in enumerate(COLOURS)}

    # The window holds every used spare and every wire of the routed nets
    segments = routed_segments(def_path, routed)
    if not segments:
        sys.exit(f"eco2_picture: no wire of the routed nets in {def_path}")
    window = db.Box()
    for name in used:
        window += box_of(final, sizes, name)
    for _, x0, y0, x1, y1 in segments:
        window += db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    margin = round(MARGIN_UM * final["dbu"])
    window = window.enlarged(margin, margin)
    px = window.width() / WIDTH_PX

    for name in final["cells"]:
        if name.startswith("FILLER"):
            continue
        box = box_of(final, sizes, name)
        if not box.overlaps(window):
            continue
        kind = "used" if name in used else "spare" if name.startswith("spare_") else "start"
        top.shapes(layers[kind]).insert(box & window)

    width = max(1, round(1.6 * px))
    for layer, x0, y0, x1, y1 in segments:
        if layer in layers:
            path = db.Path([db.Point(x0, y0), db.Point(x1, y1)], width)
            top.shapes(layers[layer]).insert(path)

    # Frame and legend
    line = round(px)
    for edge in (db.Box(window.left, window.bottom - line, window.right, window.bottom),
                 db.Box(window.left, window.top, window.right, window.top + line),
                 db.Box(window.left - line, window.bottom, window.left, window.top),
                 db.Box(window.right, window.bottom, window.right + line, window.top)):
        top.shapes(layers["ink"]).insert(edge)
    swatch = round(10 * px)
    y = window.bottom - 24 * px
    x = window.left
    labels = (("used", f"spares the fix uses ({len(used)})"), ("spare", "other spares"), ("start", "release 1.4 cells"),
              ("Metal2", "Metal2"), ("Metal3", "Metal3"), ("Metal4", "Metal4"))
    for kind, label in labels:
        top.shapes(layers[kind]).insert(db.Box(round(x), round(y - swatch / 2), round(x + swatch), round(y + swatch / 2)))
        place_text(top.shapes(layers["ink"]), label, x + swatch + 6 * px, y)
        x += 230 * px

    view = lay.LayoutView()
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                          ("cell-box-visible", "false"), ("text-visible", "true"), ("text-font", "0")):
        view.set_config(option, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for key in ("start", "spare", "used", "Metal2", "Metal3", "Metal4", "ink"):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[key]).layer}/0@1"
        props.dither_pattern = 0
        props.fill_color = int(COLOURS[key][1:], 16)
        props.frame_color = int(COLOURS[key][1:], 16)
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    bottom = window.bottom - 42 * px
    height = round((window.top - bottom) / px) + 4
    target = db.DBox(window.left - 2 * px, bottom, window.right + 2 * px, window.top + 2 * px) * layout.dbu
    view.save_image_with_options(png_path, WIDTH_PX + 4, height, 1, 3, 1.0 / 3, target, False)
    print(f"eco2_picture: {len(used)} spares, {len(segments)} wire segments, window "
          f"{window.width() / final['dbu']:.0f} x {window.height() / final['dbu']:.0f} um")


if __name__ == "__main__":
    main()
