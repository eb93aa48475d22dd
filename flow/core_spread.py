#!/usr/bin/env python3
"""Per-core spread of a placement: where each core's grid, the rest of its logic,
its centroid unit, its multipliers and its block RAMs sit on the die.

Reads the placement CSV that flow/placement_picture.py writes (x, y, type, name)
and prints, per core, the mean position and standard deviation in tiles of
each part, and the distance from the grid's mean to the mean of the rest of the
core. A core whose logic spreads over much of the die, or whose grid sits far
from the rest of it, has long internal nets that cross the other cores.

Stops with an error on an empty file, a line it cannot read or a file with no
core cells.
"""
import argparse
import math
import re
import sys

PARTS = ("grid", "rest", "centroid", "MULT18X18D", "DP16KD")


def part_of(kind, name):
    if kind in ("MULT18X18D", "DP16KD"):
        return kind
    if ".u_grid." in name:
        return "grid"
    if ".u_centroid." in name:
        return "centroid"
    return "rest"


def spread(points):
    n = len(points)
    mx = sum(p[0] for p in points) / n
    my = sum(p[1] for p in points) / n
    sx = math.sqrt(sum((p[0] - mx) ** 2 for p in points) / n)
    sy = math.sqrt(sum((p[1] - my) ** 2 for p in points) / n)
    return mx, my, sx, sy


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("placement", help="placement CSV: x,y,type,name per placed cell")
    args = parser.parse_args()

    cores = {}
    lines = 0
    with open(args.placement) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split(",", 3)
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                sys.exit("core_spread.py: cannot read line %d of %s" % (number, args.placement))
            lines += 1
            found = re.match(r"pool\[(\d+)\]\.", fields[3])
            if not found:
                continue
            core = int(found.group(1))
            part = part_of(fields[2], fields[3])
            cores.setdefault(core, {}).setdefault(part, []).append((int(fields[0]), int(fields[1])))
    if lines == 0:
        sys.exit("core_spread.py: %s is empty" % args.placement)
    if not cores:
        sys.exit("core_spread.py: no core cells in %s" % args.placement)

    print("| Core | " + " | ".join("%s mean (sd)" % p for p in PARTS) + " | Grid to rest |")
    print("|---" * (len(PARTS) + 2) + "|")
    for core in sorted(cores):
        cells = []
        means = {}
        for part in PARTS:
            points = cores[core].get(part)
            if not points:
                cells.append("none")
                continue
            mx, my, sx, sy = spread(points)
            means[part] = (mx, my)
            cells.append("(%.0f, %.0f) (%.0f, %.0f)" % (mx, my, sx, sy))
        if "grid" in means and "rest" in means:
            gap = math.hypot(means["grid"][0] - means["rest"][0], means["grid"][1] - means["rest"][1])
            cells.append("%.0f" % gap)
        else:
            cells.append("n/a")
        print("| %d | %s |" % (core, " | ".join(cells)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
