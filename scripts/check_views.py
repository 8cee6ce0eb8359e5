#!/usr/bin/env python3
"""Checks that the hand-off views are whole and name the netlist's ports."""

import argparse
import os
import re
import sys

# arcs that the top needs: pin, related pin, timing type
ARCS = [
    ("rx_data0[0]", "line_clk", "setup_rising"),
    ("rx_data0[0]", "line_clk", "hold_rising"),
    ("pcs_valid[0]", "line_clk", "rising_edge"),
    ("scan_en", "line_clk", "setup_rising"),
    ("scan_en", "line_clk", "hold_rising"),
    ("scan_en", "ring_clk", "setup_rising"),
    ("scan_en", "ring_clk", "hold_rising"),
]

failures = 0


def result(name, ok, detail):
    global failures
    print(f"{'pass' if ok else 'fail'} {name}: {detail}")
    if not ok:
        failures += 1


def names(items, limit=5):
    items = sorted(items)
    shown = " ".join(items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


def netlist_ports(path):
    """Name of the first module and its ports, a bus bit by bit."""
    text = open(path).read()
    module = re.search(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if not module:
        return None, set()
    body = text[module.end():text.find("endmodule", module.end())]
    ports = set()
    declarations = re.findall(r"^\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M)
    for msb, lsb, declared in declarations:
        for name in (part.strip() for part in declared.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
            else:
                ports.add(name)
    return module.group(1), ports


def lef_pins(path):
    """Name of the macro, its size, and the centre of each signal pin's first shape."""
    macro, pin, size = None, None, None
    pins, supplies = {}, set()
    for line in open(path):
        words = line.split()
        if len(words) < 2:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and len(words) >= 4:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = None
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "RECT" and pin and pins[pin] is None and len(words) >= 5:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
        elif words[0] == "END" and words[1] == pin:
            pin = None
    for name in supplies:
        del pins[name]
    return macro, size, pins


def pcs_order():
    """Output pins in slot order: valid of each half, marker, lane and block, high bit first."""
    order = []
    for slot in range(8):
        if slot % 4 == 0:
            order.append(f"pcs_valid[{slot // 4}]")
        order.append(f"pcs_marker[{slot}]")
        order += [f"pcs_lane[{bit}]" for bit in range(4 * slot + 3, 4 * slot - 1, -1)]
        order += [f"pcs_block[{bit}]" for bit in range(66 * slot + 65, 66 * slot - 1, -1)]
    return order


def check_edge(spec, size, pins):
    """The pcs_* pins on one edge, inside a span of it, in slot order.

    The span is given in fractions of the edge, counted from its north end
    on the east and west edges and from its west end on the north and south
    edges, which is where slot 0 must stand."""
    side, start, end = spec.split(":")
    start, end = float(start), float(end)
    width, height = size
    tolerance = 1.0
    order = pcs_order()
    missing = [name for name in order if pins.get(name) is None]
    if missing:
        result("edge pcs", False, f"no shape for {names(missing)}")
        return
    length = height if side in ("east", "west") else width
    wrong_side, outside, along = [], [], []
    for name in order:
        x, y = pins[name]
        edge_distance = {"east": width - x, "west": x, "north": height - y, "south": y}[side]
        position = height - y if side in ("east", "west") else x
        if edge_distance > tolerance:
            wrong_side.append(name)
        if not start * length - tolerance <= position <= end * length + tolerance:
            outside.append(name)
        along.append(position)
    reversed_pairs = [order[index] for index in range(1, len(order)) if along[index] < along[index - 1]]
    detail = (f"{len(order)} pins on the {side} edge between {min(along):.2f} and {max(along):.2f} um "
              f"of {length:.2f} (span {start * length:.2f} to {end * length:.2f})")
    if wrong_side:
        detail += f", off the edge: {names(wrong_side)}"
    if outside:
        detail += f", outside the span: {names(outside)}"
    if reversed_pairs:
        detail += f", out of slot order at {names(reversed_pairs)}"
    result("edge pcs", not wrong_side and not outside and not reversed_pairs, detail)


def liberty(path):
    """Cell name, pins and arcs of a library of one cell."""
    cell = pin = related = kind = None
    pins, arcs = set(), set()
    groups = []
    for line in open(path):
        line = line.strip()
        opened = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        if opened:
            group, name = opened.groups()
            if group == "cell":
                cell = name
            elif group == "pin" and groups[-1] in ("cell", "bus"):
                pin = name
                pins.add(pin)
            elif group == "timing":
                related = kind = None
            groups.append(group)
            continue
        if line.startswith("}") and groups:
            if groups.pop() == "timing" and pin and kind:
                for clock in (related or "").split():
                    arcs.add((pin, clock, kind))
            continue
        attribute = re.match(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;', line)
        if attribute and groups and groups[-1] == "timing":
            if attribute.group(1) == "related_pin":
                related = attribute.group(2)
            else:
                kind = attribute.group(2)
    return cell, pins, arcs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--edge", help="SIDE:FROM:TO, the span of one edge that holds the pcs_* pins")
    parser.add_argument("views", nargs="*", help="further view files, each of which must not be empty")
    args = parser.parse_args()

    for path in dict.fromkeys([args.netlist, args.lef, *args.lib, *args.views]):
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        result(f"file {os.path.basename(path)}", size > 0, f"{size} bytes")
    if failures:
        print(f"{failures} checks failed")
        sys.exit(1)

    design, ports = netlist_ports(args.netlist)
    result("netlist", bool(ports), f"module {design}, {len(ports)} ports")

    macro, size, pin_shapes = lef_pins(args.lef)
    pins = set(pin_shapes)
    missing, extra = ports - pins, pins - ports
    detail = f"macro {macro}, {len(pins)} signal pins"
    if missing:
        detail += f", lacks {names(missing)}"
    if extra:
        detail += f", has no port for {names(extra)}"
    result("lef", macro == design and not missing and not extra, detail)
    if args.edge:
        if size is None:
            result("edge pcs", False, "the LEF gives no SIZE")
        else:
            check_edge(args.edge, size, pin_shapes)

    for path in args.lib:
        view = os.path.basename(path)
        cell, lib_pins, arcs = liberty(path)
        missing = ports - lib_pins
        detail = f"cell {cell}, {len(lib_pins)} pins, {len(arcs)} arcs"
        if missing:
            detail += f", lacks {names(missing)}"
        result(f"lib {view}", cell == design and not missing, detail)
        for arc in ARCS:
            pin, clock, kind = arc
            result(f"lib {view} arc", arc in arcs, f"{pin} {kind} on {clock}")

    print(f"{failures} checks failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
