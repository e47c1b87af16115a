import json
import os

placement = []
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    placement.append([name, cell.type, loc.x, loc.y])

with open(os.environ.get("PLACEMENT_OUT", "placement.json"), "w") as handle:
    json.dump(placement, handle)
