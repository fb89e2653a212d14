#!/usr/bin/env python3
# =============================================================================
# drc_map.py   Where the detailed router's violations lie
# =============================================================================
#
# Reads the router's DRC report (detailed_route -output_drc) and the die size
# from a DEF of the design (or --die), and prints the violations by type and layer and a map
# of their count in square tiles, north up. A report block without a type or
# a box, or a line that is not understood, stops the script with an error.
#
#   drc_map.py REPORT (DEF | --die X0 Y0 X1 Y1) [--tile UM]

import argparse
import math
import re
import sys
from collections import Counter

TYPE_RE = re.compile(r"^violation type:\s*(.+?)\s*$")
BOX_RE = re.compile(
    r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")
OTHER_RE = re.compile(r"^\s*(srcs:|congestion information:|$)")
DIE_RE = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS_RE = re.compile(r"^UNITS DISTANCE MICRONS\s+(\d+)")


def read_die(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = UNITS_RE.match(line)
            if match:
                units = int(match.group(1))
            match = DIE_RE.match(line)
            if match:
                if units is None:
                    sys.exit(f"drc_map: {def_path}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(v) / units for v in match.groups())
                return x0, y0, x1, y1
    sys.exit(f"drc_map: {def_path}: no DIEAREA")


def read_report(path):
    violations = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = TYPE_RE.match(line)
            if match:
                if kind is not None:
                    sys.exit(f"drc_map: {path}:{number}: violation without a box")
                kind = match.group(1)
                continue
            match = BOX_RE.match(line)
            if match:
                if kind is None:
                    sys.exit(f"drc_map: {path}:{number}: box without a violation type")
                x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
                violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                kind = None
                continue
            if OTHER_RE.match(line):
                continue
            sys.exit(f"drc_map: {path}:{number}: line not understood: {line.rstrip()}")
    if kind is not None:
        sys.exit(f"drc_map: {path}: last violation without a box")
    return violations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--die", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--tile", type=float, default=20.0)
    args = parser.parse_args()

    if (args.def_file is None) == (args.die is None):
        sys.exit("drc_map: give either a DEF or --die")
    x0, y0, x1, y1 = args.die if args.die else read_die(args.def_file)
    violations = read_report(args.report)
    if not violations:
        print(f"{args.report}: no violations")
        return

    print(f"{len(violations)} violations in {args.report}")
    print()
    layers = sorted({v[1] for v in violations}, key=lambda n: (len(n), n))
    kinds = sorted({v[0] for v in violations})
    table = Counter((v[0], v[1]) for v in violations)
    width = max(len(k) for k in kinds)
    print(" " * width + "".join(f"{layer:>8}" for layer in layers) + f"{'total':>8}")
    for kind in kinds:
        row = [table[(kind, layer)] for layer in layers]
        print(f"{kind:<{width}}" + "".join(f"{n:>8}" for n in row) + f"{sum(row):>8}")
    print()

    columns = max(1, math.ceil((x1 - x0) / args.tile))
    rows = max(1, math.ceil((y1 - y0) / args.tile))
    grid = Counter()
    for _, _, x, y in violations:
        column = min(columns - 1, max(0, int((x - x0) // args.tile)))
        row = min(rows - 1, max(0, int((y - y0) // args.tile)))
        grid[(column, row)] += 1
    print(f"violations per {args.tile:g} um tile, north up, x from {x0:g} to {x1:g} um")
    print("      " + "".join(f"{int(x0 + c * args.tile):>6}" for c in range(columns)))
    for row in reversed(range(rows)):
        cells = "".join(f"{grid[(c, row)]:>6}" for c in range(columns))
        print(f"{int(y0 + row * args.tile):>6}{cells}")


if __name__ == "__main__":
    main()
