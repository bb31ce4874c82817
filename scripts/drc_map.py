#!/usr/bin/env python3
"""Map the detailed router's violations by type, layer and place.

Reads the DRC report that detailed_route writes (-output_drc) and prints the count of each type
on each layer, and the count in each tile of a coarse grid over the die, so that the crowded
places can be set beside the floorplan. It is a report, not a check: it passes no verdict, but it
stops with an error on a missing file or a line that it cannot read.

    python3 scripts/drc_map.py REPORT [--tile UM] [--width UM --height UM]
"""

import argparse
import collections
import re
import sys

BBOX = re.compile(r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
TYPE = re.compile(r"^\s*violation type: (.+?)\s*$")
SRCS = re.compile(r"^\s*srcs:")
COMMENT = re.compile(r"^\s*(comment|cell):")


def read(path):
    """Return a list of (type, layer, x, y) with the centre of each violation in um."""
    markers = []
    kind = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                kind = match.group(1)
                continue
            match = BBOX.match(line)
            if match:
                if kind is None:
                    sys.exit(f"{path}:{number}: a box before any violation type")
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                markers.append((kind, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                kind = None
                continue
            if SRCS.match(line) or COMMENT.match(line):
                continue
            sys.exit(f"{path}:{number}: unread line: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"{path}: the last violation has no box")
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--width", type=float, default=481.68, help="die width in um")
    parser.add_argument("--height", type=float, default=241.92, help="die height in um")
    args = parser.parse_args()

    markers = read(args.report)
    print(f"DRC map: {len(markers)} violations in {args.report}")

    by_type = collections.Counter((kind, layer) for kind, layer, _, _ in markers)
    print("== By type and layer")
    for (kind, layer), count in sorted(by_type.items(), key=lambda item: -item[1]):
        print(f"{count:8d}  {kind:24s} {layer}")

    columns = int(args.width // args.tile) + 1
    rows = int(args.height // args.tile) + 1
    grid = collections.Counter()
    for _, _, x, y in markers:
        grid[(min(int(x // args.tile), columns - 1), min(int(y // args.tile), rows - 1))] += 1
    print(f"== By tile of {args.tile:g} um (north at the top, x from the west edge)")
    print("   y \\ x " + "".join(f"{int(c * args.tile):>7d}" for c in range(columns)))
    for row in reversed(range(rows)):
        print(f"{int(row * args.tile):>8d} " + "".join(f"{grid[(c, row)]:>7d}" for c in range(columns)))


if __name__ == "__main__":
    main()
