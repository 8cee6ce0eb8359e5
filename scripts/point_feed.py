#!/usr/bin/env python3
"""Writes a copy of a sign-off configuration whose supply bumps are each fed
at one point instead of over a pad."""

import argparse
import re
import sys
import tomllib


def pads(points, pitch):
    """Points of one rail grouped by bump: those within one pad pitch of each other."""
    groups = []
    for point in points:
        for group in groups:
            if any(abs(point[1] - other[1]) < pitch and abs(point[2] - other[2]) < pitch for other in group):
                group.append(point)
                break
        else:
            groups.append([point])
    return groups


def centre_point(group, bumps):
    """One point on the pad's strap nearest its bump's centre, at the pad's mid height.

    The straps under a pad do not give its centre where two of them lie
    under it, so the bump column is the one of the given x positions that
    lies nearest the points' centroid."""
    x = sum(point[1] for point in group) / len(group)
    y = sum(point[2] for point in group) / len(group)
    bump = min(bumps, key=lambda column: abs(column - x))
    layer, strap, _ = min(group, key=lambda point: abs(point[1] - bump))
    return layer, strap, round(y, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config")
    parser.add_argument("--pad", type=float, default=12.0, help="pad size in um")
    parser.add_argument("--bumps", action="append", default=[], required=True,
                        help="RAIL=X,X,...: x of the bump columns of one rail in um")
    args = parser.parse_args()

    text = open(args.config).read()
    sources = tomllib.loads(text)["power"]["sources"]
    columns = {}
    for entry in args.bumps:
        rail, listed = entry.split("=")
        columns[rail] = [float(x) for x in listed.split(",")]
    for rail, points in sources.items():
        if rail not in columns:
            sys.exit(f"point_feed: no bump columns given for {rail}")
        groups = pads(points, args.pad)
        chosen = [centre_point(group, columns[rail]) for group in groups]
        listed = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in chosen)
        block = re.compile(rf"^sources\.{rail} = \[.*?^\]", re.M | re.S)
        text, count = block.subn(f"sources.{rail} = [{listed}]", text)
        if count != 1:
            sys.exit(f"point_feed: no single sources.{rail} list in {args.config}")
        print(f"point_feed: {rail}: {len(points)} points in {len(groups)} pads, one point each", file=sys.stderr)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
