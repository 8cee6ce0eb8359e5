"""Count the different layout windows that several sign-off DRC runs checked.

Each run leaves one GDS for each window that its deck ran on. A window is
known by the box that the layout's shapes fill in it: for each side, the
median over the layers that hold 100 shapes or more. Rails and long wires
that pass the window's edge move only a few layers' boxes.

    $PYTHON_EXE scripts/drc_windows.py build/signoff/demapper build/signoff/drc-seed1 ...
"""
import glob
import os
import sys

import klayout.db as db


def window_key(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        if top.shapes(index).size() >= 100:
            boxes.append(top.dbbox_per_layer(index))
    if not boxes:
        sys.exit(f"fail {path}: no layer with 100 shapes")
    sides = []
    for side in ("left", "bottom", "right", "top"):
        values = sorted(getattr(box, side) for box in boxes)
        sides.append(round(values[len(values) // 2], 1))
    return tuple(sides)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: drc_windows.py RUN_FOLDER...")
    seen = set()
    for folder in sys.argv[1:]:
        paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
        if not paths:
            sys.exit(f"fail {folder}: no window GDS")
        keys = {window_key(path) for path in paths}
        if len(keys) != len(paths):
            sys.exit(f"fail {folder}: {len(paths)} windows give {len(keys)} different boxes")
        print(f"{folder}: {len(keys)} windows, {len(keys - seen)} not seen before")
        seen |= keys
    print(f"{len(seen)} different windows in all")


main()
