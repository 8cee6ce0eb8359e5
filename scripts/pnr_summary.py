#!/usr/bin/env python3
"""Prints the figures of the layout stages after placement, from their reports and logs."""

import argparse
import os
import re
import sys

STAGES = [("4_cts", "after the tree"), ("5_grt", "after global route"), ("6_final", "after detailed route, extracted")]
LOGS = ["4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "6_1_fill", "6_report"]


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] == "figure":
                if figures:
                    break
                continue
            figures[(fields[0], fields[1])] = fields[2]
    return figures


def grep(path, pattern, group=1, last=True):
    found = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                found = match.group(group)
                if not last:
                    break
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--logs", required=True)
    args = parser.parse_args()
    missing = []

    rows = []
    for stem, label in STAGES:
        path = os.path.join(args.reports, f"{stem}.rpt")
        if not os.path.exists(path):
            missing.append(path)
            continue
        rows.append((label, read_figures(path)))

    keys = []
    for _, figures in rows:
        for key in figures:
            if key not in keys:
                keys.append(key)
    if rows:
        print("figure corner " + " | ".join(label for label, _ in rows))
        for key in keys:
            print(f"{key[0]} {key[1]} " + " | ".join(figures.get(key, "-") for _, figures in rows))

    print()
    times = {}
    for stem in LOGS:
        path = os.path.join(args.logs, f"{stem}.log")
        if not os.path.exists(path):
            missing.append(path)
            continue
        times[stem] = grep(path, r"Elapsed time: (\S+)\[h:\]min:sec")
        print(f"run time {stem}: {times[stem] or 'not found'}")

    grt = os.path.join(args.logs, "5_1_grt.log")
    if os.path.exists(grt):
        overflow = grep(grt, r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+\s*/\s*\d+\s*/\s*\d+)")
        print(f"global route overflow (H / V / total): {overflow or 'not found'}")
    for stem in ("4_1_cts", "5_1_grt"):
        path = os.path.join(args.logs, f"{stem}.log")
        if os.path.exists(path):
            with open(path, errors="replace") as handle:
                counts = re.findall(r"Inserted (\d+) hold buffers", handle.read())
            print(f"hold buffers {stem}: {sum(int(count) for count in counts)}")
    drc = os.path.join(args.reports, "5_route_drc.rpt")
    if os.path.exists(drc):
        with open(drc, errors="replace") as handle:
            markers = len(re.findall(r"^\s*violation type", handle.read(), flags=re.M))
        print(f"router DRC markers in 5_route_drc.rpt: {markers}")
    else:
        missing.append(drc)

    if missing:
        print("missing: " + ", ".join(missing))
        sys.exit(1)


if __name__ == "__main__":
    main()
