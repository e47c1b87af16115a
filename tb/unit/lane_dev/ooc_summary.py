#!/usr/bin/env python3
"""Summarize out-of-context nextpnr reports of dbf_lane and fail below the target frequency."""

import argparse
import json
import re
import sys

CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--freq", type=float, required=True)
    parser.add_argument("--stat", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    stat = open(args.stat).read()
    counts = {}
    for cell in CELLS:
        found = re.findall(rf"^\s*(\d+)\s+{cell}\s*$", stat, re.M)
        counts[cell] = int(found[-1]) if found else 0
    print("synthesis: " + ", ".join(f"{cell} {counts[cell]}" for cell in CELLS))

    failed = False
    for path in args.reports:
        report = json.load(open(path))
        fmax = report.get("fmax", {})
        if not fmax:
            print(f"{path}: no clock in the report")
            failed = True
            continue
        used = report.get("utilization", {})
        comb = used.get("TRELLIS_COMB", {}).get("used", "?")
        for clock, figures in fmax.items():
            achieved = figures["achieved"]
            verdict = "PASS" if achieved >= args.freq else "FAIL"
            failed |= achieved < args.freq
            print(f"{path}: {clock} {achieved:.1f} MHz (target {args.freq:.0f}) {verdict}, "
                  f"TRELLIS_COMB {comb}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
