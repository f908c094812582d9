#!/usr/bin/env python3
"""Copy of a block's LEF with one pin's shapes moved by one track of their layer and another pin renamed."""

import sys


def tracks(tech_path):
    pitch, direction = {}, {}
    layer = None
    with open(tech_path) as tech:
        for line in tech:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
            elif layer and words[:1] == ["PITCH"]:
                pitch[layer] = float(words[1])
            elif layer and words[:1] == ["DIRECTION"]:
                direction[layer] = words[1]
    return pitch, direction


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: lef_pin_moved.py BLOCK.lef TECH.lef MOVED_PIN RENAMED_PIN NEW_NAME OUT.lef")
    lef_path, tech_path, moved, renamed, new_name, out_path = sys.argv[1:]
    pitch, direction = tracks(tech_path)

    with open(lef_path) as lef:
        lines = lef.read().splitlines()
    pin = layer = None
    shifted = renames = 0
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["PIN"], ["END"]) and words[1:] == [renamed]:
            lines[index] = line.replace(renamed, new_name)
            renames += 1
        if words[:1] == ["PIN"] and len(words) == 2:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin == moved and words[:1] == ["RECT"]:
            # A pin on a horizontal layer steps along y, one on a vertical layer along x.
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            step = pitch[layer]
            if direction[layer] == "HORIZONTAL":
                y1, y2 = y1 + step, y2 + step
            else:
                x1, x2 = x1 + step, x2 + step
            lines[index] = f"        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"
            shifted += 1

    if shifted == 0 or renames != 2:
        sys.exit(f"lef_pin_moved.py: {moved} has no shapes or {renamed} is not a pin of {lef_path}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"lef_pin_moved.py: {shifted} shape(s) of {moved} moved by one track, {renamed} renamed {new_name}")


if __name__ == "__main__":
    main()
