import argparse
import json
import sys


def clock_name(net):
    for prefix in ("$glbnet$", "$gbuf$"):
        if net.startswith(prefix):
            net = net[len(prefix):]
    return net.replace("$TRELLIS_IO_IN", "")


def main():
    parser = argparse.ArgumentParser(description="Fmax and resources of the link OOC runs")
    parser.add_argument("reports", nargs="+", help="nextpnr --report files")
    args = parser.parse_args()

    failed = False
    print(f"{'unit':<18} {'clock':<12} {'target MHz':>10} {'Fmax MHz':>9}  {'LUTs':>5} {'FFs':>5} {'EBRs':>4}")
    for path in args.reports:
        unit = path.split("/")[-1].replace(".report.json", "")
        try:
            with open(path) as handle:
                report = json.load(handle)
            fmax = report["fmax"]
            used = {cell: entry["used"] for cell, entry in report["utilization"].items()}
        except (OSError, KeyError, ValueError) as error:
            print(f"{unit}: no usable report ({error})")
            failed = True
            continue
        if not fmax:
            print(f"{unit}: the report has no clocks")
            failed = True
        ebrs = used.get("DP16KD", 0) + used.get("PDPW16KD", 0)
        for index, (net, entry) in enumerate(sorted(fmax.items())):
            ok = entry["achieved"] >= entry["constraint"]
            failed |= not ok
            resources = f"{used.get('TRELLIS_COMB', 0):>5} {used.get('TRELLIS_FF', 0):>5} {ebrs:>4}" if index == 0 else ""
            print(f"{unit:<18} {clock_name(net):<12} {entry['constraint']:>10.1f} {entry['achieved']:>9.1f}  {resources}"
                  + ("" if ok else "  FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
