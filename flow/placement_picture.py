"""Placement picture of nce_top, with the cells coloured by RTL unit, the SRAMs and the port sides."""

import os
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Units of nce_top, in legend order. The synchronizers at the top level
# (u_*_sync) are a few flops and are drawn neutral.
UNITS = {
    "u_phy_if": "#1f77b4",
    "u_cmd_fifo": "#17becf",
    "u_rsp_fifo": "#aec7e8",
    "u_rd_stage": "#2ca02c",
    "u_pg_stage": "#98df8a",
    "u_seq": "#ff7f0e",
    "u_sched": "#d62728",
    "u_die_ctx": "#f7b6d2",
    "u_desc_queue": "#9467bd",
    "u_cmd_in": "#7b4173",
    "u_cpl": "#bcbd22",
    "u_apb_bridge": "#8c564b",
    "u_regs": "#c49c94",
}
NEUTRAL = "#c7c7c7"
MACRO_FILL = "#f2f2f2"
INK = "#303030"

# SRAM roles by instance
MACRO_ROLES = {
    "u_pg_stage.u_macro_lo": ("program staging", "bits 31:0"),
    "u_pg_stage.u_macro_hi": ("program staging", "bits 63:32"),
    "u_rd_stage.u_macro_lo": ("read staging", "bits 31:0"),
    "u_rd_stage.u_macro_hi": ("read staging", "bits 63:32"),
    "u_desc_queue.u_ram_low": ("descriptor queue", "bits 31:0"),
    "u_desc_queue.u_ram_high": ("descriptor queue", "bits 63:32"),
}

# Port groups by name prefix
PORT_GROUPS = {
    "phy": "PHY",
    "ecc": "ECC",
    "cmd": "command, completion",
    "cpl": "command, completion",
    "apb": "APB",
    "scan": "scan",
    "test": "scan",
}

# Pins left out of the unit tracing: clocks and scan, which cross every unit
SKIP_PINS = {"CLK", "GCLK", "SCD", "SCE"}
MAX_NET_PINS = 24

# Picture size in pixels
STRIP_PX = 910
MARGIN_PX = {"west": 44, "east": 44, "north": 30, "south": 12}
LEGEND_PX = 200


def read_lef(paths):
    sizes = {}
    pin_sides = {}
    for path in paths:
        macro = None
        macro_class = None
        in_pin = False
        signal = True
        boxes = []
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, macro_class, boxes = words[1], None, []
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and macro_class is None:
                    macro_class = words[1]
                elif words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    in_pin, signal = True, True
                elif in_pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    signal = False
                elif in_pin and signal and words[0] == "RECT" and macro_class == "BLOCK":
                    x1, y1, x2, y2 = map(float, words[1:5])
                    boxes.append(((x1 + x2) / 2, (y1 + y2) / 2))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if macro_class == "BLOCK" and boxes:
                        pin_sides[macro] = nearest_edge(boxes, sizes[macro])
                    macro = None
                elif words[0] == "END" and in_pin:
                    in_pin = False
    return sizes, pin_sides


def nearest_edge(points, size):
    width, height = size
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    distances = {"south": y, "north": height - y, "west": x, "east": width - x}
    return min(distances, key=distances.get)


def read_def(path):
    design = {"cells": {}, "pins": [], "nets": []}
    section = None
    net = None
    entry = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                design["dbu"] = int(words[3])
            elif head == "DIEAREA":
                design["die"] = tuple(int(words[i]) for i in (2, 3, 6, 7))
            elif head in ("COMPONENTS", "PINS", "NETS"):
                section = head
            elif head == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    parts = entry.split()
                    name, master = parts[1], parts[2]
                    for i, word in enumerate(parts):
                        if word in ("PLACED", "FIXED"):
                            x, y, orient = int(parts[i + 2]), int(parts[i + 3]), parts[i + 5]
                            design["cells"][name] = (master, x, y, orient)
                    entry = ""
            elif section == "PINS":
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    parts = entry.split()
                    if "POWER" not in parts and "GROUND" not in parts:
                        for i, word in enumerate(parts):
                            if word in ("PLACED", "FIXED"):
                                design["pins"].append((parts[1], int(parts[i + 2]), int(parts[i + 3])))
                    entry = ""
            elif section == "NETS":
                # Connections come first, routing after the first "+"
                if head == "-":
                    net = []
                    design["nets"].append(net)
                    words = words[2:]
                if net is None:
                    continue
                for i, word in enumerate(words):
                    if word == "+" or word == ";":
                        net = None
                        break
                    if word == "(" and words[i + 1] != "PIN":
                        net.append((words[i + 1], words[i + 2]))
    return design


def classify(design, sizes, blocks):
    """Unit of each synthesized cell, by its name or by the cells it connects to"""
    label = {}
    for name in design["cells"]:
        prefix = name.split(".", 1)[0]
        if prefix.startswith("u_") and "." in name:
            label[name] = prefix if prefix in UNITS else "neutral"

    # Spread the names over the netlist, one ring of neighbours at a time
    neighbours = defaultdict(list)
    for net in design["nets"]:
        ends = [cell for cell, pin in net if pin not in SKIP_PINS and cell in design["cells"]]
        if 2 <= len(ends) <= MAX_NET_PINS:
            for cell in ends:
                neighbours[cell].extend(other for other in ends if other != cell)
    named = len(label)
    frontier = set(label)
    rings = 0
    while frontier:
        votes = defaultdict(Counter)
        for cell in frontier:
            for other in neighbours[cell]:
                if other not in label:
                    votes[other][label[cell]] += 1
        # A tie goes to the later unit name, so that every run draws the same picture
        for cell, count in votes.items():
            label[cell] = max(count.items(), key=lambda item: (item[1], item[0]))[0]
        frontier = set(votes)
        rings += 1 if votes else 0
    print(f"{named} cells named after a unit, {len(label) - named} more reached in {rings} rings")

    # Cells that the layout added keep the neutral colour, fill is left out
    synthesized = re.compile(r"^(u_\w+\..*|_\d+_)$")
    colour = {}
    for name, (master, _, _, _) in design["cells"].items():
        if master in blocks or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        added = not synthesized.match(name) or master.startswith(("sg13g2_tie", "sg13g2_antenna"))
        colour[name] = "neutral" if added else label.get(name, "neutral")
    return colour


def box_of(design, sizes, name):
    master, x, y, orient = design["cells"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = design["dbu"]
    return db.Box(x, y, x + round(width * scale), y + round(height * scale))


def place_text(shapes, string, x, y, align="left"):
    text = db.Text(string, db.Trans(round(x), round(y)))
    text.halign = {"left": 0, "centre": 1, "right": 2}[align]
    text.valign = 1
    shapes.insert(text)


def pin_edge(side, orient):
    if orient in ("FS", "S"):
        side = {"south": "north", "north": "south"}.get(side, side)
    if orient in ("FN", "S"):
        side = {"east": "west", "west": "east"}.get(side, side)
    return side


def edge_mark(box, side, px):
    """A bar along the pin edge and arrows out of it"""
    thick = round(3 * px)
    size = round(4 * px)
    if side == "north":
        bar = db.Box(box.left, box.top - thick, box.right, box.top)
        base, tip = box.top, box.top + size
    else:
        bar = db.Box(box.left, box.bottom, box.right, box.bottom + thick)
        base, tip = box.bottom, box.bottom - size
    arrows = []
    for step in range(1, 8):
        x = box.left + box.width() * step // 8
        arrows.append(db.Polygon([db.Point(x - size, base), db.Point(x + size, base), db.Point(x, tip)]))
    return [bar] + arrows


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    sizes, pin_sides = read_lef(os.environ["FLOW_LEFS"].split())
    design = read_def(def_path)
    colour = classify(design, sizes, pin_sides)

    layout = db.Layout()
    layout.dbu = 1.0 / design["dbu"]
    top = layout.create_cell("placement")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(db.LayerInfo(len(layers), 0))
        return top.shapes(layers[key])

    x0, y0, x1, y1 = design["die"]
    die = db.Box(x0, y0, x1, y1)
    px = die.width() / STRIP_PX
    shapes("die").insert(die)

    # Cells
    count = Counter()
    for name, key in colour.items():
        shapes(key).insert(box_of(design, sizes, name))
        count[key] += 1
    for key, number in sorted(count.items()):
        print(f"{key:14s} {number:6d} cells")

    # SRAMs, outlined, with the pin edge marked
    for name, (master, _, _, orient) in design["cells"].items():
        if master not in pin_sides:
            continue
        box = box_of(design, sizes, name)
        shapes("macro").insert(box)
        side = pin_edge(pin_sides[master], orient)
        if side not in ("north", "south"):
            raise SystemExit(f"{name}: pins on the {side} edge are not drawn")
        for shape in edge_mark(box, side, px):
            shapes("ink").insert(shape)
        role, bits = MACRO_ROLES.get(".".join(name.split(".")[:2]), (name, master))
        place_text(shapes("ink"), role, box.center().x, box.center().y + 7 * px, "centre")
        place_text(shapes("ink"), bits, box.center().x, box.center().y - 7 * px, "centre")

    # Ports, a bar per interface outside the die edge
    bars = defaultdict(list)
    for name, x, y in design["pins"]:
        group = PORT_GROUPS.get(re.split(r"[_\[]", name)[0], "")
        if not group:
            continue
        distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        bars[(group, min(distances, key=distances.get))].append((x, y))
    gap = round(4 * px)
    thick = round(4 * px)
    labels = defaultdict(list)
    for (group, side), points in bars.items():
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        bar = {
            "north": db.Box(min(xs), y1 + gap, max(xs), y1 + gap + thick),
            "south": db.Box(min(xs), y0 - gap - thick, max(xs), y0 - gap),
            "west": db.Box(x0 - gap - thick, min(ys), x0 - gap, max(ys)),
            "east": db.Box(x1 + gap, min(ys), x1 + gap + thick, max(ys)),
        }[side]
        if side in ("north", "south"):
            bar = bar.enlarged(round(-px), 0)
        else:
            bar = bar.enlarged(0, round(-px))
        shapes("ink").insert(bar)
        labels[(group, side)].append(bar)
    for (group, side), group_bars in labels.items():
        span = db.Box()
        for bar in group_bars:
            span += bar
        if side == "north":
            place_text(shapes("ink"), group, span.left, span.top + 8 * px)
        elif side == "west":
            place_text(shapes("ink"), group, span.left - 5 * px, span.center().y, "right")
        elif side == "east":
            place_text(shapes("ink"), group, span.right + 5 * px, span.center().y, "left")
        else:
            place_text(shapes("ink"), group, span.center().x, span.bottom - 8 * px, "centre")

    # Legend
    entries = [(unit, unit) for unit in UNITS] + [("neutral", "clock tree and repair")]
    row = die.height() / (len(entries) + 1)
    swatch = round(9 * px)
    left = x1 + (MARGIN_PX["east"] + 8) * px
    for index, (key, title) in enumerate(entries):
        y = y1 - row * (index + 0.5)
        box = db.Box(round(left), round(y - swatch / 2), round(left + swatch), round(y + swatch / 2))
        shapes(key).insert(box)
        place_text(shapes("ink"), title, left + swatch + 6 * px, y)
    y = y1 - row * (len(entries) + 0.5)
    marker = db.Box(round(left), round(y - swatch / 2), round(left + 2.5 * swatch), round(y + swatch / 2))
    shapes("macro").insert(marker)
    shapes("ink").insert(edge_mark(marker, "north", px)[0])
    place_text(shapes("ink"), "SRAM pin edge", left + 2.5 * swatch + 6 * px, y)

    # Layer colours, drawn in this order
    view = lay.LayoutView()
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                          ("cell-box-visible", "false"), ("text-visible", "true"), ("text-font", "0")):
        view.set_config(option, value)
    view.show_layout(layout, False)
    view.max_hier()
    colours = {"die": "#ffffff"}
    colours.update(UNITS)
    colours.update({"neutral": NEUTRAL, "macro": MACRO_FILL, "ink": INK})
    frames = {"die": "#909090", "macro": INK}
    view.clear_layers()
    for key, fill in colours.items():
        if key not in layers:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layers[key]).layer}/0@1"
        props.dither_pattern = 0
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frames.get(key, fill)[1:], 16)
        props.width = 1
        view.insert_layer(view.end_layers(), props)

    # Text and lines at screen size, oversampled three times
    left = x0 - MARGIN_PX["west"] * px
    right = x1 + (MARGIN_PX["east"] + LEGEND_PX) * px
    bottom = y0 - MARGIN_PX["south"] * px
    top_edge = y1 + MARGIN_PX["north"] * px
    width = round((right - left) / px)
    height = round((top_edge - bottom) / px)
    target = db.DBox(left, bottom, right, top_edge) * layout.dbu
    view.save_image_with_options(png_path, width, height, 1, 3, 1.0 / 3, target, False)
    print(f"wrote {png_path}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
