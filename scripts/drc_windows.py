"""Count the different layout windows that several sign-off DRC runs checked,
and show where the unchecked ones lie.

Each run leaves one GDS for each window that its deck ran on. A window is
known by the box that the layout's shapes fill in it: for each side, the
median over the layers that hold 100 shapes or more. Rails and long wires
that pass the window's edge move only a few layers' boxes.

The windows tile the die in a regular grid, and each clip holds every shape
that touches its window grown by a margin, written whole, plus the nearest
tap cell. The pitch and the margin are fitted to the lower sides of the
boxes. A clip belongs to the one window whose grown outline touches all but
a few of its shapes.

With --nets, the windows that hold any wire or via of the named nets in the
DEF are listed, each as checked or not.

With --def, every window of the grid is put in one class. A window is macro
when more than half of its area lies under CLASS BLOCK macros, logic when any
other cell than filler, decap and tap cells overlaps it, and empty rows
otherwise.

    $PYTHON_EXE scripts/drc_windows.py --def build/pnr/final/demapper.def build/signoff/demapper build/signoff/drc-seed1 ...
"""
import argparse
import glob
import math
import os
import re
import sys
import textwrap

import klayout.db as db

LEF_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]
PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
CLASSES = {"m": "macro", "e": "empty rows", "l": "logic"}

# the nearest tap cell is 32 shapes and can lie outside the window
STRAY_SHAPES = 100


def read_clip(path):
    layout = db.Layout()
    try:
        layout.read(path)
        top = layout.top_cell()
    except RuntimeError as error:
        sys.exit(f"fail {path}: {error}")
    if top is None:
        sys.exit(f"fail {path}: no cell")
    return layout, top


def window_key(path):
    layout, top = read_clip(path)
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
    die = top.dbbox()
    return tuple(sides), (top.name, round(die.left, 3), round(die.bottom, 3), round(die.right, 3), round(die.top, 3))


def fit_axis(edges, low, size):
    # most lower sides share one phase at the true pitch, and as many do at its
    # fractions. The best fit is walked back to the fewest windows that divide
    # it and still fit nearly as well.
    fits = []
    for count in range(1, int(size / 2) + 1):
        pitch = size / count
        phases = sorted((edge - low) % pitch for edge in edges)
        wrapped = phases + [phase + pitch for phase in phases]
        bunch, end = [], 0
        for start in range(len(phases)):
            while wrapped[end] - wrapped[start] <= 0.2:
                end += 1
            if end - start > len(bunch):
                bunch = wrapped[start:end]
        fits.append((len(bunch) / len(edges), count, pitch, bunch[len(bunch) // 2]))
    best = max(fits)
    divisors = [fit for fit in fits if best[1] % fit[1] == 0 and fit[0] >= 0.8 * best[0]]
    share, count, pitch, phase = min(divisors, key=lambda fit: fit[1])
    margin = (pitch - phase) % pitch
    if margin > pitch / 2:
        margin -= pitch
    return share, count, pitch, margin


class Grid:
    def __init__(self, die, keys):
        if len(keys) < 20:
            sys.exit(f"fail: {len(keys)} different boxes are too few to fit the grid")
        self.left, self.bottom = die[1], die[2]
        x_share, self.columns, self.width, self.x_margin = fit_axis([key[0] for key in keys], die[1], die[3] - die[1])
        y_share, self.rows, self.height, self.y_margin = fit_axis([key[1] for key in keys], die[2], die[4] - die[2])
        if min(x_share, y_share) < 0.3:
            sys.exit(f"fail: the boxes fit no grid (at most {x_share:.0%} of left and {y_share:.0%} of bottom sides line up)")

    def window(self, column, row):
        x, y = self.left + column * self.width, self.bottom + row * self.height
        return db.DBox(x, y, x + self.width, y + self.height)

    def cut(self, column, row):
        # a little slack covers the error of the fitted margin
        return self.window(column, row).enlarged(db.DVector(self.x_margin + 0.05, self.y_margin + 0.05))

    def under(self, left, bottom, right, top):
        columns = range(max(0, math.floor((left - self.left) / self.width)),
                        min(self.columns, math.ceil((right - self.left) / self.width)))
        rows = range(max(0, math.floor((bottom - self.bottom) / self.height)),
                     min(self.rows, math.ceil((top - self.bottom) / self.height)))
        return [(column, row) for column in columns for row in rows]

    def all(self):
        return [(column, row) for row in range(self.rows) for column in range(self.columns)]


def stray_shapes(top, cut, limit):
    # a shape in a corner is counted twice, which only makes a wrong window worse
    far = 10 ** 9
    outside = [db.Box(-far, -far, cut.left - 1, far), db.Box(cut.right + 1, -far, far, far),
               db.Box(-far, -far, far, cut.bottom - 1), db.Box(-far, cut.top + 1, far, far)]
    count = 0
    for index in top.layout().layer_indexes():
        for side in outside:
            for shape in top.shapes(index).each_touching(side):
                if not shape.bbox().touches(cut):
                    count += 1
                    if count > limit:
                        return count
    return count


def place(path, key, grid):
    layout, top = read_clip(path)
    guess = grid.under(*key)
    middle = guess[len(guess) // 2] if guess else (-2, -2)
    fits = []
    for column in range(middle[0] - 1, middle[0] + 2):
        for row in range(middle[1] - 1, middle[1] + 2):
            if 0 <= column < grid.columns and 0 <= row < grid.rows:
                cut = grid.cut(column, row).to_itype(layout.dbu)
                if stray_shapes(top, cut, STRAY_SHAPES) <= STRAY_SHAPES:
                    fits.append((column, row))
    if len(fits) != 1:
        found = " ".join(f"({column},{row})" for column, row in fits) or "none"
        sys.exit(f"fail {path}: box {key} fits {len(fits)} windows of the grid ({found})")
    return fits[0]


def read_lefs():
    masters = {}
    for name in LEFS:
        path = os.path.join(LEF_FOLDER, name)
        try:
            with open(path, errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            sys.exit(f"fail {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", match.group(2), re.M)
            if size and kind:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return masters


def read_def(path, masters):
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        sys.exit(f"fail {path}: {error.strerror}")
    design = units = die = None
    cells, ended = [], False
    with handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"] and len(words) > 1:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) > 3:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:1] == ["COMPONENTS"]:
                break
        if None in (design, units, die):
            sys.exit(f"fail {path}: no DESIGN, UNITS or DIEAREA before the components")

        statement = ""
        for line in handle:
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            statement += line
            if ";" not in line:
                continue
            entry = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
            spot = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if not entry or not spot:
                sys.exit(f"fail {path}: cannot read the component {statement.strip()[:100]}")
            name, master = entry.groups()
            if master not in masters:
                sys.exit(f"fail {path}: the master {master} of {name} is in none of the LEFs")
            width, height, kind = masters[master]
            if spot.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(spot.group(1)) / units, int(spot.group(2)) / units
            cells.append((master, kind, (x, y, x + width, y + height)))
            statement = ""

    if not ended:
        sys.exit(f"fail {path}: no complete COMPONENTS section")
    return design, tuple(round(side / units, 3) for side in die), cells


def read_wires(path, names):
    # boxes of the routed segments and vias of the named nets, in um
    wanted, boxes, units, found = set(names), [], None, set()
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            if words[:1] == ["NETS"]:
                break
        statement = ""
        for line in handle:
            if line.startswith("END NETS"):
                break
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            entry = re.match(r"\s*-\s+(\S+)", statement)
            name = entry.group(1).replace("\\", "") if entry else None
            if name in wanted:
                found.add(name)
                for piece in re.split(r"\+\s*ROUTED|\bNEW\b", statement)[1:]:
                    last, points = None, []
                    for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", piece):
                        x = last[0] if x == "*" else int(x)
                        y = last[1] if y == "*" else int(y)
                        last = (x, y)
                        points.append(last)
                    for start, end in zip(points, points[1:] or points):
                        boxes.append(tuple(value / units for value in (min(start[0], end[0]), min(start[1], end[1]),
                                                                       max(start[0], end[0]), max(start[1], end[1]))))
            statement = ""
    missing = wanted - found
    if units is None or missing:
        sys.exit(f"fail {path}: no routing of {' '.join(sorted(missing)) or 'any net'}")
    return boxes


def classify(grid, cells):
    macros, logic = db.Region(), set()
    for master, kind, box in cells:
        if kind == "BLOCK":
            macros.insert(db.DBox(*box).to_itype(0.001))
        elif not master.startswith(PHYSICAL_ONLY):
            logic.update(grid.under(*box))
    classes = {}
    for window in grid.all():
        area = grid.window(*window).to_itype(0.001)
        if 2 * (macros & db.Region(area)).area() > area.area():
            classes[window] = "m"
        else:
            classes[window] = "l" if window in logic else "e"
    return classes


def main():
    parser = argparse.ArgumentParser(usage="drc_windows.py [--def FILE [--nets 'NET ...']] RUN_FOLDER...")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--nets", default="", help="net names, separated by spaces")
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()
    args.nets = args.nets.split()
    if args.nets and not args.def_file:
        sys.exit("fail: --nets needs --def")
    if args.def_file:
        design, def_die, cells = read_def(args.def_file, read_lefs())

    seen, first, dies = set(), {}, set()
    for folder in args.folders:
        paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not paths:
            sys.exit(f"fail {folder}: no window GDS")
        keys = set()
        for path in paths:
            key, die = window_key(path)
            keys.add(key)
            first.setdefault(key, path)
            dies.add(die)
            if len(dies) > 1:
                sys.exit(f"fail {path}: its die {die[1:]} in cell {die[0]} differs from the other clips' {min(dies - {die})}")
        if len(keys) != len(paths):
            sys.exit(f"fail {folder}: {len(paths)} windows give {len(keys)} different boxes")
        print(f"{folder}: {len(keys)} windows, {len(keys - seen)} not seen before")
        seen |= keys
    print(f"{len(seen)} different windows in all")

    # where the windows lie
    die = dies.pop()
    if args.def_file and (design, *def_die) != die:
        sys.exit(f"fail {args.def_file}: design {design} on die {def_die}, but the clips hold {die[0]} on die {die[1:]}")
    grid = Grid(die, seen)
    checked = {place(first[key], key, grid) for key in sorted(seen)}
    margins = f"{grid.x_margin:.2f}" if f"{grid.x_margin:.2f}" == f"{grid.y_margin:.2f}" else f"{grid.x_margin:.2f} x {grid.y_margin:.2f}"
    print(f"grid of {grid.columns} x {grid.rows} windows, each {grid.width:.3f} x {grid.height:.3f} um, cut with a {margins} um margin")
    if len(checked) != len(seen):
        print(f"{len(seen)} different boxes lie in {len(checked)} windows of the grid")

    classes = dict.fromkeys(grid.all(), ".")
    if args.def_file:
        classes = classify(grid, cells)

    # counts and lists by class
    print(f"{'class':12} {'windows':>7} {'checked':>7}")
    for letter, name in [*CLASSES.items(), (".", "all")]:
        members = grid.all() if letter == "." else [window for window in grid.all() if classes[window] == letter]
        if members or letter == ".":
            print(f"{name:12} {len(members):7} {len(checked & set(members)):7}")
    for letter, name in [*CLASSES.items(), (".", "")]:
        unchecked = sorted(window for window in grid.all() if classes[window] == letter and window not in checked)
        if unchecked:
            text = " ".join(f"({column},{row})" for column, row in unchecked)
            label = f"unchecked {name}: " if name else "unchecked: "
            print(textwrap.fill(text, 100, initial_indent=label, subsequent_indent="  "))

    # windows that hold the named nets' wires
    if args.nets:
        changed = set()
        for box in read_wires(args.def_file, args.nets):
            changed.update(grid.under(box[0] - 0.01, box[1] - 0.01, box[2] + 0.01, box[3] + 0.01))
        for window in sorted(changed):
            print(f"net window ({window[0]},{window[1]}): {'checked' if window in checked else 'unchecked'}")
        print(f"{len(changed & checked)} of {len(changed)} windows of the named nets checked")

    # map with row 0 at the bottom
    legend = ", ".join(f"{letter} {name}" for letter, name in CLASSES.items()) if args.def_file else ". unchecked"
    print(f"map (X checked, {legend})")
    print("     " + "".join(str(column // 10) if column % 10 == 0 else " " for column in range(grid.columns)))
    print("     " + "".join(str(column % 10) for column in range(grid.columns)))
    for row in reversed(range(grid.rows)):
        line = "".join("X" if (column, row) in checked else classes[column, row] for column in range(grid.columns))
        print(f"{row:4} {line}")


main()
