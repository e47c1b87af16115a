import json
import os

placement = []
for name, cell in ctx.cells:
    if cell.bel is None:
        continue
    loc = ctx.getBelLocation(cell.bel)
    placement.append([name, cell.type, loc.x, loc.y])

# capacity of every site type by grid location, for per-region utilisation
capacity = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D"):
        continue
    loc = ctx.getBelLocation(bel)
    key = f"{kind}/{loc.x}/{loc.y}"
    capacity[key] = capacity.get(key, 0) + 1

with open(os.environ.get("PLACEMENT_OUT", "placement.json"), "w") as handle:
    json.dump({"cells": placement, "capacity": capacity}, handle)
