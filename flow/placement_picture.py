# nextpnr pre-route hook: dump every placed cell as x, y, type, name, so that a
# run whose routing never finishes still leaves its placement (flow/core_spread.py)
import os

path = os.environ.get("PLACEMENT_CSV", "placement.csv")
with open(path, "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        out.write("%d,%d,%s,%s\n" % (loc.x, loc.y, cell.type, name))
