#!/usr/bin/env python3
"""Compare the outline and pins of a block's LEF with those of a reference LEF."""

import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# Statements that the comparison leaves aside, at each level of the file
HEADER_SKIP = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_SKIP = {"FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
PIN_SKIP = {"SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}


def numbers(words, count, where):
    if len(words) != count:
        raise LefError(f"{where}: expected {count} numbers, found {len(words)}")
    try:
        return tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise LefError(f"{where}: not a number in {' '.join(words)}")


def shape_of(layer, words, where):
    mask = None
    if words[1] == "MASK":
        mask = words[2]
        words = words[:1] + words[3:]
    if words[0] == "RECT":
        x1, y1, x2, y2 = numbers(words[1:], 4, where)
        return (layer, mask, "RECT", (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if len(words) < 7:
        raise LefError(f"{where}: a polygon needs three points at least")
    return (layer, mask, "POLYGON", numbers(words[1:], len(words) - 1, where))


def read_lef(path):
    try:
        with open(path) as lef:
            lines = lef.read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")

    macros = {}
    macro = pin = None
    state = "header"
    layer = None
    statements = [(number, text.strip()) for number, line in enumerate(lines, 1)
                  for text in line.split("#", 1)[0].split(";") if text.strip()]
    for number, text in statements:
        where = f"{path} line {number}"
        words = text.split()
        keyword = words[0]

        if state == "header":
            if keyword in HEADER_SKIP:
                continue
            if keyword == "UNITS":
                state = "units"
            elif keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "size": None, "origin": (Decimal(0), Decimal(0)), "pins": {}}
                if words[1] in macros:
                    raise LefError(f"{where}: macro {words[1]} appears twice")
                macros[words[1]] = macro
                state = "macro"
            elif text == "END LIBRARY":
                state = "done"
            else:
                raise LefError(f"{where}: cannot read '{text}'")

        elif state == "units":
            if text == "END UNITS":
                state = "header"
            elif keyword not in {"DATABASE", "TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT",
                                 "VOLTAGE", "FREQUENCY"}:
                raise LefError(f"{where}: cannot read '{text}'")

        elif state == "macro":
            if keyword in MACRO_SKIP:
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = numbers([words[1], words[3]], 2, where)
            elif keyword == "ORIGIN":
                macro["origin"] = numbers(words[1:], 2, where)
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise LefError(f"{where}: pin {words[1]} appears twice")
                pin = {"direction": None, "use": None, "shapes": Counter()}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif text == "OBS":
                state = "obs"
            elif words == ["END", macro["name"]]:
                state = "header"
            else:
                raise LefError(f"{where}: cannot read '{text}'")

        elif state == "pin":
            if keyword in PIN_SKIP or keyword.startswith("ANTENNA"):
                continue
            if keyword == "DIRECTION" and len(words) in (2, 3):
                pin["direction"] = " ".join(words[1:])
            elif keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif text == "PORT":
                layer = None
                state = "port"
            elif words == ["END", pin_name]:
                state = "macro"
            else:
                raise LefError(f"{where}: cannot read '{text}'")

        elif state == "port":
            if keyword == "LAYER" and (len(words) == 2 or words[2:3] in (["SPACING"], ["DESIGNRULEWIDTH"])):
                layer = words[1]
            elif keyword == "CLASS" or keyword == "WIDTH":
                continue
            elif keyword in ("RECT", "POLYGON") and len(words) > 1:
                if layer is None:
                    raise LefError(f"{where}: a shape before any LAYER")
                pin["shapes"][shape_of(layer, words, where)] += 1
            elif keyword == "VIA":
                pin["shapes"][("VIA", None, words[-1], numbers(words[1:3], 2, where))] += 1
            elif text == "END":
                state = "pin"
            else:
                raise LefError(f"{where}: cannot read '{text}'")

        elif state == "obs":
            if text == "END":
                state = "macro"
            elif keyword not in ("LAYER", "RECT", "POLYGON", "VIA", "WIDTH"):
                raise LefError(f"{where}: cannot read '{text}'")

        else:
            raise LefError(f"{where}: text after END LIBRARY")

    if state not in ("header", "done"):
        raise LefError(f"{path}: ends inside a {state} section")
    if len(macros) != 1:
        raise LefError(f"{path}: holds {len(macros)} macros, one is expected")
    macro = next(iter(macros.values()))
    if macro["size"] is None:
        raise LefError(f"{path}: macro {macro['name']} has no SIZE")
    if not macro["pins"]:
        raise LefError(f"{path}: macro {macro['name']} has no pins")
    for name, pin in macro["pins"].items():
        if not pin["shapes"]:
            raise LefError(f"{path}: pin {name} has no port shape")
    return macro


def decimal_text(values):
    return " ".join(f"{value.normalize():f}" for value in values)


def show(shape):
    layer, mask, kind, values = shape
    if layer == "VIA":
        return f"via {kind} at ({decimal_text(values)})"
    mask_text = f" mask {mask}" if mask else ""
    return f"{layer}{mask_text} {kind.lower()} ({decimal_text(values)})"


def compare(reference, block, reference_path, block_path):
    differences = []
    for field in ("name", "size", "origin"):
        if reference[field] != block[field]:
            differences.append(f"macro {field}: {show_value(reference[field])} in {reference_path}, "
                               f"{show_value(block[field])} in {block_path}")

    for name in sorted(set(reference["pins"]) | set(block["pins"])):
        if name not in block["pins"]:
            differences.append(f"pin {name}: in {reference_path} only")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name}: in {block_path} only")
            continue
        old, new = reference["pins"][name], block["pins"][name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"pin {name}: {field} {old[field]} in {reference_path}, "
                                   f"{new[field]} in {block_path}")
        gone = sorted((old["shapes"] - new["shapes"]).elements(), key=repr)
        added = sorted((new["shapes"] - old["shapes"]).elements(), key=repr)
        # A shape that changed place is given on one line when both sides hold the same count.
        if len(gone) == len(added):
            for before, after in zip(gone, added):
                differences.append(f"pin {name}: {show(before)} in {reference_path} "
                                   f"is {show(after)} in {block_path}")
        else:
            differences += [f"pin {name}: {show(shape)} in {reference_path} only" for shape in gone]
            differences += [f"pin {name}: {show(shape)} in {block_path} only" for shape in added]
    return differences


def show_value(value):
    return decimal_text(value) if isinstance(value, tuple) else str(value)


def count_text(macro):
    shapes = sum(sum(pin["shapes"].values()) for pin in macro["pins"].values())
    return f"{len(macro['pins'])} pins and {shapes} shapes"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py REFERENCE.lef BLOCK.lef")
    reference_path, block_path = sys.argv[1:]
    try:
        reference = read_lef(reference_path)
        block = read_lef(block_path)
    except LefError as error:
        print(f"lef-pins: {error}")
        return 1

    differences = compare(reference, block, reference_path, block_path)
    for line in differences:
        print(f"lef-pins: {line}")
    counts = [count_text(macro) for macro in (block, reference)]
    plural = "" if len(differences) == 1 else "s"
    width, height = (f"{value.normalize():f}" for value in block["size"])
    print(f"lef-pins: {block['name']}, {width} by {height} um, {counts[0]} in {block_path} against "
          f"{counts[1]} in {reference_path}: {len(differences)} difference{plural}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
