"""Reports every clock of every seed from the nextpnr logs; the committed seed and one other must meet all.

A seed meets timing only when nextpnr times every clock at the specification's frequency (check_clocks.py)
and passes each of them.
"""

import os
import re
import sys

from check_clocks import check as check_clocks

LINE = re.compile(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")


def seed_result(folder, seed):
    path = os.path.join(folder, f"seed{seed}", "nextpnr.log")
    if not os.path.isfile(path):
        return None, f"seed {seed}: no log"
    text = open(path).read()
    clocks = {}
    for match in LINE.finditer(text):
        clocks[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    if not clocks:
        return None, f"seed {seed}: no timing in the log"
    rc_path = os.path.join(folder, f"pnr_seed{seed}.rc")
    if not os.path.isfile(rc_path):
        return None, f"seed {seed}: no finished release run"
    finished = open(rc_path).read().strip() == "0"
    errors = check_clocks(text, timed=True)
    met = finished and not errors and all(result == "PASS" for _, result, _ in clocks.values())
    worst = min(clocks.items(), key=lambda item: item[1][0] / item[1][2])
    text = f"seed {seed}: {'met' if met else 'missed'}, worst {worst[0]} {worst[1][0]:.1f} of {worst[1][2]:.1f} MHz"
    return met, "\n".join([text] + [f"seed {seed}: {error}" for error in errors])


def main():
    folder, seeds = sys.argv[1], sys.argv[2:]
    results = []
    for seed in seeds:
        met, text = seed_result(folder, seed)
        for line in text.splitlines():
            print("check_seeds: " + line)
        results.append(met)
    if results[0] is not True or not any(result is True for result in results[1:]):
        print("check_seeds: timing is not met on the committed seed and one other", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
