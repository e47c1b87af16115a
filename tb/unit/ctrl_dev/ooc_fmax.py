import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--freq", type=float, required=True)
    parser.add_argument("report")
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
        fmax = report["fmax"]
        used = report["utilization"]
    except (OSError, KeyError, ValueError) as error:
        print(f"{args.report}: report unreadable ({error})")
        return 1
    if not fmax:
        print(f"{args.report}: no clock in the report")
        return 1

    failed = False
    for clock, entry in sorted(fmax.items()):
        verdict = "ok" if entry["achieved"] >= args.freq else "below target"
        failed |= entry["achieved"] < args.freq
        print(f"{clock:24} {entry['achieved']:7.1f} MHz (target {args.freq:.0f}) {verdict}")
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
        if cell in used:
            print(f"{cell:24} {used[cell]['used']}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
