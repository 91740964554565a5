# Placement dump for nextpnr-ecp5 --pre-route

import os

# ctx is given by nextpnr; write one line per placed cell
path = os.environ.get("PLACEMENT_CSV", "placement.csv")
with open(path, "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        out.write(f"{name},{cell.type},{loc.x},{loc.y}\n")
