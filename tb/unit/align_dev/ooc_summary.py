import argparse
import json
import re
import sys


def synthesis_cells(path):
    text = open(path).read()
    return {name: int(count) for count, name in re.findall(r"^\s*(\d+)\s+(\w+)\s*$", text, re.M)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--freq", type=float, required=True)
    parser.add_argument("prefixes", nargs="+")
    args = parser.parse_args()

    failed = False
    print(f"{'unit':14} {'Fmax MHz':>9} {'LUT4':>6} {'CCU2C':>6} {'FF':>6} {'EBR':>4}")
    for prefix in args.prefixes:
        unit = prefix.rsplit("/", 1)[-1]
        try:
            report = json.load(open(prefix + ".report.json"))
            cells = synthesis_cells(prefix + ".stat.txt")
            fmax = min(entry["achieved"] for entry in report["fmax"].values())
            ebrs = report["utilization"]["DP16KD"]["used"]
            luts, carries, flops = cells["LUT4"], cells["CCU2C"], cells["TRELLIS_FF"]
        except (OSError, KeyError, ValueError) as error:
            print(f"{unit}: report unreadable ({error!r})")
            failed = True
            continue
        print(f"{unit:14} {fmax:9.1f} {luts:6d} {carries:6d} {flops:6d} {ebrs:4d}")
        if fmax < args.freq:
            print(f"{unit}: Fmax {fmax:.1f} MHz is below {args.freq:.0f} MHz")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
