"""Disconnects the carry outputs of CCU2C cells that drive nothing, in place.

nextpnr-ecp5 packs a feed-out CCU2C (two TRELLIS_COMB) after every chain whose
last COUT is connected to a net, even one without a load.
"""

import json
import sys


def main():
    path = sys.argv[1]
    with open(path) as handle:
        design = json.load(handle)

    removed = 0
    for module in design["modules"].values():
        cells = module.get("cells", {})
        loads = set()
        for cell in cells.values():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port) != "output":
                    loads.update(bit for bit in bits if isinstance(bit, int))
        for port in module.get("ports", {}).values():
            loads.update(bit for bit in port["bits"] if isinstance(bit, int))
        for cell in cells.values():
            if cell["type"] != "CCU2C":
                continue
            bit = cell["connections"]["COUT"][0]
            if isinstance(bit, int) and bit not in loads:
                cell["connections"]["COUT"] = ["x"]
                removed += 1

    with open(path, "w") as handle:
        json.dump(design, handle)
    print(f"strip_carry_out: {removed} unused carry outputs disconnected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
