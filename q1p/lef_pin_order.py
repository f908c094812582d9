#!/usr/bin/env python3
"""Hold a block's LEF pins to a reference LEF's edges, layers and order, core_clk and core_rst_n at the middle of north."""

import os
import sys
from decimal import Decimal

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "grade"))
from lef_pins import LefError, read_lef  # noqa: E402

PIN_PITCH = Decimal("2.4")
MIDDLE_PINS = ("core_rst_n", "core_clk")
INTERFACES = ("ecc", "cmd", "cpl", "phy", "apb", "scan", "core")


def interface_of(name):
    prefix = name.split("_", 1)[0]
    return prefix if prefix in INTERFACES else name


def place_of(macro, name):
    """Edge, layers and position along the edge of a signal pin, from its rectangles."""
    width, height = macro["size"]
    shapes = [shape for shape in macro["pins"][name]["shapes"] if shape[2] == "RECT"]
    if not shapes:
        raise LefError(f"pin {name} has no rectangle")
    edges, layers, centres = set(), set(), []
    for layer, _, _, (x1, y1, x2, y2) in shapes:
        layers.add(layer)
        if y2 == height:
            edges.add("north")
        elif y1 == 0:
            edges.add("south")
        elif x1 == 0:
            edges.add("west")
        elif x2 == width:
            edges.add("east")
        else:
            edges.add("inside")
        centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
    edge = edges.pop() if len(edges) == 1 else "/".join(sorted(edges))
    x = sum(centre[0] for centre in centres) / len(centres)
    y = sum(centre[1] for centre in centres) / len(centres)
    along = x if edge in ("north", "south") else y
    return edge, "/".join(sorted(layers)), along, x


def signal_pins(macro):
    return [name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")]


def edge_orders(macro, places):
    """Signal pins of each edge from west to east or south to north, core_clk and core_rst_n taken out."""
    orders = {}
    for name in signal_pins(macro):
        edge, _, along, _ = places[name]
        if name not in MIDDLE_PINS:
            orders.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in orders.items()}


def runs(names):
    sequence = []
    for name in names:
        interface = interface_of(name)
        if not sequence or sequence[-1] != interface:
            sequence.append(interface)
    return sequence


def compare(reference, block, reference_path, block_path):
    faults = []
    reference_signals, block_signals = set(signal_pins(reference)), set(signal_pins(block))
    for name in sorted(reference_signals - block_signals):
        faults.append(f"pin {name}: in {reference_path} only")
    for name in sorted(block_signals - reference_signals):
        faults.append(f"pin {name}: in {block_path} only")
    common = reference_signals & block_signals

    reference_places = {name: place_of(reference, name) for name in signal_pins(reference)}
    block_places = {name: place_of(block, name) for name in signal_pins(block)}
    for name in sorted(common):
        old, new = reference["pins"][name], block["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                faults.append(f"pin {name}: {field} {old[field]} in {reference_path}, {new[field]} in {block_path}")
        old_edge, old_layer = reference_places[name][:2]
        new_edge, new_layer = block_places[name][:2]
        if new_edge == "south":
            faults.append(f"pin {name}: on the south edge")
        if (old_edge, old_layer) != (new_edge, new_layer):
            faults.append(f"pin {name}: {old_edge} edge on {old_layer} in {reference_path}, "
                          f"{new_edge} edge on {new_layer} in {block_path}")

    # Supply pins keep their layer, since the straps are re-spaced
    for name in sorted(set(reference["pins"]) - reference_signals):
        if name in block["pins"]:
            old_layers = {shape[0] for shape in reference["pins"][name]["shapes"]}
            new_layers = {shape[0] for shape in block["pins"][name]["shapes"]}
            if old_layers != new_layers:
                faults.append(f"pin {name}: on {'/'.join(sorted(old_layers))} in {reference_path}, "
                              f"{'/'.join(sorted(new_layers))} in {block_path}")
        else:
            faults.append(f"pin {name}: in {reference_path} only")

    # Order along each edge
    reference_orders = edge_orders(reference, reference_places)
    block_orders = edge_orders(block, block_places)
    for edge in sorted(set(reference_orders) | set(block_orders)):
        old = [name for name in reference_orders.get(edge, []) if name in common]
        new = [name for name in block_orders.get(edge, []) if name in common]
        if old == new:
            print(f"lef-pin-order: {edge} edge, {len(new)} pins in the reference's order, "
                  f"interfaces {' '.join(runs(new))}")
            continue
        if runs(old) != runs(new):
            faults.append(f"{edge} edge: interfaces {' '.join(runs(new))} in {block_path}, "
                          f"{' '.join(runs(old))} in {reference_path}")
        first = next((index for index, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        faults.append(f"{edge} edge: place {first + 1} from the start holds "
                      f"{new[first] if first < len(new) else 'nothing'} in {block_path}, "
                      f"{old[first] if first < len(old) else 'nothing'} in {reference_path}")

    # core_clk in the slot nearest the middle of the north edge, core_rst_n in the next
    middle = block["size"][0] / 2
    if all(name in block_places for name in MIDDLE_PINS):
        clock_edge, _, _, clock_x = block_places["core_clk"]
        reset_edge, _, _, reset_x = block_places["core_rst_n"]
        middle_faults = []
        if clock_edge != "north" or abs(clock_x - middle) > PIN_PITCH:
            middle_faults.append(f"pin core_clk: {clock_edge} edge at x {clock_x.normalize():f}, "
                                 f"not within {PIN_PITCH} um of the middle of north ({middle.normalize():f})")
        if reset_edge != "north" or abs(reset_x - clock_x) > PIN_PITCH:
            middle_faults.append(f"pin core_rst_n: {reset_edge} edge at x {reset_x.normalize():f}, "
                                 f"not in the slot next to core_clk ({clock_x.normalize():f})")
        faults += middle_faults
        if not middle_faults:
            print(f"lef-pin-order: core_clk at x {clock_x.normalize():f} and core_rst_n at x "
                  f"{reset_x.normalize():f}, the middle of the north edge at {middle.normalize():f}")
    else:
        faults.append("pin core_clk or core_rst_n is missing")
    return faults


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pin_order.py REFERENCE.lef BLOCK.lef")
    reference_path, block_path = sys.argv[1:]
    try:
        reference = read_lef(reference_path)
        block = read_lef(block_path)
        faults = compare(reference, block, reference_path, block_path)
    except LefError as error:
        print(f"lef-pin-order: {error}")
        return 1

    for line in faults:
        print(f"lef-pin-order: {line}")
    width, height = (f"{value.normalize():f}" for value in block["size"])
    old_width, old_height = (f"{value.normalize():f}" for value in reference["size"])
    plural = "" if len(faults) == 1 else "s"
    print(f"lef-pin-order: {block['name']}, {width} by {height} um in {block_path}, {old_width} by {old_height} um "
          f"in {reference_path}, {len(signal_pins(block))} signal pins: {len(faults)} fault{plural}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
