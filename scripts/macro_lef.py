#!/usr/bin/env python3
"""Writes the copy of a macro's LEF that the layout flow reads."""

import re
import sys


BAR = 0.024
WIDE_SPACING = 0.072


def fill_gap(layer, x0, x1, low, high):
    """Bars of minimum width across a gap, each space under the wide-metal spacing."""
    gap = high - low
    count = 0
    while (gap - count * BAR) / (count + 1) >= WIDE_SPACING:
        count += 1
    space = (gap - count * BAR) / (count + 1)
    rects = []
    for index in range(count):
        y = low + space * (index + 1) + BAR * index
        rects.append(f"\n    LAYER {layer} ;\n    RECT {x0:.3f} {y:.3f} {x1:.3f} {y + BAR:.3f} ;")
    return rects


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_lef.py KIT_LEF OUTPUT_LEF")
    source, target = sys.argv[1:]
    text = open(source).read()

    obstruction = {}
    block = re.search(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S)
    if not block:
        sys.exit(f"{source}: no obstruction to clip to")
    layer = None
    for line in block.group(1).splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = map(float, words[1:5])
            if layer in obstruction:
                a0, b0, a1, b1 = obstruction[layer]
                x0, y0, x1, y1 = min(a0, x0), min(b0, y0), max(a1, x1), max(b1, y1)
            obstruction[layer] = (x0, y0, x1, y1)

    # The kit's abstract of fakeregfile_128x64 draws its M4 supply rectangles
    # 24 nm from most signal pins, while the technology asks 72 nm beside metal
    # 25 nm wide or more, so no wire reaches those pins cleanly. On the sides
    # that carry signal pins they are clipped to the macro's own M4
    # obstruction, which keeps 76 nm; elsewhere they stay as drawn.
    sides = {}
    pins_on = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", match.group(2)):
            continue
        layer = None
        for line in match.group(2).split("\n"):
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in obstruction:
                x0, y0, x1, y1 = map(float, words[1:5])
                a0, b0, a1, b1 = obstruction[layer]
                pins_on.setdefault(layer, []).append((y0, y1))
                found = sides.setdefault(layer, set())
                found.update(side for side, outside in
                             (("left", x0 < a0), ("bottom", y0 < b0), ("right", x1 > a1), ("top", y1 > b1))
                             if outside)

    clipped = 0

    def clip_pin(match):
        nonlocal clipped
        body = match.group(0)
        if not re.search(r"USE\s+(POWER|GROUND)", body):
            return body
        lines = []
        layer = None
        for line in body.split("\n"):
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and sides.get(layer):
                x0, y0, x1, y1 = map(float, words[1:5])
                a0, b0, a1, b1 = obstruction[layer]
                side = sides[layer]
                box = (max(x0, a0) if "left" in side else x0, max(y0, b0) if "bottom" in side else y0,
                       min(x1, a1) if "right" in side else x1, min(y1, b1) if "top" in side else y1)
                if box != (x0, y0, x1, y1):
                    clipped += 1
                    indent = line[: len(line) - len(line.lstrip())]
                    line = indent + "RECT %.3f %.3f %.3f %.3f ;" % box
            lines.append(line)
        return "\n".join(lines)

    text = re.sub(r"\n  PIN (\S+)\n.*?\n  END \1", clip_pin, text, flags=re.S)

    # The clipped margin would let other wires end inside the macro, where
    # the kit's rectangles stand. Narrow obstruction bars fill it between
    # the pins, so that only a pin's own wire enters, and always on its pin.
    bars = []
    for layer, side in sides.items():
        if side != {"left"}:
            continue
        a0, b0, a1, b1 = obstruction[layer]
        pins = sorted(pins_on[layer])
        edges = [y1 for _, y1 in pins[:-1]]
        for top, (bottom, _) in zip(edges, pins[1:]):
            bars += fill_gap(layer, 0.0, a0, top, bottom)
        bars += fill_gap(layer, 0.0, a0, pins[-1][1], b1)
    text = re.sub(r"(\n  OBS\b.*?)(\n  END\b)", lambda match: match.group(1) + "".join(bars) + match.group(2),
                  text, count=1, flags=re.S)
    with open(target, "w") as out:
        out.write(text)
    print(f"{target}: {clipped} supply rectangles clipped, {len(bars)} obstruction bars added")


if __name__ == "__main__":
    main()
