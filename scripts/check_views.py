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
    """Name of the macro and its signal pins."""
    macro, pin = None, None
    pins, supplies = set(), set()
    for line in open(path):
        words = line.split()
        if len(words) < 2:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "PIN":
            pin = words[1]
            pins.add(pin)
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            supplies.add(pin)
        elif words[0] == "END" and words[1] == pin:
            pin = None
    return macro, pins - supplies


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

    macro, pins = lef_pins(args.lef)
    missing, extra = ports - pins, pins - ports
    detail = f"macro {macro}, {len(pins)} signal pins"
    if missing:
        detail += f", lacks {names(missing)}"
    if extra:
        detail += f", has no port for {names(extra)}"
    result("lef", macro == design and not missing and not extra, detail)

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
