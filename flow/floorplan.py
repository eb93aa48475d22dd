# nextpnr-ecp5 --pre-place script: gives each clustering core a rectangle of
# its own on the LFE5U-85F and fixes the core's multipliers and block RAMs in
# that rectangle.
#
# The cores take three bands of rows, each with one multiplier row and one
# block-RAM row (y 2-22, 23-46 and 47-70), four cores a band. In the two lower
# bands the four rectangles leave a stripe of columns 54-72 free for the event
# unit and the decoders. The rows below y 70 are left free of cores for the
# control port, the output path and the rest. Every cell whose name holds
# "pool[i]." is kept in rectangle i. The multipliers and block RAMs of a core
# are placed on the bels of its rectangle, spread from left to right, so that
# the global placement pulls the core's logic towards its own rectangle.
#
# Cores past the twelfth, or a design without cores, stop the run.

import re

BANDS = [(2, 22), (23, 46), (47, 70)]
COLUMNS = {
    0: [(2, 31), (32, 61), (62, 92), (93, 124)],
    1: [(2, 28), (29, 53), (73, 97), (98, 124)],
    2: [(2, 28), (29, 53), (73, 97), (98, 124)],
}


def stop(message):
    raise RuntimeError("floorplan.py: " + message)


def rectangle(core):
    band = core // 4
    if band >= len(BANDS):
        stop("no rectangle for core %d" % core)
    x0, x1 = COLUMNS[band][core % 4]
    y0, y1 = BANDS[band]
    return x0, y0, x1, y1


def main():
    members = {}
    for name, cell in ctx.cells:
        found = re.search(r"pool\[(\d+)\]\.", name)
        if found:
            members.setdefault(int(found.group(1)), []).append((name, cell))
    if not members:
        stop("no core cells found")

    free = {"MULT18X18D": [], "DP16KD": []}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in free and ctx.checkBelAvail(bel):
            loc = ctx.getBelLocation(bel)
            free[kind].append((loc.x, loc.y, loc.z, bel))

    for core in sorted(members):
        x0, y0, x1, y1 = rectangle(core)
        region = "core%d" % core
        ctx.createRectangularRegion(region, x0, y0, x1, y1)
        fixed = 0
        for kind in free:
            cells = sorted(n for n, c in members[core] if c.type == kind)
            bels = sorted((b for b in free[kind] if x0 <= b[0] <= x1 and y0 <= b[1] <= y1),
                          key=lambda b: (b[0], b[2]))
            if len(bels) < len(cells):
                stop("core %d needs %d %s, its rectangle has %d" % (core, len(cells), kind, len(bels)))
            # spread the cells evenly over the bels of the rectangle
            for index, name in enumerate(cells):
                pick = bels[(index * len(bels)) // len(cells)]
                ctx.cells[name].setAttr("BEL", str(pick[3]))
                free[kind].remove(pick)
                fixed += 1
        for name, cell in members[core]:
            ctx.constrainCellToRegion(name, region)
        print("floorplan.py: core %d in x %d-%d, y %d-%d, %d cells, %d fixed"
              % (core, x0, x1, y0, y1, len(members[core]), fixed))


main()
