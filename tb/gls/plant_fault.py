import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--net", default=r"out_h\.framer\.crc\b", help="regular expression for the flip-flop output")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = next(m for m in design["modules"].values() if int(m.get("attributes", {}).get("top", "0"), 2))
    pattern = re.compile(args.net)

    targets = {}
    for name, net in sorted(module["netnames"].items()):
        if pattern.search(name):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    targets.setdefault(bit, f"{name}[{index}]")
    drivers = {}
    for name, cell in module["cells"].items():
        if cell["type"] == "LUT4":
            drivers[cell["connections"]["Z"][0]] = name

    for name, cell in sorted(module["cells"].items()):
        if cell["type"] != "TRELLIS_FF" or cell["connections"]["Q"][0] not in targets:
            continue
        lut_name = drivers.get(cell["connections"]["DI"][0])
        if lut_name is None:
            continue
        lut = module["cells"][lut_name]
        # the entry with the constant inputs at their values and every other input low, which the design reaches
        entry = 0
        for position, pin in enumerate("ABCD"):
            if lut["connections"][pin][0] == "1":
                entry |= 1 << position
        init = lut["parameters"]["INIT"]
        # yosys writes the parameter most significant bit first
        flipped = list(init)
        flipped[len(init) - 1 - entry] = "1" if init[len(init) - 1 - entry] == "0" else "0"
        lut["parameters"]["INIT"] = "".join(flipped)
        with open(args.out, "w") as handle:
            json.dump(design, handle)
        print(f"plant_fault: {lut_name} feeding {targets[cell['connections']['Q'][0]]}, INIT {init} to "
              f"{''.join(flipped)} (entry {entry})")
        return 0

    print(f"plant_fault: no flip-flop on {args.net} is fed by a LUT4", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
