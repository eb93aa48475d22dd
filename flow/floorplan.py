# nextpnr-ecp5 --pre-place script: fixes each clustering core's multipliers
# and block RAMs in a rectangle of its own on the LFE5U-85F.
#
# The cores take three bands of rows, each with one multiplier row and one
# block-RAM row (y 2-22, 23-46 and 47-70), four cores a band. In every band
# the four rectangles leave columns 54-72 free, so the control port can sit
# below its RGMII pins on the top edge and the event unit between the cores,
# and the rows below y 70 are left free of cores. A core's multipliers, and
# its block RAMs, go on a contiguous run of bels at the middle of its
# rectangle. The static placer then pulls the core's logic towards them,
# while the placer's own legalisation of these blocks scattered the cores.
#
# Only the blocks and each grid's main carry chain are fixed. Keeping every
# cell of a core in its rectangle with a region constraint left the static
# placer's legalisation running for over an hour, because its global placement
# does not see regions. With only the blocks fixed, the placer pushed the grids
# up to 25 tiles away from the rest of their cores (runs/full-size-grade8.md,
# run 28), so the grid's main chain, with the carry cells that nextpnr adds at
# its ends and the flip-flop packed beside it, is fixed on one row of the
# rectangle, half way between its multiplier row and its block RAM row, at the
# rectangle's middle. The static placer does not place the rest of a chain
# from a fixed first cell, so every cell of the chain gets a bel.
#
# The placer does not check a fixed bel, so every fixed grid cell is bound
# here and its tile checked.

import re

BANDS = [(2, 22), (23, 46), (47, 70)]
COLUMNS = {
    0: [(2, 28), (29, 53), (73, 97), (98, 124)],
    1: [(2, 28), (29, 53), (73, 97), (98, 124)],
    2: [(2, 28), (29, 53), (73, 97), (98, 124)],
}


def stop(message):
    raise RuntimeError("floorplan.py: " + message)


# logic row of each band for the grid's main chain, between its multiplier and
# block RAM rows
CHAIN_ROWS = [16, 40, 64]


def chain_cells(start):
    # walk back to the first cell of the carry chain, then forward to its end
    cell = ctx.cells[start]
    while "FCI" in cell.ports and cell.ports["FCI"].net is not None \
            and cell.ports["FCI"].net.driver.cell is not None:
        cell = cell.ports["FCI"].net.driver.cell
    cells = []
    while cell is not None:
        cells.append(cell)
        following = None
        if "FCO" in cell.ports and cell.ports["FCO"].net is not None:
            for user in cell.ports["FCO"].net.users:
                if user.port == "FCI":
                    following = user.cell
        cell = following
    return cells


def fix_chain(core, x0, x1, y):
    start = "pool[%d].u_core_unit.u_engine.u_grid.g_chain[0].u_cell$CCU2_COMB0" % core
    found = False
    for name, cell in ctx.cells:
        if name == start:
            found = True
            break
    if not found:
        stop("no grid chain %s" % start)
    cells = chain_cells(start)
    slices = (len(cells) + 1) // 2
    tiles = (slices + 3) // 4
    if tiles > x1 - x0 + 1:
        stop("core %d: a chain of %d tiles does not fit in x %d-%d" % (core, tiles, x0, x1))
    left = (x0 + x1 + 1 - tiles) // 2
    flops = 0
    for index, cell in enumerate(cells):
        if cell.type != "TRELLIS_COMB":
            stop("core %d: chain cell %s is a %s" % (core, cell.name, cell.type))
        slot = index // 2
        bel = "X%d/Y%d/SLICE%s.K%d" % (left + slot // 4, y, "ABCD"[slot % 4], index % 2)
        cell.setAttr("BEL", bel)
        # a flip-flop that takes this cell's output joins the chain's slice
        output = cell.ports["F"].net if "F" in cell.ports else None
        if output is not None:
            for user in output.users:
                if user.port == "DI" and user.cell.type == "TRELLIS_FF":
                    user.cell.setAttr("BEL", bel.replace(".K", ".FF"))
                    flops += 1
                    break

    return len(cells), flops, left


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
        chain, flops, left = fix_chain(core, x0, x1, CHAIN_ROWS[core // 4])
        print("floorplan.py: core %d in x %d-%d, y %d-%d, %d blocks fixed, grid chain of %d cells and %d flip-flops "
              "at x %d, y %d" % (core, x0, x1, y0, y1, fixed, chain, flops, left, CHAIN_ROWS[core // 4]))

    # bind the fixed grid cells and check their tiles
    fixed_cells = {}
    for name, cell in ctx.cells:
        if ".u_grid." in name and "BEL" in cell.attrs:
            fixed_cells[str(cell.attrs["BEL"])] = cell
    bound = []
    for bel in ctx.getBels():
        cell = fixed_cells.get(str(bel))
        if cell is not None:
            ctx.bindBel(bel, cell, STRENGTH_USER)
            bound.append(bel)
    if len(bound) != len(fixed_cells):
        stop("%d fixed grid cells, %d bels found" % (len(fixed_cells), len(bound)))
    for bel in bound:
        if not ctx.isBelLocationValid(bel, False):
            stop("fixed grid cells make tile %s illegal" % bel)
    print("floorplan.py: %d grid cells bound, every tile legal" % len(bound))


main()
