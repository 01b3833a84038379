#!/usr/bin/env python3
"""Peak and mean of a density or congestion map over the floorplan's regions."""
import argparse
import csv
import re
import sys


def read_map(path):
    cells = []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 5:
            sys.exit(f"FAIL map_regions: {path} has no map header")
        for row in rows:
            try:
                x0, y0, x1, y1, value = (float(field) for field in row)
            except ValueError:
                sys.exit(f"FAIL map_regions: unparsed line in {path}: {row}")
            cells.append(((x0 + x1) / 2, (y0 + y1) / 2, value))
    if not cells:
        sys.exit(f"FAIL map_regions: {path} is empty")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("map")
    parser.add_argument("--region", action="append", default=[],
                        help="NAME=LEFT,BOTTOM,RIGHT,TOP in um")
    parser.add_argument("--floor", type=float, default=0.0,
                        help="bins at or below this value are left out of the mean")
    args = parser.parse_args()
    cells = read_map(args.map)
    regions = [("die", (-1e9, -1e9, 1e9, 1e9))]
    for text in args.region:
        match = re.fullmatch(r"(\w+)=([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)", text)
        if not match:
            sys.exit(f"FAIL map_regions: cannot read region {text}")
        regions.append((match.group(1), tuple(float(v) for v in match.groups()[1:])))
    for name, (left, bottom, right, top) in regions:
        values = [v for x, y, v in cells if left <= x <= right and bottom <= y <= top]
        used = [v for v in values if v > args.floor]
        if not values:
            sys.exit(f"FAIL map_regions: region {name} holds no bin")
        mean = sum(used) / len(used) if used else 0.0
        over = sum(1 for v in values if v >= 90.0)
        print(f"{name:22s} bins {len(values):6d} peak {max(values):7.1f} mean {mean:6.1f} at_90 {100.0 * over / len(values):5.1f}%")


if __name__ == "__main__":
    main()
