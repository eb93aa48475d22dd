# nextpnr-ecp5 --pre-place script: fixes each clustering core's multipliers
# and block RAMs in a rectangle of its own on the LFE5U-85F.
#
# The cores take three bands of rows, each with one multiplier row and one
# block-RAM row (y 2-22, 23-46 and 47-70), four cores a band. In the two lower
# bands the four rectangles leave columns 54-72 free for the event unit and
# the decoders, and the rows below y 70 are left free of cores. A core's
# multipliers, and its block RAMs, go on a contiguous run of bels at the middle
# of its rectangle. The static placer then pulls the core's logic towards them,
# while the placer's own legalisation of these blocks scattered the cores.
#
# Only the blocks are fixed. Keeping every cell of a core in its rectangle with
# a region constraint left the static placer's legalisation running for over
# an hour, because its global placement does not see regions.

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
        fixed = 0
        for kind in free:
            cells = sorted(n for n, c in members[core] if c.type == kind)
            bels = sorted((b for b in free[kind] if x0 <= b[0] <= x1 and y0 <= b[1] <= y1),
                          key=lambda b: (b[0], b[2]))
            if len(bels) < len(cells):
                stop("core %d needs %d %s, its rectangle has %d" % (core, len(cells), kind, len(bels)))
            start = (len(bels) - len(cells)) // 2
            for index, name in enumerate(cells):
                pick = bels[start + index]
                ctx.cells[name].setAttr("BEL", str(pick[3]))
                free[kind].remove(pick)
                fixed += 1
        print("floorplan.py: core %d in x %d-%d, y %d-%d, %d blocks fixed" % (core, x0, x1, y0, y1, fixed))


main()
